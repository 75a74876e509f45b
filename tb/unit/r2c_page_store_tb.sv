`timescale 1ns/1ps

module r2c_page_store_tb;
  import r2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  logic [1:0]                        write_valid;
  logic [1:0]                        write_urgent;
  logic [1:0][7:0]                   write_addr;
  logic [1:0][255:0]                 write_data;
  logic [1:0]                        write_ready;
  logic [READERS-1:0]                read_valid;
  line_addr_t [READERS-1:0]          read_addr;
  logic [READERS-1:0][TAG_BITS-1:0]  read_tag;
  logic [READERS-1:0]                read_grant;
  logic [1:0]                        line_valid;
  logic [1:0][2:0]                   line_reader;
  logic [1:0][TAG_BITS-1:0]          line_tag;
  logic [1:0][STAMP_BITS-1:0]        line_stamp;
  logic [1:0][255:0]                 line_data;
  logic [STAMP_BITS-1:0]             cycle_stamp;
  logic [1:0]                        bank_busy;

  r2c_page_store dut (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (write_valid),
    .write_urgent (write_urgent),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_ready  (write_ready),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_tag     (read_tag),
    .read_grant   (read_grant),
    .line_valid   (line_valid),
    .line_reader  (line_reader),
    .line_tag     (line_tag),
    .line_stamp   (line_stamp),
    .line_data    (line_data),
    .cycle_stamp  (cycle_stamp),
    .bank_busy    (bank_busy)
  );

  // run settings
  string test_name;
  int    seed;
  int    read_percent;
  int    write_percent;
  int    urgent_percent;
  int    cycles;
  int    errors = 0;

  // reference memory, one line per bank address
  logic [255:0] memory [2][256];
  logic         written [2][256];

  // granted accesses by cycle, for the line and busy checks
  typedef struct {
    logic         valid;
    logic         write;
    logic [2:0]   reader;
    logic [3:0]   tag;
    logic [3:0]   stamp;
    logic [255:0] data;
    logic         known;
  } access_t;

  access_t history [2][8];
  longint  cycle = 0;
  logic [3:0] stamp_model = '0;

  // statistics
  int reads_granted = 0;
  int writes_granted = 0;
  int lines_checked = 0;
  int urgent_writes = 0;
  int max_wait = 0;
  int busy_cycles [2];
  int wait_grants [READERS];

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [255:0] random_line();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  logic [READERS-1:0] read_retire = '0;
  logic [1:0]         write_retire = '0;

  // stimulus, changed on the falling edge only, so that the rising edge never races the design
  always @(negedge clk) begin
    for (int r = 0; r < READERS; r++) begin
      if (read_retire[r]) begin
        read_valid[r] = 1'b0;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (write_retire[b]) begin
        write_valid[b] = 1'b0;
        write_urgent[b] = 1'b0;
      end
    end
    read_retire = '0;
    write_retire = '0;
    if (!rst) begin
      for (int r = 0; r < READERS; r++) begin
        if (!read_valid[r]) begin
          if ($urandom_range(99) < read_percent) begin
            read_valid[r] = 1'b1;
            read_addr[r] = line_addr_t'($urandom);
            read_tag[r] = 4'($urandom);
            wait_grants[r] = 0;
          end
        end else if ($urandom_range(31) == 0) begin
          // a request may change while it waits
          read_addr[r] = line_addr_t'($urandom);
          read_tag[r] = 4'($urandom);
          wait_grants[r] = 0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (!write_valid[b]) begin
          if ($urandom_range(99) < write_percent) begin
            write_valid[b] = 1'b1;
            write_addr[b] = 8'($urandom);
            write_data[b] = random_line();
            write_urgent[b] = 1'b0;
          end
        end
        if (write_valid[b] && !write_urgent[b] && $urandom_range(99) < urgent_percent) begin
          write_urgent[b] = 1'b1;
        end
      end
    end
  end

  // checks on the rising edge, from the values of the cycle that ends
  always @(posedge clk) begin
    if (!rst) begin
      int     slot;
      int     old;
      logic   any_request [2];
      int     read_grants [2];
      logic   write_taken [2];
      access_t now [2];

      slot = int'(cycle % 8);
      old = int'((cycle + 5) % 8);

      if (cycle_stamp != stamp_model) begin
        fail($sformatf("cycle_stamp %0d, expected %0d", cycle_stamp, stamp_model));
      end

      for (int b = 0; b < 2; b++) begin
        any_request[b] = 1'b0;
        read_grants[b] = 0;
        now[b].valid = 1'b0;
        now[b].write = 1'b0;
        now[b].reader = '0;
        now[b].tag = '0;
        now[b].stamp = cycle_stamp;
        now[b].data = '0;
        now[b].known = 1'b1;
      end

      // grants
      for (int r = 0; r < READERS; r++) begin
        int b;
        b = int'(read_addr[r].line[0]);
        if (read_valid[r]) begin
          any_request[b] = 1'b1;
        end
        if (read_grant[r]) begin
          if (!read_valid[r]) begin
            fail($sformatf("grant to reader %0d without a request", r));
          end
          read_grants[b]++;
          now[b].valid = 1'b1;
          now[b].reader = 3'(r);
          now[b].tag = read_tag[r];
          now[b].data = memory[b][{read_addr[r].buffer, read_addr[r].line[7:1]}];
          now[b].known = written[b][{read_addr[r].buffer, read_addr[r].line[7:1]}];
        end
      end

      for (int b = 0; b < 2; b++) begin
        write_taken[b] = write_valid[b] & write_ready[b];
        if (read_grants[b] > 1) begin
          fail($sformatf("bank %0d granted %0d reads in one cycle", b, read_grants[b]));
        end
        if (write_taken[b] && read_grants[b] != 0) begin
          fail($sformatf("bank %0d granted a read and a write in one cycle", b));
        end
        if (write_valid[b] && write_urgent[b] && !write_ready[b]) begin
          fail($sformatf("bank %0d: urgent write not taken", b));
        end
        if (any_request[b] && !(write_valid[b] && write_urgent[b]) && read_grants[b] != 1) begin
          fail($sformatf("bank %0d: reads waiting and none granted", b));
        end
        if (!any_request[b] && !write_ready[b]) begin
          fail($sformatf("bank %0d: write held with no read", b));
        end
        if (any_request[b] && !write_urgent[b] && write_ready[b]) begin
          fail($sformatf("bank %0d: write ready ahead of the reads", b));
        end
        if (write_taken[b]) begin
          now[b].valid = 1'b1;
          now[b].write = 1'b1;
          memory[b][write_addr[b]] = write_data[b];
          written[b][write_addr[b]] = 1'b1;
          writes_granted++;
          if (write_urgent[b]) begin
            urgent_writes++;
          end
        end
        reads_granted += read_grants[b];
      end

      // round robin, so a waiting reader sees fewer than READERS grants to others on its bank
      for (int r = 0; r < READERS; r++) begin
        if (read_valid[r] && !read_grant[r]) begin
          if (read_grants[int'(read_addr[r].line[0])] != 0) begin
            wait_grants[r]++;
          end
          if (wait_grants[r] > max_wait) begin
            max_wait = wait_grants[r];
          end
          if (wait_grants[r] >= READERS) begin
            fail($sformatf("reader %0d passed over %0d times", r, wait_grants[r]));
          end
        end
      end

      // busy in the cycle after a grant, line three cycles after a read grant
      for (int b = 0; b < 2; b++) begin
        int previous;
        previous = int'((cycle + 7) % 8);
        if (cycle >= 1 && bank_busy[b] !== history[b][previous].valid) begin
          fail($sformatf("bank %0d busy %0b, expected %0b", b, bank_busy[b], history[b][previous].valid));
        end
        if (bank_busy[b]) begin
          busy_cycles[b]++;
        end
        if (cycle >= 3) begin
          access_t fetch;
          fetch = history[b][old];
          if (line_valid[b] !== (fetch.valid & ~fetch.write)) begin
            fail($sformatf("bank %0d line_valid %0b, expected %0b", b, line_valid[b], fetch.valid & ~fetch.write));
          end else if (line_valid[b]) begin
            lines_checked++;
            if (line_reader[b] != fetch.reader || line_tag[b] != fetch.tag) begin
              fail($sformatf("bank %0d line for reader %0d tag %0d, expected reader %0d tag %0d",
                             b, line_reader[b], line_tag[b], fetch.reader, fetch.tag));
            end
            if (4'(cycle_stamp - line_stamp[b]) != 4'd3) begin
              fail($sformatf("bank %0d fetch took %0d cycles", b, 4'(cycle_stamp - line_stamp[b])));
            end
            if (fetch.known && line_data[b] !== fetch.data) begin
              fail($sformatf("bank %0d line data differs from the last write", b));
            end
          end
        end
        history[b][slot] = now[b];
      end

      // granted requests leave at the falling edge
      read_retire = read_grant;
      for (int b = 0; b < 2; b++) begin
        write_retire[b] = write_taken[b];
      end

      cycle++;
      stamp_model = stamp_model + 1'b1;
    end
  end

  // fill both banks with writes alone, so that every later read has a known line
  task automatic fill_memory();
    for (int b = 0; b < 2; b++) begin
      for (int address = 0; address < 256; address++) begin
        @(negedge clk);
        #0.1;
        write_valid[b] = 1'b1;
        write_urgent[b] = 1'($urandom_range(1));
        write_addr[b] = 8'(address);
        write_data[b] = random_line();
        @(posedge clk);
        #0.1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    cycles = 50000;
    case (test_name)
      "random": begin
        read_percent = 40;
        write_percent = 40;
        urgent_percent = 20;
      end
      "contention": begin
        read_percent = 100;
        write_percent = 90;
        urgent_percent = 5;
      end
      "writes": begin
        read_percent = 10;
        write_percent = 100;
        urgent_percent = 50;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    read_valid = '0;
    read_addr = '0;
    read_tag = '0;
    write_valid = '0;
    write_urgent = '0;
    write_addr = '0;
    write_data = '0;
    for (int b = 0; b < 2; b++) begin
      busy_cycles[b] = 0;
      for (int address = 0; address < 256; address++) begin
        written[b][address] = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        history[b][k].valid = 1'b0;
        history[b][k].write = 1'b0;
      end
    end
    for (int r = 0; r < READERS; r++) begin
      wait_grants[r] = 0;
    end

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // writes alone first, then the mixed traffic
    begin
      int saved_read;
      int saved_write;
      saved_read = read_percent;
      saved_write = write_percent;
      read_percent = 0;
      write_percent = 0;
      fill_memory();
      read_percent = saved_read;
      write_percent = saved_write;
    end

    repeat (cycles) @(posedge clk);

    // drain the last fetches
    read_percent = 0;
    write_percent = 0;
    repeat (8) @(posedge clk);

    $display("reads %0d writes %0d urgent %0d lines %0d longest wait %0d grants", reads_granted,
             writes_granted, urgent_writes, lines_checked, max_wait);
    $display("bank busy %0d %0d of %0d cycles", busy_cycles[0], busy_cycles[1], cycle);
    if (lines_checked == 0) begin
      fail("no line was checked");
    end
    for (int b = 0; b < 2; b++) begin
      for (int address = 0; address < 256; address++) begin
        if (!written[b][address]) begin
          fail($sformatf("bank %0d address %0d never written", b, address));
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
