`timescale 1ns/1ps

module r2c_gates_store_tb;
  import r2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  // shared inputs
  logic [1:0]                       write_valid;
  logic [1:0]                       write_urgent;
  logic [1:0][7:0]                  write_addr;
  logic [1:0][255:0]                write_data;
  logic [READERS-1:0]               read_valid;
  line_addr_t [READERS-1:0]         read_addr;
  logic [READERS-1:0][TAG_BITS-1:0] read_tag;

  // outputs of the gated and the free page store
  logic [1:0][1:0]                    write_ready;
  logic [1:0][READERS-1:0]            read_grant;
  logic [1:0][1:0]                    line_valid;
  logic [1:0][1:0][2:0]               line_reader;
  logic [1:0][1:0][TAG_BITS-1:0]      line_tag;
  logic [1:0][1:0][STAMP_BITS-1:0]    line_stamp;
  logic [1:0][1:0][255:0]             line_data;
  logic [1:0][STAMP_BITS-1:0]         cycle_stamp;
  logic [1:0][1:0]                    bank_busy;

  localparam int GATED = 0;
  localparam int FREE = 1;

  r2c_page_store #(
    .GATE_CLOCKS (1'b1)
  ) gated (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_urgent (write_urgent),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_ready  (write_ready[GATED]),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_tag     (read_tag),
    .read_grant   (read_grant[GATED]),
    .line_valid   (line_valid[GATED]),
    .line_reader  (line_reader[GATED]),
    .line_tag     (line_tag[GATED]),
    .line_stamp   (line_stamp[GATED]),
    .line_data    (line_data[GATED]),
    .cycle_stamp  (cycle_stamp[GATED]),
    .bank_busy    (bank_busy[GATED])
  );

  r2c_page_store #(
    .GATE_CLOCKS (1'b0)
  ) free (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_urgent (write_urgent),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_ready  (write_ready[FREE]),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_tag     (read_tag),
    .read_grant   (read_grant[FREE]),
    .line_valid   (line_valid[FREE]),
    .line_reader  (line_reader[FREE]),
    .line_tag     (line_tag[FREE]),
    .line_stamp   (line_stamp[FREE]),
    .line_data    (line_data[FREE]),
    .cycle_stamp  (cycle_stamp[FREE]),
    .bank_busy    (bank_busy[FREE])
  );

  // internal views, bank by bank
  logic [1:0]         access_valid;
  logic [1:0]         access_write;
  logic [1:0]         fetch_valid;
  logic [1:0]         write_take;
  logic [1:0][3:0]    gate_clocks;
  logic [1:0][255:0]  gated_rdata;
  logic [1:0][255:0]  free_rdata;

  assign access_valid[0] = gated.g_bank[0].u_bank.access_valid;
  assign access_valid[1] = gated.g_bank[1].u_bank.access_valid;
  assign access_write[0] = gated.g_bank[0].u_bank.access_write;
  assign access_write[1] = gated.g_bank[1].u_bank.access_write;
  assign fetch_valid[0] = gated.g_bank[0].u_bank.fetch_valid;
  assign fetch_valid[1] = gated.g_bank[1].u_bank.fetch_valid;
  assign write_take[0] = gated.g_bank[0].u_bank.write_take;
  assign write_take[1] = gated.g_bank[1].u_bank.write_take;
  assign gate_clocks[0] = {gated.g_bank[0].u_bank.line_clk, gated.g_bank[0].u_bank.data_clk,
                           gated.g_bank[0].u_bank.u_high.macro_clk, gated.g_bank[0].u_bank.u_low.macro_clk};
  assign gate_clocks[1] = {gated.g_bank[1].u_bank.line_clk, gated.g_bank[1].u_bank.data_clk,
                           gated.g_bank[1].u_bank.u_high.macro_clk, gated.g_bank[1].u_bank.u_low.macro_clk};
  assign gated_rdata[0] = {gated.g_bank[0].u_bank.high_rdata, gated.g_bank[0].u_bank.low_rdata};
  assign gated_rdata[1] = {gated.g_bank[1].u_bank.high_rdata, gated.g_bank[1].u_bank.low_rdata};
  assign free_rdata[0] = {free.g_bank[0].u_bank.high_rdata, free.g_bank[0].u_bank.low_rdata};
  assign free_rdata[1] = {free.g_bank[1].u_bank.high_rdata, free.g_bank[1].u_bank.low_rdata};

  // settings
  int  seed;
  int  errors = 0;
  int  read_percent = 0;
  int  write_percent = 0;
  int  urgent_percent = 0;
  int  random_inputs = 0;
  int  quiet = 1;
  logic reference_known = 1'b1;
  longint cycle = 0;

  // statistics
  int reads_checked = 0;
  int lines_compared = 0;
  int shift_cycles = 0;
  int capture_cycles = 0;
  int first_after_idle = 0;
  int across_gap = 0;
  int resets = 0;
  int edges [2][4];
  int stopped [2][4];
  logic compare_rdata = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reference memory and the three-cycle read pipeline of each bank
  logic [255:0] memory [2][256];

  typedef struct packed {
    logic         valid;
    logic [2:0]   reader;
    logic [3:0]   tag;
    logic [7:0]   addr;
    logic [255:0] data;
  } pending_t;

  pending_t [1:0][2:0] pipe;

  function automatic logic [255:0] random_line();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic idle_inputs();
    write_valid = '0;
    write_urgent = '0;
    read_valid = '0;
  endtask

  task automatic drive_random();
    for (int b = 0; b < 2; b++) begin
      write_valid[b] = $urandom_range(99) < write_percent;
      write_urgent[b] = $urandom_range(99) < urgent_percent;
      write_addr[b] = 8'($urandom);
      write_data[b] = random_line();
    end
    for (int r = 0; r < READERS; r++) begin
      read_valid[r] = $urandom_range(99) < read_percent;
      read_addr[r] = line_addr_t'($urandom);
      read_tag[r] = 4'($urandom);
    end
  endtask

  // model, on the edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 2; b++) begin
      pending_t next;

      next = '0;
      for (int r = 0; r < READERS; r++) begin
        if (read_grant[FREE][r] && read_addr[r].line[0] == 1'(b)) begin
          next.valid = 1'b1;
          next.reader = 3'(r);
          next.tag = read_tag[r];
          next.addr = {read_addr[r].buffer, read_addr[r].line[7:1]};
          next.data = memory[b][next.addr];
        end
      end
      if (rst) begin
        pipe[b] <= '0;
      end else begin
        pipe[b] <= {pipe[b][1:0], next};
      end
      if (write_valid[b] && write_ready[FREE][b] && !rst) begin
        memory[b][write_addr[b]] = write_data[b];
      end
    end
  end

  // Each gated clock must pulse in exactly the cycles whose enable, or scan_en, the latch held.
  logic [1:0][3:0] expect_edge;
  logic [1:0][3:0] seen_edge;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      expect_edge[b][0] = access_valid[b] | scan_en;
      expect_edge[b][1] = access_valid[b] | scan_en;
      expect_edge[b][2] = write_take[b] | scan_en;
      expect_edge[b][3] = fetch_valid[b] | scan_en;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_edges
    for (genvar g = 0; g < 4; g++) begin : g_gate
      always @(posedge gate_clocks[b][g]) begin
        seen_edge[b][g] = 1'b1;
      end
    end
  end

  // checks, in the middle of each cycle
  always @(negedge clk) begin
    if (cycle > 2) begin
      for (int b = 0; b < 2; b++) begin
        for (int g = 0; g < 4; g++) begin
          if (seen_edge[b][g] !== expect_edge[b][g]) begin
            fail($sformatf("bank %0d gate %0d: edge %0b, latch enable %0b", b, g, seen_edge[b][g], expect_edge[b][g]));
          end
          if (seen_edge[b][g]) begin
            edges[b][g]++;
          end else begin
            stopped[b][g]++;
          end
        end
      end
    end
    seen_edge = '0;

    if (write_ready[GATED] !== write_ready[FREE]) fail("write_ready differs");
    if (read_grant[GATED] !== read_grant[FREE]) fail("read_grant differs");
    if (line_valid[GATED] !== line_valid[FREE]) fail("line_valid differs");
    if (bank_busy[GATED] !== bank_busy[FREE]) fail("bank_busy differs");
    if (cycle_stamp[GATED] !== cycle_stamp[FREE]) fail("cycle_stamp differs");

    for (int b = 0; b < 2; b++) begin
      if (compare_rdata && gated_rdata[b] !== free_rdata[b]) begin
        fail($sformatf("bank %0d: macro read data differs", b));
      end
      if (line_valid[FREE][b]) begin
        lines_compared++;
        if (line_reader[GATED][b] !== line_reader[FREE][b]) fail($sformatf("bank %0d: line_reader differs", b));
        if (line_tag[GATED][b] !== line_tag[FREE][b]) fail($sformatf("bank %0d: line_tag differs", b));
        if (line_stamp[GATED][b] !== line_stamp[FREE][b]) fail($sformatf("bank %0d: line_stamp differs", b));
        if (line_data[GATED][b] !== line_data[FREE][b]) fail($sformatf("bank %0d: line_data differs", b));
      end
      if (!scan_en && reference_known) begin
        if (line_valid[GATED][b] !== pipe[b][2].valid) begin
          fail($sformatf("bank %0d: line_valid %0b, expected %0b", b, line_valid[GATED][b], pipe[b][2].valid));
        end else if (pipe[b][2].valid) begin
          reads_checked++;
          if (line_reader[GATED][b] !== pipe[b][2].reader || line_tag[GATED][b] !== pipe[b][2].tag) begin
            fail($sformatf("bank %0d: line for reader %0d tag %0d, expected reader %0d tag %0d", b,
                           line_reader[GATED][b], line_tag[GATED][b], pipe[b][2].reader, pipe[b][2].tag));
          end
          if (line_data[GATED][b] !== pipe[b][2].data) begin
            fail($sformatf("bank %0d: stale or wrong line at address %0d", b, pipe[b][2].addr));
          end
        end
      end
    end
  end

  // every entry of the four macros, gated against free
  task automatic compare_macros(input string when);
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < 256; a++) begin
      if (gated.g_bank[0].u_bank.u_low.u_macro.mem[a] !== free.g_bank[0].u_bank.u_low.u_macro.mem[a]) mismatches++;
      if (gated.g_bank[0].u_bank.u_high.u_macro.mem[a] !== free.g_bank[0].u_bank.u_high.u_macro.mem[a]) mismatches++;
      if (gated.g_bank[1].u_bank.u_low.u_macro.mem[a] !== free.g_bank[1].u_bank.u_low.u_macro.mem[a]) mismatches++;
      if (gated.g_bank[1].u_bank.u_high.u_macro.mem[a] !== free.g_bank[1].u_bank.u_high.u_macro.mem[a]) mismatches++;
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d macro entries differ between the gated and the free store", when, mismatches));
    end
  endtask

  // after shift the contents are whatever the shift wrote; take them from the free store
  task automatic reload_reference();
    for (int a = 0; a < 256; a++) begin
      memory[0][a] = {free.g_bank[0].u_bank.u_high.u_macro.mem[a], free.g_bank[0].u_bank.u_low.u_macro.mem[a]};
      memory[1][a] = {free.g_bank[1].u_bank.u_high.u_macro.mem[a], free.g_bank[1].u_bank.u_low.u_macro.mem[a]};
    end
  endtask

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic random_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      drive_random();
    end
  endtask

  // one read on a bank, nothing else
  task automatic single_read(input int reader, input logic buffer, input logic [7:0] line);
    @(negedge clk);
    idle_inputs();
    read_valid[reader] = 1'b1;
    read_addr[reader] = '{buffer: buffer, line: line};
    read_tag[reader] = 4'($urandom);
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic single_write(input int bank, input logic [7:0] addr);
    @(negedge clk);
    idle_inputs();
    write_valid[bank] = 1'b1;
    write_addr[bank] = addr;
    write_data[bank] = random_line();
    @(negedge clk);
    idle_inputs();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        memory[b][a] = '0;
      end
    end
    pipe = '0;
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 4; g++) begin
        edges[b][g] = 0;
        stopped[b][g] = 0;
      end
    end
    seen_edge = '0;
    write_addr = '0;
    write_data = '0;
    read_addr = '0;
    read_tag = '0;
    idle_inputs();

    // reset, then fill every line of both banks so that nothing reads an unwritten entry
    step(4);
    rst = 1'b0;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      idle_inputs();
      for (int b = 0; b < 2; b++) begin
        write_valid[b] = 1'b1;
        write_addr[b] = 8'(a);
        write_data[b] = random_line();
      end
    end
    @(negedge clk);
    idle_inputs();
    step(4);

    // A write returns the entry's old value on rd_out, which differs between the two stores until
    // every entry has been written once, so the macro outputs are compared from the first read on.
    single_read(0, 1'b0, 8'd0);
    single_read(1, 1'b0, 8'd1);
    step(4);
    compare_rdata = 1'b1;

    // first access after a long idle, on either bank and from every reader
    for (int round = 0; round < 40; round++) begin
      step(200 + $urandom_range(800));
      single_read($urandom_range(READERS - 1), 1'($urandom), 8'($urandom));
      first_after_idle++;
    end
    step(8);

    // back-to-back accesses across one idle cycle: read-read, write-read of the same line, read-write
    for (int round = 0; round < 400; round++) begin
      int          bank;
      logic        buffer;
      logic [7:0]  line;
      logic [7:0]  other;

      bank = $urandom_range(1);
      buffer = 1'($urandom);
      line = {7'($urandom), 1'(bank)};
      other = {7'($urandom), 1'(bank)};
      case ($urandom_range(2))
        0: begin
          single_read($urandom_range(READERS - 1), buffer, line);
          single_read($urandom_range(READERS - 1), buffer, other);
        end
        1: begin
          single_write(bank, {buffer, line[7:1]});
          single_read($urandom_range(READERS - 1), buffer, line);
        end
        default: begin
          single_read($urandom_range(READERS - 1), buffer, line);
          single_write(bank, {buffer, line[7:1]});
          single_read($urandom_range(READERS - 1), buffer, line);
        end
      endcase
      across_gap++;
      step($urandom_range(3));
    end
    step(8);

    // random traffic in bursts and gaps
    for (int round = 0; round < 1500; round++) begin
      read_percent = $urandom_range(60);
      write_percent = $urandom_range(80);
      urgent_percent = $urandom_range(30);
      random_cycles(1 + $urandom_range(12));
      @(negedge clk);
      idle_inputs();
      step($urandom_range(40));
    end

    // core reset in mid-traffic, 1 to 4 cycles, with traffic going on through it
    for (int round = 0; round < 300; round++) begin
      read_percent = 40;
      write_percent = 50;
      urgent_percent = 20;
      random_cycles(2 + $urandom_range(20));
      @(negedge clk);
      rst = 1'b1;
      drive_random();
      random_cycles($urandom_range(3));
      @(negedge clk);
      rst = 1'b0;
      drive_random();
      resets++;
      if ($urandom_range(1)) begin
        @(negedge clk);
        idle_inputs();
        step($urandom_range(30));
      end
    end
    @(negedge clk);
    idle_inputs();
    step(8);

    // scan: shift bursts with the shifting registers' values on every input, and single capture cycles
    for (int round = 0; round < 60; round++) begin
      read_percent = 50;
      write_percent = 50;
      urgent_percent = 50;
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
      @(negedge clk);
      scan_en = 1'b1;
      drive_random();
    end
    @(negedge clk);
    scan_en = 1'b0;
    idle_inputs();
    step(6);
    compare_macros("after shift");
    reload_reference();
    reference_known = 1'b1;

    // functional traffic again, then every line read back after a long idle
    read_percent = 40;
    write_percent = 40;
    urgent_percent = 10;
    random_cycles(3000);
    @(negedge clk);
    idle_inputs();
    step(500);
    for (int a = 0; a < 256; a++) begin
      single_read($urandom_range(READERS - 1), 1'(a >> 7), {a[6:0], 1'b0});
      single_read($urandom_range(READERS - 1), 1'(a >> 7), {a[6:0], 1'b1});
    end
    step(8);
    compare_macros("at the end");

    $display("store: %0d reads checked against the reference, %0d lines compared, %0d first reads after idle, %0d pairs across a gap",
             reads_checked, lines_compared, first_after_idle, across_gap);
    $display("store: %0d resets, %0d shift and %0d capture cycles", resets, shift_cycles, capture_cycles);
    for (int b = 0; b < 2; b++) begin
      $display("store: bank %0d gated edges low %0d high %0d data %0d line %0d, stopped cycles %0d %0d %0d %0d", b,
               edges[b][0], edges[b][1], edges[b][2], edges[b][3], stopped[b][0], stopped[b][1], stopped[b][2], stopped[b][3]);
    end
    if (reads_checked < 1000 || shift_cycles < 1000 || stopped[0][0] < 1000) begin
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
