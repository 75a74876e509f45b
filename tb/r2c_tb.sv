module r2c_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int MADE_BASE = STIM_DEPTH - 2048;
  localparam int MAX_PAGES = 512;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int REG_TIMEOUT = 400;
  localparam int IDLE_POLLS = 600;
  localparam int ERROR_LIMIT = 200;
  localparam int MISMATCH_REPORTS = 6;

  localparam logic [31:0] ID_VALUE = 32'h5232_4301;
  localparam logic [31:0] CHUNK_MARKER = 32'h3143_3252;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_NATTS = 8'h05;
  localparam logic [7:0] ADDR_PROJ_COUNT = 8'h06;
  localparam logic [7:0] ADDR_PROJ_ATTR = 8'h08;
  localparam logic [7:0] ADDR_PAGES = 8'h10;
  localparam logic [7:0] ADDR_PAGES_REJECTED = 8'h11;
  localparam logic [7:0] ADDR_POINTERS_BAD = 8'h12;
  localparam logic [7:0] ADDR_TUPLES_BAD = 8'h13;
  localparam logic [7:0] ADDR_ROWS_OVERFLOW = 8'h14;
  localparam logic [7:0] ADDR_CHUNKS = 8'h15;
  localparam logic [7:0] ADDR_PERF_PAGE_CYCLES = 8'h18;
  localparam logic [7:0] ADDR_PERF_FETCH_MAX = 8'h19;
  localparam logic [7:0] ADDR_PERF_BANK0_BUSY = 8'h1A;
  localparam logic [7:0] ADDR_PERF_BANK1_BUSY = 8'h1B;
  localparam logic [7:0] ADDR_PERF_LANE_STALL = 8'h1C;
  localparam logic [7:0] ADDR_PERF_DRAIN_STALL = 8'h1D;
  localparam logic [7:0] ADDR_PERF_CLEAR = 8'h1E;
  localparam logic [7:0] ADDR_SCHEMA = 8'h40;

  // stimulus operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h20;
  localparam logic [7:0] OP_READ = 8'h21;
  localparam logic [7:0] OP_DISABLE = 8'h30;
  localparam logic [7:0] OP_ENABLE = 8'h31;

  // chunk sections
  localparam int KIND_HEADER = 0;
  localparam int KIND_COLUMN = 1;
  localparam int KIND_VARLEN = 2;
  localparam int KIND_VALIDITY = 3;
  localparam int KIND_UNKNOWN = 4;

  // random streams
  localparam int STREAM_MAIN = 0;
  localparam int STREAM_PAGE = 1;
  localparam int STREAM_CHUNK = 2;
  localparam int STREAM_REGISTER = 3;

  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [255:0] page_tdata;
  logic         page_tvalid;
  logic         page_tlast;
  logic         page_tuser;
  logic         page_tready;
  logic [255:0] chunk_tdata;
  logic         chunk_tvalid;
  logic         chunk_tlast;
  logic         chunk_tready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         reg_err;
  logic         reg_irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  r2c dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .page_tdata   (page_tdata),
    .page_tvalid  (page_tvalid),
    .page_tlast   (page_tlast),
    .page_tuser   (page_tuser),
    .page_tready  (page_tready),
    .chunk_tdata  (chunk_tdata),
    .chunk_tvalid (chunk_tvalid),
    .chunk_tlast  (chunk_tlast),
    .chunk_tready (chunk_tready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_irq      (reg_irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  real         reg_period_ns;
  real         reg_phase_ns;
  real         time_limit_ns;
  int          page_gap_pct;
  int          page_pause_permille;
  bit          tuser_noise;
  int          ready_pct;
  int          ready_force;
  int          stall_permille;
  int          stall_min;
  int          stall_max;

  logic [63:0] random_state [4];
  int          error_count;
  bit          finished;

  // clock and reset bookkeeping
  longint      core_cycle;
  int          core_reset_edges;
  int          reg_reset_edges;
  int          core_reset_reg_edges;
  int          reg_reset_count;
  bit          core_live;
  bit          reg_live;
  bit          x_check;
  bit          unknown_seen [string];
  int          unknown_cycles;
  longint      last_progress;
  logic        request_at_edge;

  // case data
  logic [263:0] stim_mem [STIM_DEPTH];
  logic [259:0] expect_mem [EXPECT_DEPTH];
  int          beat_kind [EXPECT_DEPTH];
  int          beat_column [EXPECT_DEPTH];
  int          beat_first_row [EXPECT_DEPTH];
  int          beat_rows [EXPECT_DEPTH];
  int          beat_header [EXPECT_DEPTH];
  int          beat_chunk [EXPECT_DEPTH];
  string       case_name;
  int          case_pages;
  int          stim_pos;
  int          exp_count;
  int          rx_index;
  int          rx_extra;
  int          case_mismatches;
  bit          expect_partial;
  int          seq_offset;
  bit          enabled;
  bit          expect_tready_low;
  bit          case_loaded_once;

  // page driver
  int          beat_next;
  int          beat_end;
  bit          page_take;
  int          page_pause;
  int          page_beat_in_page;
  int          page_starts;
  longint      page_start_cycle [MAX_PAGES];

  // chunk receiver
  int          stall_left;
  bit          chunk_holding;
  logic [255:0] held_data;
  logic        held_last;
  int          batch_ends_seen;
  longint      last_chunk_cycle;

  // register port
  bit          reg_busy;
  bit          irq_watch;
  logic [1:0]  irq_enable_value;
  bit          irq_expected;
  bit          irq_unsure;
  int          irq_settle;
  bit          background_stop;
  bit          background_done;
  int          background_mode;

  // engine commands
  bit          command_valid;
  bit          command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  bit          command_immediate;
  int          command_check;
  bit          command_expect_error;
  logic [31:0] result_data;
  logic        result_error;
  bit          result_acked;
  bit          ops_valid;
  int          ops_limit;

  // bench-made pattern batch
  logic [7:0]  page_bytes [8192];
  logic [63:0] pattern_words [256][8];
  logic [31:0] pattern_validity [256];

  // flags shared with forked checks
  bit          side_done;
  bit          perf_sampled;
  logic [31:0] perf_start [4];
  logic [31:0] perf_end [4];

  function automatic logic [31:0] random_word(input int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word(stream) % span);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return random_word(stream) % 100 < 32'(percent);
  endfunction

  function automatic void finish_bench();
    if (finished) return;
    finished = 1;
    if (error_count == 0) begin
      $display("test %s seed %0d: %0d core cycles, %0.1f us", test_name, seed, core_cycle, $realtime / 1000.0);
      $display("BENCH PASS");
    end
    else begin
      if (unknown_cycles > 0) $display("unknown outputs in %0d more samples", unknown_cycles);
      $display("test %s seed %0d: %0d errors", test_name, seed, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) $display("[%0.3f ns] ERROR %s", $realtime, message);
    else if (error_count == 41) $display("further errors are counted but not shown");
    if (error_count >= ERROR_LIMIT) finish_bench();
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clocks

  task automatic run_core_clock();
    real high_ns;
    real low_ns;
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = core_period_ns - high_ns;
    core_clk = 0;
    forever begin
      #(low_ns);
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
    end
  endtask

  task automatic run_reg_clock();
    real high_ns;
    real low_ns;
    high_ns = $floor(reg_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = reg_period_ns - high_ns;
    reg_clk = 0;
    #(reg_phase_ns);
    forever begin
      reg_clk = 1;
      #(high_ns);
      reg_clk = 0;
      #(low_ns);
    end
  endtask

  task automatic count_core_edges();
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_rst_n == 1'b0) core_reset_edges++;
      else core_reset_edges = 0;
      if (core_reset_edges >= 4) core_live = 1;
    end
  endtask

  task automatic count_reg_edges();
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n == 1'b0) reg_reset_edges++;
      else reg_reset_edges = 0;
      if (reg_reset_edges >= 4) reg_live = 1;
      if (core_reset_edges >= 4) core_reset_reg_edges++;
      else core_reset_reg_edges = 0;
      request_at_edge = reg_req;
      if (irq_settle < 1000) irq_settle++;
      if (reg_rst_n == 1'b0) irq_settle = 0;
    end
  endtask

  // port checks

  // an unknown output is reported once, and counted in every cycle
  function automatic void check_known(input string name, input logic value);
    if (!$isunknown(value)) return;
    if (!unknown_seen.exists(name)) begin
      unknown_seen[name] = 1;
      fail($sformatf("%s is unknown after reset", name));
    end
    else unknown_cycles++;
  endfunction

  task automatic watch_core_ports();
    forever begin
      @(negedge core_clk);
      if (x_check) begin
        check_known("page_tready", page_tready);
        check_known("chunk_tvalid", chunk_tvalid);
        check_known("chunk_tlast", chunk_tlast);
      end
      if (core_reset_edges >= 4) begin
        if (page_tready !== 1'b0) fail("page_tready is not low during the core reset");
        if (chunk_tvalid !== 1'b0) fail("chunk_tvalid is not low during the core reset");
      end
      if (expect_tready_low && core_reset_edges == 0 && page_tready === 1'b1)
        fail("page_tready is high while the converter is disabled");
      if (core_live && core_cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
        fail($sformatf("no progress for %0d cycles: case %s, op %0d, beats %0d to %0d, chunk beat %0d of %0d, page_tready %b, chunk_tvalid %b",
                       PROGRESS_LIMIT, case_name, stim_pos, beat_next, beat_end, rx_index, exp_count,
                       page_tready, chunk_tvalid));
        finish_bench();
      end
      if ($realtime > time_limit_ns) begin
        fail($sformatf("run time limit of %0.0f ns reached", time_limit_ns));
        finish_bench();
      end
    end
  endtask

  task automatic watch_register_port();
    bit previous_ack;
    int acks_in_request;
    previous_ack = 0;
    acks_in_request = 0;
    forever begin
      @(negedge reg_clk);
      if (x_check) begin
        check_known("reg_ack", reg_ack);
        check_known("reg_err", reg_err);
        check_known("reg_irq", reg_irq);
      end
      if (reg_reset_edges >= 4) begin
        if (reg_ack !== 1'b0) fail("reg_ack is not low during the register reset");
        if (reg_irq !== 1'b0) fail("reg_irq is not low during the register reset");
      end
      if (core_reset_reg_edges >= 3 && reg_ack !== 1'b0) fail("reg_ack is high during the core reset");
      if (core_reset_reg_edges >= 4 && reg_irq !== 1'b0) fail("reg_irq is not low during the core reset");
      if (reg_live && reg_ack === 1'b1 && !(reg_reset_edges > 0 && reg_reset_edges < 4)) begin
        if (previous_ack) fail("reg_ack is high for more than one cycle");
        else if (request_at_edge !== 1'b1) fail("reg_ack without a request");
        else if (acks_in_request > 0) fail("a second reg_ack for one request");
        acks_in_request++;
      end
      previous_ack = reg_ack === 1'b1;
      if (request_at_edge !== 1'b1) acks_in_request = 0;
      if (irq_watch && !irq_unsure && irq_settle >= 5 && reg_reset_edges == 0 && core_reset_edges == 0
          && reg_irq !== irq_expected)
        fail($sformatf("reg_irq is %b, expected %b (BATCH_END %s)", reg_irq, irq_expected,
                       irq_expected ? "set" : "clear"));
    end
  endtask

  // page stream

  task automatic drive_pages();
    logic [263:0] word;
    logic [31:0] noise;
    forever begin
      @(negedge core_clk);
      if (page_take) begin
        if (page_beat_in_page == 0 && page_starts < MAX_PAGES) begin
          page_start_cycle[page_starts] = core_cycle;
          page_starts++;
        end
        if (page_tlast) page_beat_in_page = 0;
        else page_beat_in_page++;
        beat_next++;
        last_progress = core_cycle;
        page_tvalid = 0;
      end
      if (!page_tvalid && beat_next < beat_end && core_live) begin
        if (page_pause > 0) page_pause--;
        else if (page_pause_permille > 0 && random_range(STREAM_PAGE, 0, 999) < page_pause_permille)
          page_pause = random_range(STREAM_PAGE, 20, 300);
        else if (!chance(STREAM_PAGE, page_gap_pct)) begin
          word = stim_mem[beat_next];
          noise = random_word(STREAM_PAGE);
          page_tdata = word[255:0];
          page_tlast = word[256];
          page_tuser = word[257] | (tuser_noise & ~word[256] & noise[0]);
          page_tvalid = 1;
        end
      end
      if (!page_tvalid) begin
        noise = random_word(STREAM_PAGE);
        page_tdata = {8{noise}};
        page_tlast = noise[3];
        page_tuser = noise[9];
      end
      page_take = page_tvalid && page_tready === 1'b1;
    end
  endtask

  task automatic start_beats(input int first, input int count);
    beat_next = first;
    beat_end = first + count;
  endtask

  task automatic wait_beats();
    while (beat_next < beat_end || page_tvalid) @(negedge core_clk);
  endtask

  task automatic send_beats(input int first, input int count);
    start_beats(first, count);
    wait_beats();
  endtask

  function automatic void drop_page_stream();
    page_tvalid = 0;
    page_take = 0;
    beat_end = beat_next;
    page_beat_in_page = 0;
    page_pause = 0;
  endfunction

  // chunk stream

  function automatic logic [256:0] expected_beat(input int index);
    logic [256:0] beat;
    beat = expect_mem[index + 1][256:0];
    if (seq_offset != 0 && beat_kind[index] == KIND_VALIDITY)
      for (int j = 0; j < 8; j++)
        if (beat_first_row[index] + j < beat_rows[index])
          beat[32 * j + 18 +: 14] = beat[32 * j + 18 +: 14] + 14'(seq_offset);
    return beat;
  endfunction

  function automatic string describe_byte(input int index, input int position);
    int row;
    case (beat_kind[index])
      KIND_HEADER: begin
        if (position < 4) return "header marker";
        if (position < 8) return "header chunk number";
        if (position < 10) return "header row count";
        if (position == 10) return "header column count";
        if (position == 11) return "header variable-length mask";
        if (position == 12) return "header flags";
        return "header reserved bytes";
      end
      KIND_COLUMN: begin
        row = beat_first_row[index] + position / 8;
        return $sformatf("column %0d, row %0d", beat_column[index], row);
      end
      KIND_VARLEN: begin
        row = beat_first_row[index] + position / 16;
        return $sformatf("variable-length slot of row %0d, byte %0d", row, position % 16);
      end
      KIND_VALIDITY: begin
        row = beat_first_row[index] + position / 4;
        return $sformatf("validity word of row %0d", row);
      end
      default: return "unknown section";
    endcase
  endfunction

  function automatic void report_mismatch(input int index, input logic [256:0] expected, input logic [256:0] actual);
    int differing;
    int first;
    string message;
    differing = 0;
    first = -1;
    case_mismatches++;
    if (case_mismatches > MISMATCH_REPORTS) begin
      error_count++;
      if (error_count >= ERROR_LIMIT) finish_bench();
      return;
    end
    for (int position = 0; position < 32; position++)
      if (expected[8 * position +: 8] !== actual[8 * position +: 8]) begin
        differing++;
        if (first < 0) first = position;
      end
    message = $sformatf("%s: chunk beat %0d (chunk %0d beat %0d) differs", case_name, index, beat_chunk[index],
                        index - beat_header[index]);
    if (first >= 0)
      message = {message, $sformatf(" in %0d bytes, first byte %0d (%s): expected %02h, got %02h", differing, first,
                                    describe_byte(index, first), expected[8 * first +: 8], actual[8 * first +: 8])};
    if (expected[256] !== actual[256])
      message = {message, $sformatf(", chunk_tlast expected %b, got %b", expected[256], actual[256])};
    fail(message);
    if (case_mismatches <= 2) begin
      $display("  expected %h", expected[255:0]);
      $display("  received %h", actual[255:0]);
    end
  endfunction

  function automatic void take_beat(input logic [255:0] data, input logic last);
    logic [256:0] expected;
    last_progress = core_cycle;
    last_chunk_cycle = core_cycle;
    if (rx_index >= exp_count) begin
      rx_extra++;
      if (rx_extra <= 3)
        fail($sformatf("%s: extra chunk beat %0d after the %0d expected, chunk_tlast %b, data %h", case_name, rx_index,
                       exp_count, last, data));
      else error_count++;
      rx_index++;
      return;
    end
    expected = expected_beat(rx_index);
    if ({last, data} !== expected) report_mismatch(rx_index, expected, {last, data});
    if (expected[256] && beat_kind[rx_index] != KIND_UNKNOWN && expect_mem[beat_header[rx_index] + 1][96]) begin
      batch_ends_seen++;
      irq_expected = 1;
      irq_settle = 0;
    end
    rx_index++;
  endfunction

  task automatic receive_chunks();
    bit ready;
    forever begin
      @(negedge core_clk);
      if (chunk_holding && core_reset_edges == 0) begin
        if (chunk_tvalid !== 1'b1) fail("chunk_tvalid fell before its beat was taken");
        else if (chunk_tdata !== held_data || chunk_tlast !== held_last)
          fail("chunk_tdata or chunk_tlast changed while chunk_tready was low");
      end
      if (!core_live) ready = 0;
      else if (ready_force >= 0) ready = ready_force[0];
      else if (stall_left > 0) begin
        stall_left--;
        ready = 0;
      end
      else if (stall_permille > 0 && random_range(STREAM_CHUNK, 0, 999) < stall_permille) begin
        stall_left = random_range(STREAM_CHUNK, stall_min, stall_max);
        ready = 0;
      end
      else ready = chance(STREAM_CHUNK, ready_pct);
      chunk_tready = ready;
      if (core_live && ready && chunk_tvalid === 1'b1) take_beat(chunk_tdata, chunk_tlast);
      chunk_holding = core_live && !ready && chunk_tvalid === 1'b1;
      held_data = chunk_tdata;
      held_last = chunk_tlast;
    end
  endtask

  // gives up once no beat has arrived for 5000 cycles, so that a lost beat does not end the run
  task automatic wait_all_beats();
    longint since;
    since = core_cycle;
    while (rx_index < exp_count && !finished) begin
      @(negedge core_clk);
      if (last_chunk_cycle > since) since = last_chunk_cycle;
      if (core_cycle - since > 5000) begin
        fail($sformatf("%s: chunk beat %0d of %0d has not arrived after %0d cycles", case_name, rx_index, exp_count,
                       core_cycle - since));
        return;
      end
    end
  endtask

  // register port

  // one process owns the register port, so that its body is built once
  task automatic register_engine();
    int waited;
    int resets_at_start;
    logic [31:0] noise;
    forever begin
      wait (command_valid);
      result_data = '0;
      result_error = 1'b0;
      result_acked = 0;
      if (!command_immediate || request_at_edge !== 1'b0) @(negedge reg_clk);
      if (command_write && command_address == ADDR_CTRL && command_data[0]) expect_tready_low = 0;
      if (command_write && command_address == ADDR_IRQ_STATUS && command_data[0]) irq_unsure = 1;
      resets_at_start = reg_reset_count;
      reg_req = 1;
      reg_write = command_write;
      reg_addr = command_address;
      reg_wdata = command_write ? command_data : random_word(STREAM_REGISTER);
      waited = 0;
      while (!result_acked && waited < REG_TIMEOUT && reg_reset_count == resets_at_start) begin
        @(negedge reg_clk);
        waited++;
        if (reg_reset_count == resets_at_start && reg_ack === 1'b1) begin
          result_acked = 1;
          result_data = reg_rdata;
          result_error = reg_err;
        end
      end
      if (reg_reset_count == resets_at_start) begin
        if (!result_acked)
          fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of register %02h", REG_TIMEOUT,
                         command_write ? "write" : "read", command_address));
        else if (chance(STREAM_REGISTER, 50)) @(negedge reg_clk);
        reg_req = 0;
      end
      noise = random_word(STREAM_REGISTER);
      reg_write = noise[0];
      reg_addr = noise[15:8];
      reg_wdata = random_word(STREAM_REGISTER);
      if (result_acked) begin
        last_progress = core_cycle;
        if (command_write && command_address == ADDR_IRQ_STATUS && command_data[0] && result_error === 1'b0) begin
          irq_expected = 0;
          irq_settle = 0;
        end
        if (command_write && command_address == ADDR_CTRL && result_error === 1'b0) enabled = command_data[0];
        if (command_write && command_address == ADDR_IRQ_ENABLE && result_error === 1'b0)
          irq_enable_value = command_data[1:0];
        if (command_write && command_address == ADDR_CTRL && command_data[0] && result_error !== 1'b0 && !enabled)
          expect_tready_low = 1;
        if (command_check != 0 && result_error !== command_expect_error)
          fail($sformatf("%s: %s register %02h: reg_err %b, expected %b", case_name,
                         command_write ? "write to" : "read of", command_address, result_error, command_expect_error));
        if (command_check == 1 && result_data !== 32'h0)
          fail($sformatf("%s: write to register %02h: reg_rdata %08h, expected 0", case_name, command_address,
                         result_data));
        if (command_check == 2 && result_data !== command_data)
          fail($sformatf("%s: read of register %02h: %08h, expected %08h", case_name, command_address, result_data,
                         command_data));
      end
      irq_unsure = 0;
      command_valid = 0;
    end
  endtask

  // check 0 none, 1 a write, 2 a read against data, 3 a read without error
  task automatic register_command(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  input bit immediate, input int check, input bit expect_error);
    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1;
    command_write = write;
    command_address = address;
    command_data = data;
    command_immediate = immediate;
    command_check = check;
    command_expect_error = expect_error;
    command_valid = 1;
    wait (!command_valid);
    reg_busy = 0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, input bit immediate,
                            output logic [31:0] rdata, output logic error, output bit acked);
    register_command(write, address, data, immediate, 0, 0);
    rdata = result_data;
    error = result_error;
    acked = result_acked;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    register_command(1, address, data, 0, 1, expect_error);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input bit expect_error);
    register_command(0, address, expected, 0, 2, expect_error);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    register_command(0, address, 32'h0, 0, 3, 0);
    value = result_data;
  endtask

  task automatic disable_and_wait_idle();
    logic [31:0] status;
    int polls;
    write_register(ADDR_CTRL, 32'h0, 0);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < IDLE_POLLS && !finished) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.IDLE not set after %0d reads (STATUS %08h, chunk beat %0d of %0d)", case_name, polls,
                     status, rx_index, exp_count));
    else if (status !== 32'h1) fail($sformatf("%s: STATUS %08h at idle, expected 00000001", case_name, status));
    expect_tready_low = 1;
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // only while IRQ_STATUS cannot change, reg_irq lagging it by up to four reg_clk cycles
  task automatic check_irq_level(input logic expected);
    wait_reg_cycles(5);
    if (reg_irq !== expected)
      fail($sformatf("%s: reg_irq is %b with IRQ_STATUS & IRQ_ENABLE %s", case_name, reg_irq,
                     expected ? "set" : "clear"));
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // resets

  function automatic void forget_core_state();
    enabled = 0;
    expect_tready_low = 1;
    irq_watch = 0;
    irq_enable_value = 2'b00;
    irq_expected = 0;
  endfunction

  task automatic assert_core_reset(input bit partner_resets);
    @(negedge core_clk);
    #0.001;
    core_rst_n = 0;
    if (partner_resets) drop_page_stream();
    forget_core_state();
  endtask

  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(negedge core_clk);
    #0.001;
    core_rst_n = 1;
  endtask

  task automatic pulse_core_reset(input int cycles, input bit partner_resets);
    assert_core_reset(partner_resets);
    release_core_reset(cycles);
  endtask

  task automatic assert_reg_reset();
    @(negedge reg_clk);
    #0.002;
    reg_rst_n = 0;
    reg_reset_count++;
    reg_req = 0;
  endtask

  task automatic release_reg_reset(input int cycles);
    repeat (cycles) @(negedge reg_clk);
    #0.002;
    reg_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    assert_reg_reset();
    release_reg_reset(cycles);
  endtask

  // case files

  task automatic clear_expectation(input string name);
    case_name = name;
    exp_count = 0;
    rx_index = 0;
    rx_extra = 0;
    case_mismatches = 0;
    seq_offset = 0;
    expect_partial = 0;
  endtask

  task automatic analyse_expectation();
    int index;
    int chunk;
    int rows;
    int columns;
    int length;
    int column_beats;
    int varlen_beats;
    int validity_beats;
    logic [259:0] header;
    for (int i = 0; i < exp_count; i++) beat_kind[i] = KIND_UNKNOWN;
    index = 0;
    chunk = 0;
    while (index < exp_count) begin
      header = expect_mem[index + 1];
      rows = int'(header[79:64]);
      columns = int'(header[87:80]);
      column_beats = (rows + 3) / 4;
      varlen_beats = (rows + 1) / 2;
      validity_beats = (rows + 7) / 8;
      length = 1 + columns * column_beats + varlen_beats + validity_beats;
      if (header[31:0] !== CHUNK_MARKER || rows > 128 || columns > 8 || index + length > exp_count) begin
        fail($sformatf("%s: expect.hex has no complete chunk at beat %0d", case_name, index));
        return;
      end
      for (int k = 0; k < length; k++) begin
        beat_header[index + k] = index;
        beat_chunk[index + k] = chunk;
        beat_rows[index + k] = rows;
        if (k == 0) begin
          beat_kind[index + k] = KIND_HEADER;
          beat_column[index + k] = 0;
          beat_first_row[index + k] = 0;
        end
        else if (k <= columns * column_beats) begin
          beat_kind[index + k] = KIND_COLUMN;
          beat_column[index + k] = (k - 1) / column_beats;
          beat_first_row[index + k] = 4 * ((k - 1) % column_beats);
        end
        else if (k <= columns * column_beats + varlen_beats) begin
          beat_kind[index + k] = KIND_VARLEN;
          beat_column[index + k] = 0;
          beat_first_row[index + k] = 2 * (k - 1 - columns * column_beats);
        end
        else begin
          beat_kind[index + k] = KIND_VALIDITY;
          beat_column[index + k] = 0;
          beat_first_row[index + k] = 8 * (k - 1 - columns * column_beats - varlen_beats);
        end
        if (expect_mem[index + k + 1][256] !== (k == length - 1)) begin
          fail($sformatf("%s: expect.hex chunk %0d has chunk_tlast out of place at beat %0d", case_name, chunk,
                         index + k));
          return;
        end
      end
      index += length;
      chunk++;
    end
  endtask

  task automatic load_case(input string name);
    string stim_path;
    string expect_path;
    int words;
    clear_expectation(name);
    stim_path = {"tests/cases/", name, "/stim.hex"};
    expect_path = {"tests/cases/", name, "/expect.hex"};
    for (int i = 0; i < MADE_BASE; i++) stim_mem[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '1;
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);
    stim_pos = 0;
    words = 0;
    case_pages = 0;
    while (words < MADE_BASE && stim_mem[words][263:256] !== OP_END && stim_mem[words][263:256] !== 8'hFF) begin
      if (stim_mem[words][263:258] == 6'b000100 && stim_mem[words][256]) case_pages++;
      words++;
    end
    if (words >= MADE_BASE || stim_mem[words][263:256] !== OP_END) begin
      fail($sformatf("%s: cannot read %s, or it has no end operation", name, stim_path));
      stim_mem[0] = '0;
    end
    if (expect_mem[0][259:257] !== 3'b000) begin
      fail($sformatf("%s: cannot read %s", name, expect_path));
      return;
    end
    exp_count = int'(expect_mem[0][31:0]);
    if (exp_count > EXPECT_DEPTH - 2 || expect_mem[exp_count][259:257] !== 3'b000
        || expect_mem[exp_count + 1][259:257] !== 3'b111) begin
      fail($sformatf("%s: %s does not hold the %0d beats that its first word gives", name, expect_path, exp_count));
      exp_count = 0;
      return;
    end
    analyse_expectation();
    note($sformatf("case %s: %0d operations, %0d pages, %0d chunk beats expected", name, words, case_pages, exp_count));
  endtask

  task automatic begin_case(input string name);
    if (case_loaded_once) pulse_core_reset(8, 1);
    case_loaded_once = 1;
    load_case(name);
    page_starts = 0;
  endtask

  // runs the stimulus until its end, or until beat_limit more beats have been sent
  task automatic stimulus_engine();
    logic [263:0] word;
    int sent;
    int first;
    int count;
    int beat_limit;
    forever begin
      wait (ops_valid);
      beat_limit = ops_limit;
      sent = 0;
      while (!finished && ops_valid) begin
        word = stim_mem[stim_pos];
        if (word[263:258] == 6'b000100) begin
          if (beat_limit >= 0 && sent >= beat_limit) ops_valid = 0;
          else begin
            first = stim_pos;
            count = 0;
            while (stim_mem[stim_pos][263:258] == 6'b000100 && (beat_limit < 0 || sent + count < beat_limit)) begin
              stim_pos++;
              count++;
            end
            send_beats(first, count);
            sent += count;
          end
        end
        else if (word[263:256] == OP_WRITE) begin
          write_register(word[39:32], word[31:0], word[40]);
          stim_pos++;
        end
        else if (word[263:256] == OP_READ) begin
          check_register(word[39:32], word[31:0], word[40]);
          if (word[39:32] == ADDR_IRQ_STATUS && !word[40] && !enabled) check_irq_level(|(word[1:0] & irq_enable_value));
          stim_pos++;
        end
        else if (word[263:256] == OP_DISABLE) begin
          disable_and_wait_idle();
          stim_pos++;
        end
        else if (word[263:256] == OP_ENABLE) begin
          write_register(ADDR_CTRL, 32'h1, 0);
          stim_pos++;
        end
        else if (word[263:256] == OP_END) ops_valid = 0;
        else begin
          fail($sformatf("%s: unknown operation %02h at stim.hex word %0d", case_name, word[263:256], stim_pos));
          ops_valid = 0;
        end
      end
      ops_valid = 0;
    end
  endtask

  task automatic run_ops(input int beat_limit);
    ops_limit = beat_limit;
    ops_valid = 1;
    wait (!ops_valid);
  endtask

  // number of beats from stim_pos up to and including the next page_tlast
  function automatic int beats_to_page_end(input int first);
    int index;
    index = first;
    while (index < MADE_BASE && stim_mem[index][263:258] == 6'b000100 && !stim_mem[index][256]) index++;
    if (index < MADE_BASE && stim_mem[index][263:258] == 6'b000100) return index - first + 1;
    return index - first;
  endfunction

  function automatic int segment_length(input int first);
    int index;
    index = first;
    while (index < MADE_BASE && stim_mem[index][263:258] == 6'b000100) index++;
    return index - first;
  endfunction

  task automatic finish_case();
    wait_all_beats();
    wait_core_cycles(300);
    if (enabled) disable_and_wait_idle();
    wait_core_cycles(20);
    if (!expect_partial && rx_index < exp_count)
      fail($sformatf("%s: %0d of %0d chunk beats received", case_name, rx_index, exp_count));
    note($sformatf("case %s: %0d chunk beats received, %0d expected, %0d differ", case_name, rx_index, exp_count,
                   case_mismatches));
  endtask

  task automatic run_case(input string name);
    begin_case(name);
    run_ops(-1);
    finish_case();
  endtask

  // bench-made pages, stored above the case data

  task automatic make_page(input int base, input int beats, input logic [15:0] lower, input logic [15:0] upper,
                           input logic [15:0] special, input logic [15:0] page_size, input bit user);
    for (int i = 0; i < beats; i++) begin
      stim_mem[base + i] = '0;
      stim_mem[base + i][263:256] = (i == beats - 1) ? {6'b000100, user, 1'b1} : 8'h10;
    end
    stim_mem[base][111:96] = lower;
    stim_mem[base][127:112] = upper;
    stim_mem[base][143:128] = special;
    stim_mem[base][159:144] = page_size;
  endtask

  task automatic expect_header_only(input int chunk_number, input int columns, input logic [7:0] varlen_mask);
    logic [259:0] beat;
    beat = '0;
    beat[31:0] = CHUNK_MARKER;
    beat[63:32] = 32'(chunk_number);
    beat[87:80] = 8'(columns);
    beat[95:88] = varlen_mask;
    beat[96] = 1'b1;
    beat[256] = 1'b1;
    expect_mem[exp_count + 1] = beat;
    beat_kind[exp_count] = KIND_HEADER;
    beat_header[exp_count] = exp_count;
    beat_chunk[exp_count] = chunk_number;
    beat_first_row[exp_count] = 0;
    beat_rows[exp_count] = 0;
    beat_column[exp_count] = 0;
    exp_count++;
  endtask

  // pattern batch: ten int8 attributes with random bytes, eight of them
  // projected, and tuples with nulls, short tuples and natts above 64

  localparam int PATTERN_ATTRIBUTES = 10;

  function automatic int pattern_attribute(input int column);
    return column < 2 ? column : (column < 6 ? column + 1 : column + 2);
  endfunction

  // builds one page in page_bytes and its rows from row_base on; returns the row count
  function automatic int make_pattern_page(input int row_base, input int page_number);
    int pointers;
    int offset;
    int natts;
    int present;
    int length;
    int value_offset;
    int rows;
    bit has_null;
    bit overflow;
    logic [7:0] bitmap [2];
    logic [31:0] noise;
    logic [31:0] pointer;
    for (int i = 0; i < 8192; i += 4) begin
      noise = random_word(STREAM_MAIN);
      for (int j = 0; j < 4; j++) page_bytes[i + j] = noise[8 * j +: 8];
    end
    pointers = random_range(STREAM_MAIN, 40, 64);
    rows = 0;
    offset = 8192;
    for (int index = 0; index < pointers; index++) begin
      noise = random_word(STREAM_MAIN);
      if (noise[3:0] == 4'd0) begin
        pointer = random_word(STREAM_MAIN);
        pointer[16:15] = noise[5:4] == 2'd1 ? 2'd3 : noise[5:4];
      end
      else begin
        case (noise[7:6])
          2'd0, 2'd1: begin
            natts = PATTERN_ATTRIBUTES;
            has_null = 0;
          end
          2'd2: begin
            natts = random_range(STREAM_MAIN, 10, 120);
            has_null = 1;
          end
          default: begin
            natts = random_range(STREAM_MAIN, 1, 9);
            has_null = 0;
          end
        endcase
        bitmap[0] = has_null ? 8'(random_word(STREAM_MAIN)) : 8'hFF;
        bitmap[1] = has_null ? 8'(random_word(STREAM_MAIN)) : 8'hFF;
        present = 0;
        for (int a = 0; a < PATTERN_ATTRIBUTES; a++) if (a < natts && bitmap[a / 8][a % 8]) present++;
        length = (has_null ? 32 : 24) + 8 * present;
        offset = offset - length;
        page_bytes[offset + 18] = 8'(natts);
        page_bytes[offset + 19] = {noise[12:8], 3'(natts >> 8)};
        page_bytes[offset + 20] = {noise[19:13], has_null};
        page_bytes[offset + 22] = has_null ? 8'd32 : 8'd24;
        if (has_null) begin
          page_bytes[offset + 23] = bitmap[0];
          page_bytes[offset + 24] = bitmap[1];
        end
        pointer = 32'(offset) | (32'd1 << 15) | (32'(length) << 17);

        // expected row
        value_offset = offset + (has_null ? 32 : 24);
        overflow = natts <= 9;
        pattern_validity[row_base + rows] = {14'(page_number), 9'(index + 1), overflow, 8'h00};
        for (int c = 0; c < 8; c++) pattern_words[row_base + rows][c] = '0;
        for (int a = 0; a < PATTERN_ATTRIBUTES; a++) begin
          if (a < natts && bitmap[a / 8][a % 8]) begin
            for (int c = 0; c < 8; c++)
              if (pattern_attribute(c) == a) begin
                for (int k = 0; k < 8; k++) pattern_words[row_base + rows][c][8 * k +: 8] = page_bytes[value_offset + k];
                pattern_validity[row_base + rows][c] = 1'b1;
              end
            value_offset += 8;
          end
        end
        rows++;
      end
      for (int k = 0; k < 4; k++) page_bytes[24 + 4 * index + k] = pointer[8 * k +: 8];
    end
    page_bytes[12] = 8'(24 + 4 * pointers);
    page_bytes[13] = 8'((24 + 4 * pointers) >> 8);
    page_bytes[14] = 8'(offset);
    page_bytes[15] = 8'(offset >> 8);
    page_bytes[16] = 8'h00;
    page_bytes[17] = 8'h20;
    page_bytes[18] = 8'h04;
    page_bytes[19] = 8'h20;
    return rows;
  endfunction

  function automatic void store_page(input int base, input bit user);
    for (int beat = 0; beat < 256; beat++) begin
      stim_mem[base + beat] = '0;
      for (int k = 0; k < 32; k++) stim_mem[base + beat][8 * k +: 8] = page_bytes[32 * beat + k];
      stim_mem[base + beat][263:256] = beat == 255 ? {6'b000100, user, 1'b1} : 8'h10;
    end
  endfunction

  function automatic void expect_pattern_chunk(input int chunk_number, input int first_row, input int rows,
                                               input bit batch_end);
    logic [259:0] beat;
    int header;
    header = exp_count;
    beat = '0;
    beat[31:0] = CHUNK_MARKER;
    beat[63:32] = 32'(chunk_number);
    beat[79:64] = 16'(rows);
    beat[87:80] = 8'd8;
    beat[96] = batch_end;
    expect_mem[exp_count + 1] = beat;
    exp_count++;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < (rows + 3) / 4; k++) begin
        beat = '0;
        for (int j = 0; j < 4; j++)
          if (4 * k + j < rows) beat[64 * j +: 64] = pattern_words[first_row + 4 * k + j][c];
        expect_mem[exp_count + 1] = beat;
        exp_count++;
      end
    for (int k = 0; k < (rows + 1) / 2; k++) begin
      expect_mem[exp_count + 1] = '0;
      exp_count++;
    end
    for (int k = 0; k < (rows + 7) / 8; k++) begin
      beat = '0;
      for (int j = 0; j < 8; j++)
        if (8 * k + j < rows) beat[32 * j +: 32] = pattern_validity[first_row + 8 * k + j];
      expect_mem[exp_count + 1] = beat;
      exp_count++;
    end
    expect_mem[exp_count][256] = 1'b1;
    for (int i = header; i < exp_count; i++) beat_kind[i] = KIND_UNKNOWN;
  endfunction

  task automatic run_pattern_batch(input int pages);
    int rows;
    int total;
    int chunks;
    int overflows;
    int first;
    if (case_loaded_once) pulse_core_reset(8, 1);
    case_loaded_once = 1;
    clear_expectation("pattern");
    total = 0;
    for (int page = 0; page < pages; page++) begin
      rows = make_pattern_page(total, page);
      store_page(MADE_BASE + 256 * page, page == pages - 1);
      total += rows;
    end
    chunks = 0;
    for (first = 0; first + 128 <= total; first += 128) begin
      expect_pattern_chunk(chunks, first, 128, 0);
      chunks++;
    end
    expect_pattern_chunk(chunks, first, total - first, 1);
    chunks++;
    analyse_expectation();
    overflows = 0;
    for (int row = 0; row < total; row++) overflows += int'(pattern_validity[row][8]);
    note($sformatf("case pattern: %0d pages, %0d rows, %0d chunk beats expected", pages, total, exp_count));

    write_register(ADDR_NATTS, 32'(PATTERN_ATTRIBUTES), 0);
    for (int a = 0; a < PATTERN_ATTRIBUTES; a++) write_register(ADDR_SCHEMA + 8'(a), a == 9 ? 32'h2F : 32'h0F, 0);
    write_register(ADDR_PROJ_COUNT, 32'd8, 0);
    for (int c = 0; c < 8; c++) write_register(ADDR_PROJ_ATTR + 8'(c), 32'(pattern_attribute(c)), 0);
    write_register(ADDR_CTRL, 32'h1, 0);
    send_beats(MADE_BASE, 256 * pages);
    finish_case();
    check_register(ADDR_PAGES, 32'(pages), 0);
    check_register(ADDR_PAGES_REJECTED, 32'd0, 0);
    check_register(ADDR_POINTERS_BAD, 32'd0, 0);
    check_register(ADDR_TUPLES_BAD, 32'd0, 0);
    check_register(ADDR_ROWS_OVERFLOW, 32'(overflows), 0);
    check_register(ADDR_CHUNKS, 32'(chunks), 0);
    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
  endtask

  // background register traffic, for resets in mid-transfer

  task automatic background_registers();
    logic [31:0] rdata;
    logic error;
    bit acked;
    int choice;
    background_done = 0;
    while (!background_stop && !finished) begin
      wait_reg_cycles(random_range(STREAM_REGISTER, 1, 6));
      if (reg_rst_n !== 1'b1 || background_stop) continue;
      choice = random_range(STREAM_REGISTER, 0, 2);
      if (choice == 2 && background_mode == 1) begin
        reg_access(1, ADDR_IRQ_ENABLE, 32'h1, 0, rdata, error, acked);
        if (acked && error !== 1'b0) fail("background write of IRQ_ENABLE: reg_err");
      end
      else if (choice == 1 && background_mode == 1) begin
        reg_access(0, ADDR_IRQ_ENABLE, 32'h0, 0, rdata, error, acked);
        if (acked && (error !== 1'b0 || rdata !== 32'h1))
          fail($sformatf("background read of IRQ_ENABLE: %08h, reg_err %b, expected 00000001", rdata, error));
      end
      else begin
        reg_access(0, ADDR_ID, 32'h0, 0, rdata, error, acked);
        if (acked && (error !== 1'b0 || rdata !== ID_VALUE))
          fail($sformatf("background read of ID: %08h, reg_err %b", rdata, error));
      end
    end
    background_done = 1;
  endtask

  task automatic stop_background();
    background_stop = 1;
    while (!background_done) @(negedge reg_clk);
  endtask

  task automatic check_id_now();
    logic [31:0] rdata;
    logic error;
    bit acked;
    reg_access(0, ADDR_ID, 32'h0, 1, rdata, error, acked);
    if (acked && (error !== 1'b0 || rdata !== ID_VALUE))
      fail($sformatf("read of ID after a reset: %08h, reg_err %b", rdata, error));
  endtask

  // tests

  task automatic sample_perf_counters(input int first_page, input int last_page);
    logic [7:0] addresses [4];
    addresses[0] = ADDR_PERF_BANK0_BUSY;
    addresses[1] = ADDR_PERF_BANK1_BUSY;
    addresses[2] = ADDR_PERF_LANE_STALL;
    addresses[3] = ADDR_PERF_DRAIN_STALL;
    while (page_starts <= first_page && !finished) @(negedge core_clk);
    for (int i = 0; i < 4; i++) read_register(addresses[i], perf_start[i]);
    while (page_starts <= last_page && !finished) @(negedge core_clk);
    for (int i = 0; i < 4; i++) read_register(addresses[i], perf_end[i]);
    perf_sampled = 1;
  endtask

  task automatic test_workload();
    logic [31:0] value;
    int first_page;
    int last_page;
    longint span;
    longint intervals;
    int page_cycles;
    string names [4];
    names[0] = "bank0_busy";
    names[1] = "bank1_busy";
    names[2] = "lane_stall";
    names[3] = "drain_stall";
    perf_sampled = 0;
    begin_case("workload");
    first_page = 4;
    last_page = case_pages - 1;
    fork
      sample_perf_counters(first_page, last_page);
    join_none
    run_ops(-1);
    finish_case();
    if (last_page - first_page < 8 || page_starts <= last_page) begin
      fail($sformatf("workload: %0d pages accepted, too few to measure the page time", page_starts));
      return;
    end
    span = page_start_cycle[last_page] - page_start_cycle[first_page];
    intervals = last_page - first_page;
    page_cycles = int'((span + intervals - 1) / intervals);
    $display("FIGURE page_cycles %0d", page_cycles);
    read_register(ADDR_PERF_FETCH_MAX, value);
    $display("FIGURE fetch_cycles %0d", value);
    read_register(ADDR_PERF_PAGE_CYCLES, value);
    note($sformatf("PERF_PAGE_CYCLES %0d, port page time over pages %0d to %0d: %0d cycles", value, first_page,
                   last_page, page_cycles));
    if (value < 32'(page_cycles / 2) || value > 32'(page_cycles * 2))
      fail($sformatf("PERF_PAGE_CYCLES %0d is far from the page time of %0d cycles at the ports", value, page_cycles));
    while (!perf_sampled && !finished) @(negedge reg_clk);
    for (int i = 0; i < 4; i++)
      note($sformatf("%s: %0d cycles over %0d pages, %0.1f a page", names[i], perf_end[i] - perf_start[i],
                     last_page - first_page, real'(perf_end[i] - perf_start[i]) / real'(last_page - first_page)));
  endtask

  // performance counters follow the traffic, whatever their figures
  task automatic test_stall();
    logic [31:0] value;
    run_case("workload");
    for (int bank = 0; bank < 2; bank++) begin
      read_register(ADDR_PERF_BANK0_BUSY + 8'(bank), value);
      if (value < 32'(128 * case_pages) || value > 32'(core_cycle))
        fail($sformatf("PERF_BANK%0d_BUSY %0d after %0d pages of 128 line writes a bank", bank, value, case_pages));
    end
    read_register(ADDR_PERF_FETCH_MAX, value);
    if (value !== 32'd3) fail($sformatf("PERF_FETCH_MAX %0d, a line fetch takes exactly three cycles", value));
    read_register(ADDR_PERF_PAGE_CYCLES, value);
    if (value < 1 || value > 32'(core_cycle)) fail($sformatf("PERF_PAGE_CYCLES %0d after %0d pages", value, case_pages));
  endtask

  // after a core reset that the page source did not share: the rest of the
  // cut page is rejected by framing, then the named case runs from its start
  task automatic run_after_remnant(input string name);
    load_case(name);
    seq_offset = 1;
    run_ops(0);
    wait_beats();
    disable_and_wait_idle();
    check_register(ADDR_PAGES, 32'd0, 0);
    check_register(ADDR_PAGES_REJECTED, 32'd1, 0);
    check_register(ADDR_CHUNKS, 32'd0, 0);
    check_register(ADDR_IRQ_STATUS, 32'h2, 0);
    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
    write_register(ADDR_PERF_CLEAR, 32'h0, 0);
    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
    check_register(ADDR_PAGES_REJECTED, 32'd0, 0);
    write_register(ADDR_CTRL, 32'h1, 0);
    run_ops(-1);
    finish_case();
  endtask

  // moves the unsent rest of the current page above the case data, so that
  // the next case can be loaded while the driver keeps offering it
  task automatic keep_remnant();
    int count;
    @(posedge core_clk);
    count = beats_to_page_end(beat_next);
    for (int i = 0; i < count; i++) stim_mem[MADE_BASE + i] = stim_mem[beat_next + i];
    stim_mem[MADE_BASE + count - 1][257] = 1'b0;
    beat_next = MADE_BASE;
    beat_end = MADE_BASE + count;
    note($sformatf("core reset in mid-page: %0d beats of the page are left", count));
  endtask

  task automatic read_id_across_reset();
    logic [31:0] rdata;
    logic error;
    bit acked;
    while (core_reset_reg_edges < 1 && !finished) @(negedge reg_clk);
    reg_access(0, ADDR_ID, 32'h0, 1, rdata, error, acked);
    if (acked && (error !== 1'b0 || rdata !== ID_VALUE))
      fail($sformatf("read of ID across a core reset: %08h, reg_err %b", rdata, error));
    side_done = 1;
  endtask

  function automatic int first_beat_op();
    int index;
    index = 0;
    while (index < MADE_BASE && stim_mem[index][263:258] != 6'b000100 && stim_mem[index][263:256] != OP_END) index++;
    return index;
  endfunction

  task automatic test_core_reset();
    int target;
    int first;
    int count;

    // mid-page, with the page source not sharing the reset
    begin_case("workload");
    expect_partial = 1;
    run_ops(2 * 256);
    first = stim_pos;
    start_beats(first, beats_to_page_end(first));
    target = first + random_range(STREAM_MAIN, 20, 200);
    while (beat_next < target && !finished) @(negedge core_clk);
    assert_core_reset(0);
    wait_core_cycles(5);
    keep_remnant();
    release_core_reset(7);
    check_id_now();
    run_after_remnant("basic");

    // mid-chunk, with a register request waiting through the reset
    begin_case("workload");
    expect_partial = 1;
    run_ops(4 * 256);
    target = random_range(STREAM_MAIN, 40, 300);
    while ((rx_index < target || beat_kind[rx_index] == KIND_HEADER) && !finished) @(negedge core_clk);
    note($sformatf("core reset in mid-chunk, after chunk beat %0d, chunk_tvalid %b", rx_index, chunk_tvalid));
    assert_core_reset(1);
    side_done = 0;
    fork
      read_id_across_reset();
    join_none
    wait_core_cycles(5);
    load_case("basic");
    first = first_beat_op();
    count = segment_length(first);
    start_beats(first, count);
    wait_core_cycles(40);
    if (side_done) fail("a register request was acknowledged during the core reset");
    release_core_reset(1);
    while (!side_done && !finished) @(negedge reg_clk);
    check_register(ADDR_CTRL, 32'h0, 0);
    run_ops(0);
    wait_beats();
    stim_pos = first + count;
    run_ops(-1);
    finish_case();

    // reset with the chunk stream stalled and every queue full
    begin_case("workload");
    expect_partial = 1;
    ready_force = 0;
    run_ops(0);
    first = stim_pos;
    start_beats(first, segment_length(first));
    count = 0;
    while (count < 400 && beat_next < beat_end && !finished) begin
      @(negedge core_clk);
      if (page_tvalid && page_tready === 1'b0) count++;
      else count = 0;
    end
    note($sformatf("page stream held for %0d cycles after %0d beats, %0d chunk beats received", count,
                   beat_next - first, rx_index));
    if (page_beat_in_page != 0) begin
      assert_core_reset(0);
      ready_force = -1;
      wait_core_cycles(5);
      keep_remnant();
      release_core_reset(7);
      run_after_remnant("basic");
    end
    else begin
      assert_core_reset(1);
      ready_force = -1;
      release_core_reset(10);
      load_case("basic");
      run_ops(-1);
      finish_case();
    end
  endtask

  task automatic test_reg_reset();
    begin_case("workload");
    run_ops(0);
    write_register(ADDR_IRQ_ENABLE, 32'h1, 0);
    irq_watch = 1;
    irq_expected = 0;
    irq_settle = 0;
    background_mode = 1;
    background_stop = 0;
    fork
      background_registers();
      begin
        // mid-transfer
        while (page_starts < 3 && !finished) @(negedge core_clk);
        while (reg_req !== 1'b1 && !finished) @(negedge reg_clk);
        wait_reg_cycles(random_range(STREAM_MAIN, 1, 4));
        note($sformatf("register reset in mid-transfer, page %0d", page_starts));
        pulse_reg_reset(5);
        check_id_now();
        check_register(ADDR_CTRL, 32'h1, 0);

        // between transfers
        while (page_starts < 8 && !finished) @(negedge core_clk);
        while (reg_req !== 1'b0 && !finished) @(negedge reg_clk);
        note($sformatf("register reset between transfers, page %0d", page_starts));
        pulse_reg_reset(4);
        check_id_now();

        // late in a transfer
        while (page_starts < 12 && !finished) @(negedge core_clk);
        while (reg_req !== 1'b1 && !finished) @(negedge reg_clk);
        wait_reg_cycles(random_range(STREAM_MAIN, 5, 8));
        note($sformatf("register reset late in a transfer, page %0d", page_starts));
        pulse_reg_reset(6);
        check_id_now();
      end
    join_none
    run_ops(-1);
    wait_all_beats();
    stop_background();
    wait_reg_cycles(8);
    if (batch_ends_seen == 0) fail("workload: no chunk with the end-of-batch flag");
    if (reg_irq !== 1'b1) fail("reg_irq is not high after the end of the batch");

    // reset with the interrupt pending
    pulse_reg_reset(4);
    wait_reg_cycles(8);
    if (reg_irq !== 1'b1) fail("reg_irq did not return after the register reset");
    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
    write_register(ADDR_IRQ_STATUS, 32'h1, 0);
    wait_reg_cycles(6);
    if (reg_irq !== 1'b0) fail("reg_irq did not fall after BATCH_END was cleared");
    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
    finish_case();
  endtask

  // kind 0 core reset, 1 register reset, 2 both
  task automatic minimum_resets(input int kind);
    if (kind == 0) begin
      pulse_core_reset(4, 1);
      check_id_now();
    end
    else if (kind == 1) begin
      pulse_reg_reset(4);
      check_id_now();
    end
    else
      fork
        pulse_reg_reset(4);
        begin
          wait_core_cycles(random_range(STREAM_MAIN, 0, 30));
          pulse_core_reset(4, 1);
        end
      join
    if (kind == 2) check_id_now();
  endtask

  task automatic restart_workload();
    stim_pos = 0;
    rx_index = 0;
    rx_extra = 0;
    page_starts = 0;
    run_ops(0);
    start_beats(stim_pos, segment_length(stim_pos));
  endtask

  task automatic cut_transfer(input int kind, input int delay);
    logic [31:0] rdata;
    logic error;
    bit acked;
    bit write;
    write = kind != 0 && delay % 2 == 1;
    reg_access(write, write ? ADDR_IRQ_ENABLE : ADDR_ID, 32'h2, 0, rdata, error, acked);
    if (acked && !write && (error !== 1'b0 || rdata !== ID_VALUE))
      fail($sformatf("read of ID cut by a reset in cycle %0d: %08h, reg_err %b", delay, rdata, error));
    if (acked && write && (error !== 1'b0 || rdata !== 32'h0))
      fail($sformatf("write cut by a reset in cycle %0d: reg_rdata %08h, reg_err %b", delay, rdata, error));
    if (!acked && kind == 0) fail($sformatf("read of ID lost to a core reset in cycle %0d", delay));
    side_done = 1;
  endtask

  task automatic test_reset_length();
    int kind;
    int delay;
    check_id_now();
    begin_case("workload");
    expect_partial = 1;

    // minimum resets in random traffic
    background_mode = 0;
    for (int iteration = 0; iteration < 6 && !finished; iteration++) begin
      kind = iteration % 3;
      if (!enabled) restart_workload();
      background_stop = 0;
      fork
        background_registers();
      join_none
      wait_core_cycles(random_range(STREAM_MAIN, 200, 900));
      minimum_resets(kind);
      stop_background();
    end

    // a transfer cut in each of its reg_clk cycles
    pulse_core_reset(4, 1);
    for (int cut = 0; cut < 36 && !finished; cut++) begin
      kind = cut / 12;
      delay = cut % 12;
      side_done = 0;
      fork
        cut_transfer(kind, delay);
      join_none
      while (reg_req !== 1'b1 && !finished) @(negedge reg_clk);
      wait_reg_cycles(delay);
      if (kind == 0) begin
        wait_core_cycles(random_range(STREAM_MAIN, 0, 8));
        pulse_core_reset(4, 1);
      end
      else if (kind == 1) pulse_reg_reset(4);
      else if (delay % 2 == 0)
        fork
          pulse_reg_reset(4);
          begin
            wait_core_cycles(random_range(STREAM_MAIN, 0, 8));
            pulse_core_reset(4, 1);
          end
        join
      else
        fork
          pulse_core_reset(4, 1);
          begin
            wait_core_cycles(random_range(STREAM_MAIN, 1, 8));
            pulse_reg_reset(4);
          end
        join
      while (!side_done && !finished) @(negedge reg_clk);
      check_id_now();
    end

    // a clean case after all of it
    pulse_core_reset(4, 1);
    load_case("basic");
    run_ops(-1);
    finish_case();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] unmapped [$];
    logic [7:0] read_only [$];
    int base;
    int chunk_number;
    clear_expectation("registers");
    case_loaded_once = 1;

    // reset values
    check_register(ADDR_ID, ID_VALUE, 0);
    check_register(ADDR_CTRL, 32'h0, 0);
    check_register(ADDR_STATUS, 32'h1, 0);
    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
    check_register(ADDR_IRQ_ENABLE, 32'h0, 0);
    check_register(ADDR_NATTS, 32'h0, 0);
    check_register(ADDR_PROJ_COUNT, 32'h0, 0);
    for (int c = 0; c < 8; c++) check_register(ADDR_PROJ_ATTR + 8'(c), 32'h0, 0);
    for (int a = 'h10; a <= 'h1D; a++) if (a != 'h16 && a != 'h17) check_register(8'(a), 32'h0, 0);
    for (int a = 0; a < 64; a++) check_register(ADDR_SCHEMA + 8'(a), 32'h0, 0);

    // unmapped addresses
    unmapped = '{8'h07, 8'h16, 8'h17, 8'h1F, 8'h80, 8'h81, 8'h85, 8'h88, 8'h90, 8'h9E, 8'hA0, 8'hBF, 8'hC0, 8'hC5,
                 8'hFE, 8'hFF};
    for (int a = 'h20; a < 'h40; a++) unmapped.push_back(8'(a));
    for (int i = 0; i < 8; i++) unmapped.push_back(8'(random_range(STREAM_MAIN, 'h80, 'hFF)));
    foreach (unmapped[i]) check_register(unmapped[i], 32'h0, 1);
    foreach (unmapped[i]) if (i % 4 == 0) write_register(unmapped[i], 32'hFFFF_FFFF, 1);
    write_register(8'h85, 32'hFFFF_FFFF, 1);
    write_register(8'hC0, 32'hFFFF_FFFF, 1);
    check_register(ADDR_NATTS, 32'h0, 0);
    check_register(ADDR_SCHEMA, 32'h0, 0);

    // read-write registers and their unused bits
    write_register(ADDR_NATTS, 32'hFFFF_FFC5, 0);
    check_register(ADDR_NATTS, 32'h45, 0);
    write_register(ADDR_PROJ_COUNT, 32'hFFFF_FFF9, 0);
    check_register(ADDR_PROJ_COUNT, 32'h9, 0);
    for (int c = 0; c < 8; c++) write_register(ADDR_PROJ_ATTR + 8'(c), 32'hFFFF_FFC0 | 32'((c * 9 + 5) % 64), 0);
    for (int c = 0; c < 8; c++) check_register(ADDR_PROJ_ATTR + 8'(c), 32'((c * 9 + 5) % 64), 0);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC, 0);
    check_register(ADDR_IRQ_ENABLE, 32'h0, 0);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 0);
    check_register(ADDR_IRQ_ENABLE, 32'h3, 0);
    write_register(ADDR_IRQ_ENABLE, 32'h0, 0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE, 0);
    check_register(ADDR_CTRL, 32'h0, 0);
    for (int a = 0; a < 64; a++) write_register(ADDR_SCHEMA + 8'(a), 32'hFFFF_FFC0 | 32'((a * 37 + 11) % 64), 0);
    for (int a = 0; a < 64; a++) check_register(ADDR_SCHEMA + 8'(a), 32'((a * 37 + 11) % 64), 0);
    write_register(ADDR_IRQ_STATUS, 32'h3, 0);
    check_register(ADDR_IRQ_STATUS, 32'h0, 0);

    // read-only and write-only registers
    read_only = '{ADDR_ID, ADDR_STATUS};
    for (int a = 'h10; a <= 'h1D; a++) if (a != 'h16 && a != 'h17) read_only.push_back(8'(a));
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF, 1);
    check_register(ADDR_ID, ID_VALUE, 0);
    check_register(ADDR_STATUS, 32'h1, 0);
    for (int a = 'h10; a <= 'h15; a++) check_register(8'(a), 32'h0, 0);
    read_register(ADDR_PERF_CLEAR, value);
    if (value !== 32'h0) fail($sformatf("read of PERF_CLEAR: %08h", value));
    write_register(ADDR_PERF_CLEAR, 32'hFFFF_FFFF, 0);

    // invalid configurations refuse the enable
    write_register(ADDR_NATTS, 32'd12, 0);
    write_register(ADDR_PROJ_COUNT, 32'd0, 0);
    write_register(ADDR_CTRL, 32'h1, 1);
    write_register(ADDR_PROJ_COUNT, 32'd9, 0);
    write_register(ADDR_CTRL, 32'h1, 1);
    write_register(ADDR_PROJ_COUNT, 32'd3, 0);
    write_register(ADDR_PROJ_ATTR + 8'd0, 32'd0, 0);
    write_register(ADDR_PROJ_ATTR + 8'd1, 32'd3, 0);
    write_register(ADDR_PROJ_ATTR + 8'd2, 32'd3, 0);
    write_register(ADDR_CTRL, 32'h1, 1);
    write_register(ADDR_PROJ_ATTR + 8'd2, 32'd12, 0);
    write_register(ADDR_CTRL, 32'h1, 1);
    write_register(ADDR_PROJ_ATTR + 8'd1, 32'd4, 0);
    write_register(ADDR_PROJ_ATTR + 8'd2, 32'd2, 0);
    write_register(ADDR_CTRL, 32'h1, 1);
    write_register(ADDR_PROJ_ATTR + 8'd2, 32'd11, 0);
    write_register(ADDR_NATTS, 32'd0, 0);
    write_register(ADDR_CTRL, 32'h1, 1);
    write_register(ADDR_NATTS, 32'd65, 0);
    write_register(ADDR_CTRL, 32'h1, 1);
    check_register(ADDR_CTRL, 32'h0, 0);
    check_register(ADDR_STATUS, 32'h1, 0);

    // the largest valid configuration
    write_register(ADDR_NATTS, 32'd64, 0);
    write_register(ADDR_PROJ_COUNT, 32'd8, 0);
    for (int c = 0; c < 8; c++) write_register(ADDR_PROJ_ATTR + 8'(c), 32'(56 + c), 0);
    write_register(ADDR_CTRL, 32'h1, 0);
    check_register(ADDR_CTRL, 32'h1, 0);
    check_register(ADDR_STATUS, 32'h0, 0);
    disable_and_wait_idle();

    // the configuration for the pages below
    write_register(ADDR_NATTS, 32'd4, 0);
    write_register(ADDR_SCHEMA + 8'd0, 32'h0A, 0);
    write_register(ADDR_SCHEMA + 8'd1, 32'h12, 0);
    write_register(ADDR_SCHEMA + 8'd2, 32'h0F, 0);
    write_register(ADDR_SCHEMA + 8'd3, 32'h05, 0);
    write_register(ADDR_PROJ_COUNT, 32'd3, 0);
    write_register(ADDR_PROJ_ATTR + 8'd0, 32'd0, 0);
    write_register(ADDR_PROJ_ATTR + 8'd1, 32'd1, 0);
    write_register(ADDR_PROJ_ATTR + 8'd2, 32'd3, 0);
    write_register(ADDR_CTRL, 32'h1, 0);

    // configuration is locked while enabled
    write_register(ADDR_NATTS, 32'd5, 1);
    write_register(ADDR_PROJ_COUNT, 32'd2, 1);
    write_register(ADDR_PROJ_ATTR + 8'd1, 32'd2, 1);
    write_register(ADDR_SCHEMA + 8'd0, 32'h01, 1);
    write_register(ADDR_SCHEMA + 8'd63, 32'h01, 1);
    write_register(ADDR_CTRL, 32'h1, 0);
    write_register(ADDR_IRQ_ENABLE, 32'h0, 0);
    check_register(ADDR_NATTS, 32'd4, 0);
    check_register(ADDR_PROJ_COUNT, 32'd3, 0);
    check_register(ADDR_PROJ_ATTR + 8'd1, 32'd1, 0);
    check_register(ADDR_SCHEMA + 8'd0, 32'h0A, 0);
    check_register(ADDR_SCHEMA + 8'd63, 32'((63 * 37 + 11) % 64), 0);

    // empty, rejected and short pages
    base = MADE_BASE;
    make_page(base, 256, 16'd24, 16'd8192, 16'd8192, 16'h2004, 0);
    make_page(base + 256, 256, 16'd0, 16'd0, 16'd0, 16'h0000, 1);
    make_page(base + 512, 10, 16'd24, 16'd8192, 16'd8192, 16'h2004, 0);
    make_page(base + 768, 256, 16'd24, 16'd8192, 16'd8192, 16'h2004, 1);
    expect_header_only(0, 3, 8'h02);
    expect_header_only(1, 3, 8'h02);
    send_beats(base, 100);
    check_register(ADDR_STATUS, 32'h2, 0);
    send_beats(base + 100, 156);
    send_beats(base + 256, 256);
    send_beats(base + 512, 10);
    send_beats(base + 768, 256);
    disable_and_wait_idle();
    check_register(ADDR_PAGES, 32'd2, 0);
    check_register(ADDR_PAGES_REJECTED, 32'd2, 0);
    check_register(ADDR_POINTERS_BAD, 32'd0, 0);
    check_register(ADDR_TUPLES_BAD, 32'd0, 0);
    check_register(ADDR_ROWS_OVERFLOW, 32'd0, 0);
    check_register(ADDR_CHUNKS, 32'd2, 0);
    check_register(ADDR_IRQ_STATUS, 32'h3, 0);

    // interrupt enables, and clearing one bit at a time
    check_irq_level(1'b0);
    write_register(ADDR_IRQ_ENABLE, 32'h1, 0);
    check_irq_level(1'b1);
    write_register(ADDR_IRQ_ENABLE, 32'h2, 0);
    check_irq_level(1'b1);
    write_register(ADDR_IRQ_STATUS, 32'h2, 0);
    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
    check_irq_level(1'b0);
    write_register(ADDR_IRQ_ENABLE, 32'h3, 0);
    check_irq_level(1'b1);
    write_register(ADDR_IRQ_STATUS, 32'h0, 0);
    check_register(ADDR_IRQ_STATUS, 32'h1, 0);
    write_register(ADDR_IRQ_STATUS, 32'h1, 0);
    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
    check_irq_level(1'b0);

    // counters clear, the chunk number does not
    read_register(ADDR_PERF_BANK0_BUSY, value);
    if (value < 128) fail($sformatf("PERF_BANK0_BUSY %0d after two accepted pages", value));
    read_register(ADDR_PERF_BANK1_BUSY, value);
    if (value < 128) fail($sformatf("PERF_BANK1_BUSY %0d after two accepted pages", value));
    write_register(ADDR_PERF_CLEAR, 32'h1, 0);
    for (int a = 'h10; a <= 'h1D; a++) if (a != 'h16 && a != 'h17) check_register(8'(a), 32'h0, 0);

    // configuration stays locked until the last chunk beat has left
    chunk_number = 2;
    expect_header_only(chunk_number, 3, 8'h02);
    write_register(ADDR_CTRL, 32'h1, 0);
    ready_force = 0;
    send_beats(base + 768, 256);
    while (chunk_tvalid !== 1'b1 && !finished) @(negedge core_clk);
    write_register(ADDR_CTRL, 32'h0, 0);
    check_register(ADDR_STATUS, 32'h2, 0);
    write_register(ADDR_SCHEMA + 8'd0, 32'h01, 1);
    write_register(ADDR_NATTS, 32'd5, 1);
    ready_force = -1;
    disable_and_wait_idle();
    write_register(ADDR_SCHEMA + 8'd0, 32'h0B, 0);
    check_register(ADDR_SCHEMA + 8'd0, 32'h0B, 0);
    check_register(ADDR_PAGES, 32'd1, 0);
    check_register(ADDR_CHUNKS, 32'd1, 0);
    wait_all_beats();

    // core reset returns the configuration to its reset values
    write_register(ADDR_IRQ_ENABLE, 32'h3, 0);
    pulse_core_reset(8, 1);
    check_register(ADDR_CTRL, 32'h0, 0);
    check_register(ADDR_STATUS, 32'h1, 0);
    check_register(ADDR_IRQ_ENABLE, 32'h0, 0);
    check_register(ADDR_IRQ_STATUS, 32'h0, 0);
    check_register(ADDR_NATTS, 32'h0, 0);
    check_register(ADDR_PROJ_COUNT, 32'h0, 0);
    for (int c = 0; c < 3; c++) check_register(ADDR_PROJ_ATTR + 8'(c), 32'h0, 0);
    for (int a = 0; a < 4; a++) check_register(ADDR_SCHEMA + 8'(a), 32'h0, 0);
    check_register(ADDR_SCHEMA + 8'd63, 32'h0, 0);
    check_register(ADDR_PAGES, 32'h0, 0);
    check_register(ADDR_CHUNKS, 32'h0, 0);
    finish_case();
  endtask

  // run settings

  task automatic configure_run();
    page_gap_pct = 0;
    page_pause_permille = 0;
    tuser_noise = 0;
    ready_pct = 100;
    ready_force = -1;
    stall_permille = 0;
    stall_min = 100;
    stall_max = 800;
    reg_period_ns = 10.0;
    time_limit_ns = 150000.0;
    case (test_name)
      "workload": ;
      "formats": begin
        page_gap_pct = 30;
        tuser_noise = 1;
        ready_pct = 70;
        reg_period_ns = 10.064;
      end
      "errors": begin
        page_gap_pct = 10;
        tuser_noise = 1;
        ready_pct = 80;
        reg_period_ns = 9.936;
      end
      "batches": begin
        page_gap_pct = 5;
        page_pause_permille = 2;
        ready_pct = 85;
      end
      "lanes": begin
        page_gap_pct = 40;
        page_pause_permille = 3;
        tuser_noise = 1;
        ready_pct = 40;
        stall_permille = 1;
        stall_min = 50;
        stall_max = 300;
        reg_period_ns = 10.064;
      end
      "stall": begin
        page_gap_pct = 20;
        page_pause_permille = 2;
        tuser_noise = 1;
        ready_pct = 90;
        stall_permille = 4;
        stall_min = 100;
        stall_max = 800;
      end
      "core_reset": begin
        ready_pct = 80;
      end
      "reg_reset": begin
        page_gap_pct = 10;
        ready_pct = 80;
        reg_period_ns = 10.064;
      end
      "reset_length": begin
        page_gap_pct = 10;
        ready_pct = 70;
        reg_period_ns = 9.936;
      end
      "registers": ;
      default: ;
    endcase
  endtask

  task automatic initial_reset();
    if (test_name == "reset_length") begin
      fork
        release_core_reset(4);
        release_reg_reset(4);
      join
    end
    else begin
      fork
        release_core_reset(12);
        release_reg_reset(random_range(STREAM_MAIN, 4, 7));
      join
    end
    wait_core_cycles(8);
    wait_reg_cycles(2);
    x_check = 1;
  endtask

  initial begin
    core_rst_n = 0;
    reg_rst_n = 0;
    core_clk = 0;
    reg_clk = 0;
    page_tdata = '0;
    page_tvalid = 0;
    page_tlast = 0;
    page_tuser = 0;
    chunk_tready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;

    error_count = 0;
    finished = 0;
    core_cycle = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    core_reset_reg_edges = 0;
    reg_reset_count = 0;
    core_live = 0;
    reg_live = 0;
    x_check = 0;
    unknown_cycles = 0;
    last_progress = 0;
    request_at_edge = 0;
    case_name = "none";
    case_pages = 0;
    stim_pos = 0;
    exp_count = 0;
    rx_index = 0;
    rx_extra = 0;
    case_mismatches = 0;
    expect_partial = 0;
    seq_offset = 0;
    enabled = 0;
    expect_tready_low = 1;
    case_loaded_once = 0;
    beat_next = 0;
    beat_end = 0;
    page_take = 0;
    page_pause = 0;
    page_beat_in_page = 0;
    page_starts = 0;
    stall_left = 0;
    chunk_holding = 0;
    held_data = '0;
    held_last = 0;
    batch_ends_seen = 0;
    last_chunk_cycle = 0;
    reg_busy = 0;
    irq_watch = 0;
    irq_enable_value = 2'b00;
    irq_expected = 0;
    irq_unsure = 0;
    irq_settle = 0;
    background_stop = 1;
    background_done = 1;
    background_mode = 0;
    command_valid = 0;
    command_write = 0;
    command_address = '0;
    command_data = '0;
    command_immediate = 0;
    command_check = 0;
    command_expect_error = 0;
    result_data = '0;
    result_error = 0;
    result_acked = 0;
    ops_valid = 0;
    ops_limit = 0;
    side_done = 0;
    perf_sampled = 0;
    for (int i = 0; i < STIM_DEPTH; i++) stim_mem[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_mem[i] = '1;
      beat_kind[i] = KIND_UNKNOWN;
      beat_column[i] = 0;
      beat_first_row[i] = 0;
      beat_rows[i] = 0;
      beat_header[i] = 0;
      beat_chunk[i] = 0;
    end
    for (int i = 0; i < MAX_PAGES; i++) page_start_cycle[i] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 4 + 64'(stream) + 1);
      repeat (4) void'(random_word(stream));
    end
    configure_run();
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) ;
    // an odd picosecond phase keeps reg_clk edges off the core_clk edges
    reg_phase_ns = real'(1003 + 4 * random_range(STREAM_MAIN, 0, 1999)) / 1000.0;
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns", test_name, seed,
                   core_period_ns, reg_period_ns, reg_phase_ns));

    fork
      run_core_clock();
      run_reg_clock();
      count_core_edges();
      count_reg_edges();
      watch_core_ports();
      watch_register_port();
      drive_pages();
      receive_chunks();
      register_engine();
      stimulus_engine();
    join_none

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "formats": begin
        run_case("basic");
        run_case("varlen");
        run_case("missing");
        run_pattern_batch(4);
      end
      "errors": begin
        run_case("malformed");
        run_case("empty_batch");
      end
      "batches": begin
        run_case("exact_chunk");
        run_case("reconfig");
      end
      "lanes": begin
        run_case("tuple104");
        run_case("long_tuple");
        run_case("slot_reuse");
        run_pattern_batch(3);
      end
      "stall": test_stall();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_length": test_reset_length();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
