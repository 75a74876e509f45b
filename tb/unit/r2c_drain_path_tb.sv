`timescale 1ns/1ps

module r2c_drain_path_tb;
  import r2c_pkg::*;

  // header, 8 x 32 column beats, 128 slot and 128 validity reads, then two cycles to the port
  localparam int LATENCY = 2;
  localparam int CHUNK_CYCLES = 1 + 256 + 128 + 128 + LATENCY;
  localparam int PAGE_CYCLES = 320;

  localparam int HALF_FREE = 0;
  localparam int HALF_FILLING = 1;
  localparam int HALF_CLOSED = 2;
  localparam int HALF_DRAINING = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  // configuration
  logic [3:0]         proj_count;
  logic [COLUMNS-1:0] column_varlen;

  // lanes into the crossbar
  logic [LANES-1:0]          write_valid;
  column_write_t [LANES-1:0] write;
  logic [LANES-1:0]          write_ready;
  logic [LANES-1:0]          row_done;
  logic [LANES-1:0]          row_done_half;
  logic                      xbar_idle;

  // crossbar, column store and drain
  logic [MACROS-1:0]        macro_write_valid;
  logic [MACROS-1:0][7:0]   macro_write_addr;
  logic [MACROS-1:0][127:0] macro_write_data;
  logic [MACROS-1:0]        macro_write_grant;
  logic [MACROS-1:0]        macro_read_valid;
  logic [MACROS-1:0][7:0]   macro_read_addr;
  logic [MACROS-1:0]        macro_read_grant;
  logic [MACROS-1:0][127:0] macro_read_data;

  logic         half_valid;
  half_t        half_info;
  logic         half_ready;
  logic [1:0]   half_drained;
  logic [255:0] chunk_tdata;
  logic         chunk_tvalid;
  logic         chunk_tlast;
  logic         chunk_tready;
  logic         drain_idle;
  logic         drain_stall;
  logic         chunk_sent;
  logic         batch_end_sent;

  r2c_xbar u_xbar (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write             (write),
    .write_ready       (write_ready),
    .macro_write_valid (macro_write_valid),
    .macro_write_addr  (macro_write_addr),
    .macro_write_data  (macro_write_data),
    .macro_write_grant (macro_write_grant),
    .row_done          (row_done),
    .row_done_half     (row_done_half),
    .idle              (xbar_idle)
  );

  r2c_column_store u_column_store (
    .clk         (clk),
    .write_valid (macro_write_valid),
    .write_addr  (macro_write_addr),
    .write_data  (macro_write_data),
    .write_grant (macro_write_grant),
    .read_valid  (macro_read_valid),
    .read_addr   (macro_read_addr),
    .read_grant  (macro_read_grant),
    .read_data   (macro_read_data)
  );

  r2c_drain u_drain (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .proj_count     (proj_count),
    .column_varlen  (column_varlen),
    .half_valid     (half_valid),
    .half_info      (half_info),
    .half_ready     (half_ready),
    .half_drained   (half_drained),
    .read_valid     (macro_read_valid),
    .read_addr      (macro_read_addr),
    .read_grant     (macro_read_grant),
    .read_data      (macro_read_data),
    .chunk_tdata    (chunk_tdata),
    .chunk_tvalid   (chunk_tvalid),
    .chunk_tlast    (chunk_tlast),
    .chunk_tready   (chunk_tready),
    .idle           (drain_idle),
    .stall          (drain_stall),
    .chunk_sent     (chunk_sent),
    .batch_end_sent (batch_end_sent)
  );

  // row contents, written by the lanes and expected in the chunks
  logic [63:0]  column_word [2][CHUNK_ROWS][COLUMNS];
  logic [127:0] slot_word [2][CHUNK_ROWS];
  logic [31:0]  validity_word [2][CHUNK_ROWS];

  // what the macros hold, as seen at their write ports
  logic [63:0]  shadow_column [COLUMNS][256];
  logic [127:0] shadow_slot [256];
  logic [31:0]  shadow_validity [256];

  // bench state
  string test;
  int    seed;
  int    cycle;
  int    errors;
  int    lane_queue [LANES][$];
  int    lane_step [LANES];
  int    lane_valid_percent;
  int    ready_percent;
  int    row_gap;
  int    row_wait;
  int    half_state [2];
  int    half_rows [2];
  logic  half_flag [2];
  int    rows_done [2];
  int    open_half;
  int    assign_left;
  int    assign_next;
  int    closed_queue [$];
  int    chunk_plan [$];
  logic [257:0] expected [$];
  logic [31:0] chunk_count;
  int    chunks_checked;
  int    chunks_flagged;
  int    chunk_sent_count;
  int    batch_end_count;
  int    last_beat_cycle;
  int    flagged_beat_cycle;
  int    stall_cycles;
  int    beats;
  int    accept_cycle;
  int    accept_cycles [$];
  int    accept_stalls;
  int    accept_stall_counts [$];
  int    chunk_reads;
  int    chunk_read_counts [$];
  int    drain_time_excess;
  int    lane_pending [LANES][$];
  int    drain_time_max;
  logic  hold_valid;
  logic [256:0] hold_beat;

  // support tasks
  function automatic int ceil_div(input int value, input int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // column macro writes only where the column store granted a crossbar write
  for (genvar macro = 0; macro < COLUMNS; macro++) begin : g_write_check
    always @(posedge clk) begin
      if (u_column_store.g_column[macro].u_sram.u_macro.ce_in === 1'b1
          && u_column_store.g_column[macro].u_sram.u_macro.we_in === 1'b1
          && !(macro_write_valid[macro] && macro_write_grant[macro]))
        fail($sformatf("column macro %0d written without a crossbar write grant", macro));
    end
  end

  // expected chunk from the row contents of its half
  task automatic expect_chunk(input int half, input int rows, input logic flag);
    logic [255:0] beat;
    int count;
    int total;
    int beat_index;
    count = proj_count;
    total = 1 + count * ceil_div(rows, 4) + ceil_div(rows, 2) + ceil_div(rows, 8);
    beat_index = 0;

    beat = '0;
    beat[31:0] = CHUNK_MARKER;
    beat[63:32] = chunk_count;
    beat[79:64] = 16'(rows);
    beat[87:80] = 8'(count);
    beat[95:88] = column_varlen;
    beat[103:96] = {7'b0, flag};
    beat_index++;
    expected.push_back({flag & (beat_index == total), beat_index == total, beat});

    for (int column = 0; column < count; column++) begin
      for (int k = 0; k < ceil_div(rows, 4); k++) begin
        beat = '0;
        for (int j = 0; j < 4; j++) begin
          if (4 * k + j < rows) begin
            beat[64*j +: 64] = column_word[half][4*k+j][column];
          end
        end
        beat_index++;
        expected.push_back({flag & (beat_index == total), beat_index == total, beat});
      end
    end

    for (int k = 0; k < ceil_div(rows, 2); k++) begin
      beat = '0;
      for (int j = 0; j < 2; j++) begin
        if (2 * k + j < rows) begin
          beat[128*j +: 128] = slot_word[half][2*k+j];
        end
      end
      beat_index++;
      expected.push_back({flag & (beat_index == total), beat_index == total, beat});
    end

    for (int k = 0; k < ceil_div(rows, 8); k++) begin
      beat = '0;
      for (int j = 0; j < 8; j++) begin
        if (8 * k + j < rows) begin
          beat[32*j +: 32] = validity_word[half][8*k+j];
        end
      end
      beat_index++;
      expected.push_back({flag & (beat_index == total), beat_index == total, beat});
    end

    chunk_count++;
  endtask

  // lane write for the current step of a lane's front row
  function automatic column_write_t lane_write(input int lane);
    column_write_t value;
    int half;
    int row;
    int step;
    value = '0;
    if (lane_queue[lane].size() == 0) begin
      return value;
    end
    half = lane_queue[lane][0] / CHUNK_ROWS;
    row = lane_queue[lane][0] % CHUNK_ROWS;
    step = lane_step[lane];
    value.addr = {1'(half), 7'(row)};
    if (step < int'(proj_count)) begin
      value.target = 4'((step + row) % COLUMNS);
      value.data = {64'b0, column_word[half][row][step]};
    end else if (step == int'(proj_count)) begin
      value.target = 4'(VARLEN_MACRO);
      value.data = slot_word[half][row];
    end else begin
      value.target = 4'(VALID_MACRO);
      value.data = {96'b0, validity_word[half][row]};
      value.row_end = 1'b1;
    end
    return value;
  endfunction

  task automatic reset_bench();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_pending[lane].delete();
      lane_step[lane] = 0;
    end
    for (int half = 0; half < 2; half++) begin
      half_state[half] = HALF_FREE;
      rows_done[half] = 0;
    end
    closed_queue.delete();
    expected.delete();
    accept_cycles.delete();
    accept_stall_counts.delete();
    chunk_read_counts.delete();
    open_half = 0;
    assign_left = -1;
    chunk_count = '0;
    hold_valid = 1'b0;
  endtask

  function automatic logic quiet();
    logic empty;
    empty = (assign_left < 0) & (closed_queue.size() == 0) & (expected.size() == 0);
    for (int half = 0; half < 2; half++) begin
      empty = empty & (half_state[half] == HALF_FREE);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      empty = empty & (lane_queue[lane].size() == 0) & (lane_pending[lane].size() == 0);
    end
    return empty;
  endfunction

  // sampling at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // idle, against the state before this edge
      if (drain_idle & ((expected.size() != 0) | (half_state[0] == HALF_DRAINING) | (half_state[1] == HALF_DRAINING))) begin
        fail("drain idle while a half or beat is held");
      end
      if (drain_idle & chunk_tvalid) begin
        fail("drain idle with a beat on the port");
      end

      // lane writes taken
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] & write_ready[lane]) begin
          if (lane_step[lane] == int'(proj_count) + 1) begin
            lane_pending[lane].push_back(lane_queue[lane].pop_front());
            lane_step[lane] = 0;
          end else begin
            lane_step[lane]++;
          end
        end
      end

      // macro writes
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_write_grant[macro] & !macro_write_valid[macro]) begin
          fail($sformatf("write grant without request on macro %0d", macro));
        end
        if (macro_write_grant[macro] & macro_read_grant[macro]) begin
          fail($sformatf("read and write granted together on macro %0d", macro));
        end
        if (macro_write_valid[macro] & macro_write_grant[macro]) begin
          if (half_state[macro_write_addr[macro][7]] == HALF_DRAINING) begin
            fail($sformatf("write into draining half on macro %0d", macro));
          end
          if (macro < COLUMNS) begin
            shadow_column[macro][macro_write_addr[macro]] = macro_write_data[macro][63:0];
          end else if (macro == VARLEN_MACRO) begin
            shadow_slot[macro_write_addr[macro]] = macro_write_data[macro];
          end else begin
            shadow_validity[macro_write_addr[macro]] = macro_write_data[macro][31:0];
          end
        end
      end

      // drain reads only the half it was given
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_read_valid[macro] & macro_read_grant[macro]) begin
          if (half_state[macro_read_addr[macro][7]] != HALF_DRAINING) begin
            fail($sformatf("read of a half that is not draining on macro %0d", macro));
          end
        end
        if (macro < COLUMNS) begin
          if (macro_read_valid[macro] & !macro_read_grant[macro]) begin
            fail($sformatf("column read not granted on macro %0d", macro));
          end
        end else if (macro_read_valid[macro] & macro_write_valid[macro] & macro_read_grant[macro]) begin
          fail($sformatf("read granted over a write on macro %0d", macro));
        end
      end
      if (drain_stall) begin
        stall_cycles++;
      end

      // completed rows hold every value of the row
      for (int lane = 0; lane < LANES; lane++) begin
        if (row_done[lane]) begin
          int half;
          int row;
          if (lane_pending[lane].size() == 0) begin
            fail("row_done without a row in the queue");
            continue;
          end
          half = lane_pending[lane][0] / CHUNK_ROWS;
          row = lane_pending[lane].pop_front() % CHUNK_ROWS;
          if (row_done_half[lane] != 1'(half)) begin
            fail("row_done_half does not match the row");
          end
          for (int column = 0; column < int'(proj_count); column++) begin
            if (shadow_column[(column + row) % COLUMNS][{1'(half), 7'(row)}] != column_word[half][row][column]) begin
              fail($sformatf("row %0d half %0d column %0d not written at row_done", row, half, column));
            end
          end
          if (shadow_slot[{1'(half), 7'(row)}] != slot_word[half][row]) begin
            fail("slot not written at row_done");
          end
          if (shadow_validity[{1'(half), 7'(row)}] != validity_word[half][row]) begin
            fail("validity word not written at row_done");
          end
          rows_done[half]++;
        end
      end

      // halves
      if (half_valid & half_ready) begin
        int half;
        half = closed_queue.pop_front();
        half_state[half] = HALF_DRAINING;
        expect_chunk(half, half_rows[half], half_flag[half]);
        accept_cycles.push_back(cycle);
        accept_stall_counts.push_back(stall_cycles);
        chunk_read_counts.push_back(1 + int'(proj_count) * ceil_div(half_rows[half], 4) + 2 * half_rows[half]);
      end
      for (int half = 0; half < 2; half++) begin
        if (half_drained[half]) begin
          if (half_state[half] != HALF_DRAINING) begin
            fail($sformatf("half_drained[%0d] for a half that is not draining", half));
          end
          half_state[half] = HALF_FREE;
          rows_done[half] = 0;
        end
      end

      // chunk beats and their events, which follow the last beat by one cycle
      if (chunk_sent) begin
        chunk_sent_count++;
        if (last_beat_cycle != cycle - 1) begin
          fail("chunk_sent not in the cycle after the last beat");
        end
      end
      if (batch_end_sent) begin
        batch_end_count++;
        if (flagged_beat_cycle != cycle - 1) begin
          fail("batch_end_sent not in the cycle after a flagged last beat");
        end
      end
      if (hold_valid) begin
        if (!chunk_tvalid || {chunk_tlast, chunk_tdata} != hold_beat) begin
          fail("chunk beat changed while not accepted");
        end
      end
      hold_valid = chunk_tvalid & !chunk_tready;
      hold_beat = {chunk_tlast, chunk_tdata};
      if (chunk_tvalid & chunk_tready) begin
        beats++;
        if (expected.size() == 0) begin
          fail("chunk beat not expected");
        end else begin
          logic [257:0] want;
          want = expected.pop_front();
          if ({chunk_tlast, chunk_tdata} != want[256:0]) begin
            fail($sformatf("beat %0d: got last %0b %h want last %0b %h", beats, chunk_tlast, chunk_tdata, want[256], want[255:0]));
          end
          if (chunk_tlast) begin
            chunks_checked++;
            last_beat_cycle = cycle;
            if (want[257]) begin
              chunks_flagged++;
              flagged_beat_cycle = cycle;
            end
            accept_cycle = accept_cycles.pop_front();
            accept_stalls = accept_stall_counts.pop_front();
            chunk_reads = chunk_read_counts.pop_front();
            if (cycle - accept_cycle > drain_time_max) begin
              drain_time_max = cycle - accept_cycle;
            end
            if (chunk_reads + stall_cycles - accept_stalls + LATENCY < cycle - accept_cycle - drain_time_excess) begin
              drain_time_excess = cycle - accept_cycle - (chunk_reads + stall_cycles - accept_stalls + LATENCY);
            end
          end
        end
      end
    end
  end

  // stimulus between clock edges
  always @(negedge clk) begin
    if (rst) begin
      write_valid <= '0;
      half_valid <= 1'b0;
      chunk_tready <= 1'b0;
    end else begin
      // open the next half
      if (assign_left < 0 && chunk_plan.size() != 0 && half_state[open_half] == HALF_FREE) begin
        int plan;
        plan = chunk_plan.pop_front();
        assign_left = plan & 8'hff;
        assign_next = 0;
        half_rows[open_half] = assign_left;
        half_flag[open_half] = plan[8];
        half_state[open_half] = HALF_FILLING;
        row_wait = 0;
      end

      // assign rows to lanes
      if (assign_left > 0) begin
        if (row_wait > 0) begin
          row_wait--;
        end else begin
          int lane;
          int row;
          lane = $urandom_range(LANES - 1);
          row = assign_next;
          for (int column = 0; column < COLUMNS; column++) begin
            column_word[open_half][row][column] = {random_word(), random_word()};
          end
          slot_word[open_half][row] = {random_word(), random_word(), random_word(), random_word()};
          validity_word[open_half][row] = random_word();
          lane_queue[lane].push_back(open_half * CHUNK_ROWS + row);
          assign_next++;
          assign_left--;
          row_wait = row_gap;
        end
      end
      if (assign_left == 0) begin
        half_state[open_half] = HALF_CLOSED;
        closed_queue.push_back(open_half);
        open_half = 1 - open_half;
        assign_left = -1;
      end

      // lane writes
      for (int lane = 0; lane < LANES; lane++) begin
        write[lane] <= lane_write(lane);
        write_valid[lane] <= (lane_queue[lane].size() != 0) && ($urandom_range(99) < lane_valid_percent);
      end

      // closed halves whose rows have all completed
      if (closed_queue.size() != 0) begin
        int half;
        half = closed_queue[0];
        half_valid <= rows_done[half] == half_rows[half];
        half_info.half <= 1'(half);
        half_info.rows <= 8'(half_rows[half]);
        half_info.end_of_batch <= half_flag[half];
      end else begin
        half_valid <= 1'b0;
      end

      chunk_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // chunk plans: rows in bits 7:0, end of batch in bit 8
  task automatic plan_chunk(input int rows, input logic flag);
    chunk_plan.push_back(rows | (int'(flag) << 8));
  endtask

  task automatic plan_random(input int count);
    int choices [14] = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 31, 64, 100, 127, 128};
    for (int n = 0; n < count; n++) begin
      int rows;
      if ($urandom_range(3) == 0) begin
        rows = $urandom_range(CHUNK_ROWS);
      end else begin
        rows = choices[$urandom_range(13)];
      end
      plan_chunk(rows, (rows == 0) ? 1'b1 : 1'($urandom_range(1)));
    end
  endtask

  task automatic configure(input int count, input logic [COLUMNS-1:0] varlen);
    proj_count = 4'(count);
    column_varlen = varlen & 8'((1 << count) - 1);
  endtask

  task automatic wait_quiet(input int limit);
    int start;
    start = cycle;
    while (!(quiet() && drain_idle && xbar_idle && chunk_plan.size() == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: no idle after %0d cycles (%0d beats expected, plan %0d)", limit, expected.size(), chunk_plan.size()));
        finish_bench();
      end
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) begin
      @(negedge clk);
      if (chunk_tvalid) begin
        fail("chunk_tvalid high in reset");
      end
    end
    reset_bench();
    rst = 1'b0;
    @(posedge clk);
    #0.1;
    if (!xbar_idle || !drain_idle) begin
      fail("crossbar or drain not idle after reset");
    end
  endtask

  task automatic finish_bench();
    repeat (3) @(posedge clk);
    $display("chunks %0d, flagged %0d, beats %0d, drain stall cycles %0d, longest chunk %0d cycles", chunks_checked, chunks_flagged, beats, stall_cycles, drain_time_max);
    if (chunk_sent_count != chunks_checked || batch_end_count != chunks_flagged) begin
      errors++;
      $display("ERROR event counts: chunk_sent %0d, batch_end_sent %0d", chunk_sent_count, batch_end_count);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    errors = 0;
    beats = 0;
    chunks_checked = 0;
    chunks_flagged = 0;
    chunk_sent_count = 0;
    batch_end_count = 0;
    stall_cycles = 0;
    drain_time_max = 0;
    drain_time_excess = 0;
    last_beat_cycle = -10;
    flagged_beat_cycle = -10;
    lane_valid_percent = 80;
    ready_percent = 70;
    row_gap = 0;
    reset_bench();
    configure(8, 8'b0010_0100);

    repeat (6) @(negedge clk);
    rst = 1'b0;

    case (test)
      "random": begin
        for (int phase = 0; phase < 8; phase++) begin
          configure($urandom_range(1, COLUMNS), 8'($urandom()));
          lane_valid_percent = $urandom_range(30, 100);
          ready_percent = (phase % 3 == 0) ? 100 : $urandom_range(10, 95);
          row_gap = $urandom_range(3);
          plan_random(6);
          wait_quiet(200000);
        end
      end

      "edges": begin
        // header-only chunks, row counts around the beat sizes, and zero to eight columns
        for (int count = 0; count <= COLUMNS; count++) begin
          configure(count, 8'($urandom()));
          ready_percent = 50;
          plan_chunk(0, 1'b1);
          for (int rows = 1; rows <= 9; rows++) begin
            plan_chunk(rows, 1'(rows % 2));
          end
          plan_chunk(0, 1'b1);
          plan_chunk(0, 1'b1);
          plan_chunk(128, 1'b0);
          plan_chunk(0, 1'b1);
          wait_quiet(100000);
        end
      end

      "throughput": begin
        // a full chunk of eight columns alone, then full chunks at the workload row rate
        configure(8, 8'b0011_0000);
        ready_percent = 100;
        lane_valid_percent = 100;
        plan_chunk(128, 1'b0);
        wait_quiet(200000);
        $display("FIGURE drain_chunk_cycles_alone %0d", drain_time_max);
        if (drain_time_max != CHUNK_CYCLES) begin
          fail($sformatf("a 128-row chunk of 8 columns alone took %0d cycles, not %0d", drain_time_max, CHUNK_CYCLES));
        end
        drain_time_max = 0;
        drain_time_excess = 0;
        row_gap = 4;
        for (int n = 0; n < 6; n++) begin
          plan_chunk(128, 1'b0);
        end
        wait_quiet(200000);
        $display("FIGURE drain_chunk_cycles %0d", drain_time_max);
        if (drain_time_excess > 0) begin
          fail($sformatf("a chunk took %0d cycles more than its reads and stalls", drain_time_excess));
        end
        if (drain_time_max > 2 * PAGE_CYCLES) begin
          fail($sformatf("a 128-row chunk of 8 columns took %0d cycles, above two page times", drain_time_max));
        end
      end

      "reset": begin
        // reset in mid-traffic with queues and the beat buffer full, then a clean run
        configure(8, 8'b1000_0001);
        ready_percent = 20;
        lane_valid_percent = 100;
        plan_random(4);
        plan_chunk(128, 1'b0);
        plan_chunk(128, 1'b1);
        repeat (300) @(posedge clk);
        for (int wait_cycles = 0; wait_cycles < 5000 && (xbar_idle || drain_idle || !chunk_tvalid); wait_cycles++) begin
          @(posedge clk);
        end
        if (xbar_idle || drain_idle || !chunk_tvalid) begin
          fail("reset test found no traffic to cut");
        end
        $display("reset at cycle %0d with %0d beats expected", cycle, expected.size());
        chunk_plan.delete();
        apply_reset(1);
        chunks_checked = 0;
        chunks_flagged = 0;
        chunk_sent_count = 0;
        batch_end_count = 0;
        plan_random(6);
        wait_quiet(200000);
      end

      default: begin
        fail({"unknown test ", test});
      end
    endcase

    finish_bench();
  end

  // watchdog
  initial begin
    #(period_ns * 2000000);
    fail("watchdog: simulation time limit");
    finish_bench();
  end

endmodule
