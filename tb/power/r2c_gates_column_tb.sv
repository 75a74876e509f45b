`timescale 1ns/1ps

module r2c_gates_column_tb;
  import r2c_pkg::*;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  logic [MACROS-1:0]        write_valid;
  logic [MACROS-1:0][7:0]   write_addr;
  logic [MACROS-1:0][127:0] write_data;
  logic [MACROS-1:0]        read_valid;
  logic [MACROS-1:0][7:0]   read_addr;

  logic [MACROS-1:0]        write_grant;
  logic [MACROS-1:0]        read_grant;
  logic [MACROS-1:0][127:0] read_data;

  r2c_column_store dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_grant (write_grant),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_grant  (read_grant),
    .read_data   (read_data)
  );

  // release 1.4's column store: the same port muxes, every macro on the free clock
  logic [MACROS-1:0]        free_access;
  logic [MACROS-1:0]        free_write;
  logic [MACROS-1:0][7:0]   free_addr;
  logic [MACROS-1:0][127:0] free_read_data;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro < COLUMNS) begin
        free_write[macro] = write_valid[macro] & ~read_valid[macro];
        free_addr[macro] = read_valid[macro] ? read_addr[macro] : write_addr[macro];
      end else begin
        free_write[macro] = write_valid[macro];
        free_addr[macro] = write_valid[macro] ? write_addr[macro] : read_addr[macro];
      end
      free_access[macro] = read_valid[macro] | write_valid[macro];
    end
  end

  for (genvar macro = 0; macro < COLUMNS; macro++) begin : g_free_column
    logic [63:0] rdata;

    r2c_sram_256x64 #(
      .GATED (1'b0)
    ) u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (free_access[macro]),
      .write       (free_write[macro]),
      .addr        (free_addr[macro]),
      .wdata       (write_data[macro][63:0]),
      .rdata       (rdata)
    );

    assign free_read_data[macro] = {64'b0, rdata};
  end

  r2c_sram_256x128 #(
    .GATED (1'b0)
  ) u_free_varlen (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (free_access[VARLEN_MACRO]),
    .write       (free_write[VARLEN_MACRO]),
    .addr        (free_addr[VARLEN_MACRO]),
    .wdata       (write_data[VARLEN_MACRO]),
    .rdata       (free_read_data[VARLEN_MACRO])
  );

  logic [31:0] free_valid_rdata;

  r2c_sram_256x32 #(
    .GATED (1'b0)
  ) u_free_valid (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (free_access[VALID_MACRO]),
    .write       (free_write[VALID_MACRO]),
    .addr        (free_addr[VALID_MACRO]),
    .wdata       (write_data[VALID_MACRO][31:0]),
    .rdata       (free_valid_rdata)
  );

  assign free_read_data[VALID_MACRO] = {96'b0, free_valid_rdata};

  // gated macro clocks of the design
  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] access;

  for (genvar macro = 0; macro < COLUMNS; macro++) begin : g_clock
    assign macro_clk[macro] = dut.g_column[macro].u_sram.macro_clk;
  end
  assign macro_clk[VARLEN_MACRO] = dut.u_varlen_sram.macro_clk;
  assign macro_clk[VALID_MACRO] = dut.u_valid_sram.macro_clk;
  assign access = dut.access;

  int     seed;
  int     errors = 0;
  longint cycle = 0;
  int     read_percent;
  int     write_percent;
  int     reads_checked = 0;
  int     held_checked = 0;
  int     shift_cycles = 0;
  int     capture_cycles = 0;
  int     first_after_idle = 0;
  int     edges [MACROS];
  int     stopped [MACROS];
  logic   compare_rdata = 1'b0;
  logic   reference_known = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [127:0] width_mask(input int macro);
    if (macro < COLUMNS) begin
      return {64'b0, {64{1'b1}}};
    end else if (macro == VALID_MACRO) begin
      return {96'b0, {32{1'b1}}};
    end
    return '1;
  endfunction

  // reference contents and what each macro last put on its output
  logic [127:0] memory [MACROS][256];
  logic [127:0] last_out [MACROS];
  logic [MACROS-1:0] read_last;
  logic [MACROS-1:0][7:0] read_last_addr;
  logic [MACROS-1:0][127:0] read_last_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int macro = 0; macro < MACROS; macro++) begin
      read_last[macro] <= read_grant[macro];
      read_last_addr[macro] <= read_addr[macro];
      read_last_data[macro] <= memory[macro][read_addr[macro]];
      if (access[macro]) begin
        last_out[macro] = memory[macro][free_addr[macro]];
      end
      if (write_grant[macro]) begin
        memory[macro][write_addr[macro]] = write_data[macro] & width_mask(macro);
      end
    end
  end

  logic [MACROS-1:0] expect_edge;
  logic [MACROS-1:0] seen_edge = '0;

  always @(posedge clk) begin
    expect_edge = access | {MACROS{scan_en}};
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_edge
    always @(posedge macro_clk[macro]) begin
      seen_edge[macro] = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (cycle > 2) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (seen_edge[macro] !== expect_edge[macro]) begin
          fail($sformatf("macro %0d: edge %0b, latch enable %0b", macro, seen_edge[macro], expect_edge[macro]));
        end
        if (seen_edge[macro]) begin
          edges[macro]++;
        end else begin
          stopped[macro]++;
        end
      end
    end
    seen_edge = '0;

    for (int macro = 0; macro < MACROS; macro++) begin
      if (compare_rdata && read_data[macro] !== free_read_data[macro]) begin
        fail($sformatf("macro %0d: read data differs from the free store", macro));
      end
      if (!scan_en && reference_known) begin
        if (read_last[macro]) begin
          reads_checked++;
          if (read_data[macro] !== read_last_data[macro]) begin
            fail($sformatf("macro %0d: read of address %0d returned a stale value", macro, read_last_addr[macro]));
          end
        end else if (compare_rdata) begin
          held_checked++;
          if (read_data[macro] !== last_out[macro]) begin
            fail($sformatf("macro %0d: output moved while the macro was idle", macro));
          end
        end
      end
    end
  end

  task automatic idle_inputs();
    write_valid = '0;
    read_valid = '0;
  endtask

  task automatic drive_random();
    for (int macro = 0; macro < MACROS; macro++) begin
      write_valid[macro] = $urandom_range(99) < write_percent;
      read_valid[macro] = $urandom_range(99) < read_percent;
      write_addr[macro] = 8'($urandom);
      read_addr[macro] = 8'($urandom);
      write_data[macro] = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic random_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      drive_random();
    end
  endtask

  task automatic reload_reference();
    for (int a = 0; a < 256; a++) begin
      for (int macro = 0; macro < COLUMNS; macro++) begin
        memory[macro][a] = '0;
      end
      memory[0][a] = {64'b0, g_free_column[0].u_sram.u_macro.mem[a]};
      memory[1][a] = {64'b0, g_free_column[1].u_sram.u_macro.mem[a]};
      memory[2][a] = {64'b0, g_free_column[2].u_sram.u_macro.mem[a]};
      memory[3][a] = {64'b0, g_free_column[3].u_sram.u_macro.mem[a]};
      memory[4][a] = {64'b0, g_free_column[4].u_sram.u_macro.mem[a]};
      memory[5][a] = {64'b0, g_free_column[5].u_sram.u_macro.mem[a]};
      memory[6][a] = {64'b0, g_free_column[6].u_sram.u_macro.mem[a]};
      memory[7][a] = {64'b0, g_free_column[7].u_sram.u_macro.mem[a]};
      memory[VARLEN_MACRO][a] = u_free_varlen.u_macro.mem[a];
      memory[VALID_MACRO][a] = {96'b0, u_free_valid.u_macro.mem[a]};
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int macro = 0; macro < MACROS; macro++) begin
      edges[macro] = 0;
      stopped[macro] = 0;
      last_out[macro] = '0;
      for (int a = 0; a < 256; a++) begin
        memory[macro][a] = '0;
      end
    end
    read_last = '0;
    write_addr = '0;
    read_addr = '0;
    write_data = '0;
    idle_inputs();
    repeat (3) @(negedge clk);

    // every entry written once, then one read of each macro, so that both stores show the same output
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      write_valid = '1;
      read_valid = '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        write_addr[macro] = 8'(a);
        write_data[macro] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    @(negedge clk);
    idle_inputs();
    read_valid = '1;
    read_addr = '0;
    @(negedge clk);
    idle_inputs();
    @(negedge clk);
    compare_rdata = 1'b1;

    // a single read of one macro after a long idle, then reads and writes across one idle cycle
    for (int round = 0; round < 60; round++) begin
      int macro;
      macro = $urandom_range(MACROS - 1);
      repeat (100 + $urandom_range(600)) @(negedge clk);
      read_valid[macro] = 1'b1;
      read_addr[macro] = 8'($urandom);
      @(negedge clk);
      idle_inputs();
      first_after_idle++;
      repeat ($urandom_range(1, 3)) @(negedge clk);
      write_valid[macro] = 1'b1;
      write_addr[macro] = read_addr[macro];
      write_data[macro] = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      idle_inputs();
      @(negedge clk);
      read_valid[macro] = 1'b1;
      @(negedge clk);
      idle_inputs();
    end

    // bursts and gaps, with reads and writes meeting on one macro
    for (int round = 0; round < 2000; round++) begin
      read_percent = $urandom_range(70);
      write_percent = $urandom_range(70);
      random_cycles(1 + $urandom_range(10));
      @(negedge clk);
      idle_inputs();
      repeat ($urandom_range(30)) @(negedge clk);
    end

    // shift bursts and capture cycles
    read_percent = 50;
    write_percent = 50;
    for (int round = 0; round < 60; round++) begin
      @(negedge clk);
      scan_en = 1'b1;
      reference_known = 1'b0;
      drive_random();
      repeat ($urandom_range(10, 120)) begin
        random_cycles(1);
        shift_cycles++;
      end
      for (int capture = 0; capture < 1 + $urandom_range(2); capture++) begin
        @(negedge clk);
        scan_en = 1'b0;
        drive_random();
        capture_cycles++;
      end
    end
    @(negedge clk);
    scan_en = 1'b0;
    idle_inputs();
    repeat (3) @(negedge clk);
    reload_reference();
    for (int macro = 0; macro < MACROS; macro++) begin
      last_out[macro] = read_data[macro];
    end
    reference_known = 1'b1;

    read_percent = 30;
    write_percent = 30;
    random_cycles(3000);
    @(negedge clk);
    idle_inputs();
    repeat (5) @(negedge clk);

    $display("column: %0d reads checked, %0d idle cycles with the output held, %0d first reads after idle",
             reads_checked, held_checked, first_after_idle);
    $display("column: %0d shift and %0d capture cycles, macro 0 %0d edges and %0d stopped cycles",
             shift_cycles, capture_cycles, edges[0], stopped[0]);
    if (reads_checked < 10000 || held_checked < 10000 || shift_cycles < 1000) begin
      fail("the run covered too little");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
