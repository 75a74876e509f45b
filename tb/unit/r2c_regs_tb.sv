`timescale 1ns/1ps

module r2c_regs_tb;
  import r2c_pkg::*;

  localparam real REG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int TRANSFER_LIMIT = 100;
  localparam int SWEEP_CORE_CYCLES = 90;

  // clocks, reg_clk with a random phase
  // +core_period_ns=10 runs both clocks at the shift mode period, where the
  // acknowledge flag falls slowly enough to test the port's busy condition
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  real  reg_phase;
  real  core_period = 1.176;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    reg_phase = real'($urandom_range(9999)) / 1000.0;
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // resets
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst;
  logic reg_rst;

  r2c_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  r2c_reset_sync u_reg_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // register port pins
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_err;
  logic        reg_irq;

  // crossing
  logic        request_flag;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_flag;
  logic [31:0] response_rdata;
  logic        response_err;
  logic        irq_level;

  // configuration
  logic                            enable;
  logic [ATTRS-1:0][DESC_BITS-1:0] descriptor;
  logic [6:0]                      natts;
  logic [COLUMNS-1:0][5:0]         proj_attr;
  logic [3:0]                      proj_count;
  logic [COLUMNS-1:0]              column_varlen;

  // status and events
  logic                             units_idle = 1'b1;
  logic                             page_accepted = 1'b0;
  logic                             page_rejected = 1'b0;
  logic                             pointer_malformed = 1'b0;
  logic [LANES-1:0]                 tuple_malformed = '0;
  logic [LANES-1:0]                 row_overflow = '0;
  logic                             chunk_sent = 1'b0;
  logic                             batch_end_sent = 1'b0;
  logic [1:0]                       buffer_release = '0;
  logic [1:0]                       bank_busy = '0;
  logic [LANES-1:0]                 lane_stall = '0;
  logic                             drain_stall = 1'b0;
  logic [LANES-1:0]                 fetch_done = '0;
  logic [LANES-1:0][STAMP_BITS-1:0] fetch_cycles = '0;

  r2c_reg_port u_port (
    .clk              (reg_clk),
    .rst              (reg_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_irq          (reg_irq),
    .request_flag     (request_flag),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .acknowledge_flag (acknowledge_flag),
    .response_rdata   (response_rdata),
    .response_err     (response_err),
    .irq_level        (irq_level)
  );

  r2c_regs u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (1'b0),
    .request_flag      (request_flag),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_flag  (acknowledge_flag),
    .response_rdata    (response_rdata),
    .response_err      (response_err),
    .irq_level         (irq_level),
    .enable            (enable),
    .descriptor        (descriptor),
    .natts             (natts),
    .proj_attr         (proj_attr),
    .proj_count        (proj_count),
    .column_varlen     (column_varlen),
    .units_idle        (units_idle),
    .page_accepted     (page_accepted),
    .page_rejected     (page_rejected),
    .pointer_malformed (pointer_malformed),
    .tuple_malformed   (tuple_malformed),
    .row_overflow      (row_overflow),
    .chunk_sent        (chunk_sent),
    .batch_end_sent    (batch_end_sent),
    .buffer_release    (buffer_release),
    .bank_busy         (bank_busy),
    .lane_stall        (lane_stall),
    .drain_stall       (drain_stall),
    .fetch_done        (fetch_done),
    .fetch_cycles      (fetch_cycles)
  );

  // failures
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("error at %0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  initial begin
    #(2000000);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // reference model of the register file
  logic        model_enable;
  logic [1:0]  model_irq_status;
  logic [1:0]  model_irq_enable;
  logic [6:0]  model_natts;
  logic [3:0]  model_proj_count;
  logic [5:0]  model_proj_attr [COLUMNS];
  logic [5:0]  model_schema [ATTRS];
  logic [31:0] model_count [16];
  longint      core_cycle = 0;
  longint      last_release = 0;
  logic        release_seen = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void model_reset();
    model_enable = 1'b0;
    model_irq_status = '0;
    model_irq_enable = '0;
    model_natts = '0;
    model_proj_count = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      model_proj_attr[column] = '0;
    end
    for (int attribute = 0; attribute < ATTRS; attribute++) begin
      model_schema[attribute] = '0;
    end
    for (int index = 0; index < 16; index++) begin
      model_count[index] = '0;
    end
    release_seen = 1'b0;
  endfunction

  function automatic void model_clear_counters();
    for (int index = 0; index < 16; index++) begin
      model_count[index] = '0;
    end
  endfunction

  function automatic logic is_mapped(logic [7:0] addr);
    return addr <= 8'h06 || (addr >= 8'h08 && addr <= 8'h15) || (addr >= 8'h18 && addr <= 8'h1E) || (addr >= 8'h40 && addr <= 8'h7F);
  endfunction

  function automatic logic is_read_only(logic [7:0] addr);
    return addr == 8'h00 || addr == 8'h02 || (addr >= 8'h10 && addr <= 8'h15) || (addr >= 8'h18 && addr <= 8'h1D);
  endfunction

  function automatic logic is_config(logic [7:0] addr);
    return addr == 8'h05 || addr == 8'h06 || (addr >= 8'h08 && addr <= 8'h0F) || (addr >= 8'h40 && addr <= 8'h7F);
  endfunction

  function automatic logic model_idle();
    return !model_enable && units_idle;
  endfunction

  function automatic logic model_config_valid();
    logic valid;
    valid = model_natts >= 1 && model_natts <= 64 && model_proj_count >= 1 && model_proj_count <= 8;
    for (int column = 0; column < COLUMNS; column++) begin
      if (column < model_proj_count) begin
        if (7'(model_proj_attr[column]) >= model_natts) begin
          valid = 1'b0;
        end
        if (column > 0 && model_proj_attr[column] <= model_proj_attr[column > 0 ? column - 1 : 0]) begin
          valid = 1'b0;
        end
      end
    end
    return valid;
  endfunction

  function automatic logic expected_error(logic write, logic [7:0] addr, logic [31:0] wdata);
    if (!is_mapped(addr)) begin
      return 1'b1;
    end
    if (!write) begin
      return 1'b0;
    end
    if (is_read_only(addr)) begin
      return 1'b1;
    end
    if (is_config(addr) && !model_idle()) begin
      return 1'b1;
    end
    return addr == 8'h01 && wdata[0] && !model_config_valid();
  endfunction

  function automatic logic [31:0] expected_read(logic [7:0] addr);
    if (!is_mapped(addr)) begin
      return '0;
    end
    if (addr >= 8'h40) begin
      return 32'(model_schema[addr[5:0]]);
    end
    if (addr >= 8'h08 && addr <= 8'h0F) begin
      return 32'(model_proj_attr[addr[2:0]]);
    end
    if (addr >= 8'h10 && addr <= 8'h1D) begin
      return model_count[addr[3:0]];
    end
    case (addr)
      8'h00: return BLOCK_ID;
      8'h01: return 32'(model_enable);
      8'h02: return {30'b0, !units_idle, model_idle()};
      8'h03: return 32'(model_irq_status);
      8'h04: return 32'(model_irq_enable);
      8'h05: return 32'(model_natts);
      8'h06: return 32'(model_proj_count);
      default: return '0;
    endcase
  endfunction

  function automatic void model_write(logic [7:0] addr, logic [31:0] wdata);
    if (addr >= 8'h40 && addr <= 8'h7F) begin
      model_schema[addr[5:0]] = wdata[5:0];
    end else if (addr >= 8'h08 && addr <= 8'h0F) begin
      model_proj_attr[addr[2:0]] = wdata[5:0];
    end else begin
      case (addr)
        8'h01: model_enable = wdata[0];
        8'h03: model_irq_status = model_irq_status & ~wdata[1:0];
        8'h04: model_irq_enable = wdata[1:0];
        8'h05: model_natts = wdata[6:0];
        8'h06: model_proj_count = wdata[3:0];
        8'h1E: model_clear_counters();
        default: ;
      endcase
    end
  endfunction

  function automatic void check_outputs();
    logic varlen;
    if (enable !== model_enable) begin
      fail($sformatf("enable %b, expected %b", enable, model_enable));
    end
    if (natts !== model_natts) begin
      fail($sformatf("natts %0d, expected %0d", natts, model_natts));
    end
    if (proj_count !== model_proj_count) begin
      fail($sformatf("proj_count %0d, expected %0d", proj_count, model_proj_count));
    end
    for (int column = 0; column < COLUMNS; column++) begin
      if (proj_attr[column] !== model_proj_attr[column]) begin
        fail($sformatf("proj_attr[%0d] %0d, expected %0d", column, proj_attr[column], model_proj_attr[column]));
      end
      varlen = column < model_proj_count && model_schema[model_proj_attr[column]][DESC_VARLEN];
      if (column_varlen[column] !== varlen) begin
        fail($sformatf("column_varlen[%0d] %b, expected %b", column, column_varlen[column], varlen));
      end
    end
    for (int attribute = 0; attribute < ATTRS; attribute++) begin
      if (descriptor[attribute] !== model_schema[attribute]) begin
        fail($sformatf("descriptor[%0d] %h, expected %h", attribute, descriptor[attribute], model_schema[attribute]));
      end
    end
  endfunction

  // requester
  logic ack_allowed = 1'b0;
  logic transfer_abort = 1'b0;

  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata, input logic immediate,
                          output logic [31:0] rdata, output logic error, output logic done);
    int waited;
    done = 1'b0;
    rdata = '0;
    error = 1'b0;
    waited = 0;
    if (!immediate) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    ack_allowed = 1'b1;
    while (!done && !transfer_abort && waited < TRANSFER_LIMIT) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack) begin
        done = 1'b1;
        rdata = reg_rdata;
        error = reg_err;
      end
    end
    if (!done && !transfer_abort) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", addr));
    end

    // hold the request through the edge that ends reg_ack
    if (done) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;

    // a requester reset with the port: reg_ack may still come until the reset reaches the port
    if (!done) begin
      while (!reg_rst) begin
        @(negedge reg_clk);
        if (reg_ack) begin
          done = 1'b1;
          rdata = reg_rdata;
          error = reg_err;
        end
      end
      if (!done) begin
        ack_allowed = 1'b0;
      end
    end
  endtask

  logic [31:0] result_data;
  logic        result_error;
  logic        result_done;

  task automatic read_check(input logic [7:0] addr);
    logic [31:0] expected;
    logic        expected_err;
    expected = expected_read(addr);
    expected_err = expected_error(1'b0, addr, '0);
    transfer(1'b0, addr, '0, 1'b0, result_data, result_error, result_done);
    if (result_done && (result_data !== expected || result_error !== expected_err)) begin
      fail($sformatf("read 0x%02h: data %h err %b, expected %h err %b", addr, result_data, result_error, expected, expected_err));
    end
  endtask

  task automatic write_check(input logic [7:0] addr, input logic [31:0] wdata);
    logic expected_err;
    expected_err = expected_error(1'b1, addr, wdata);
    transfer(1'b1, addr, wdata, 1'b0, result_data, result_error, result_done);
    if (result_done && (result_data !== '0 || result_error !== expected_err)) begin
      fail($sformatf("write 0x%02h = %h: data %h err %b, expected err %b", addr, wdata, result_data, result_error, expected_err));
    end
    if (!expected_err) begin
      model_write(addr, wdata);
    end
    repeat (2) @(negedge core_clk);
    check_outputs();
  endtask

  task automatic expect_refused();
    write_check(8'h01, 32'd1);
    if (result_error !== 1'b1 || enable !== 1'b0) begin
      fail("ENABLE with an invalid configuration not refused");
    end
  endtask

  task automatic read_all();
    for (int addr = 0; addr < 256; addr++) begin
      read_check(8'(addr));
    end
  endtask

  task automatic set_idle(input logic idle);
    @(negedge core_clk);
    units_idle = idle;
    repeat (2) @(negedge core_clk);
  endtask

  // valid configuration with random descriptors
  task automatic configure(input int attributes, input int columns);
    int attribute;
    write_check(8'h05, 32'(attributes));
    write_check(8'h06, 32'(columns));
    attribute = 0;
    for (int column = 0; column < columns; column++) begin
      attribute = attribute + 1 + $urandom_range(attributes - attribute - (columns - column)) ;
      write_check(8'h08 + 8'(column), 32'(attribute - 1));
    end
    for (int index = 0; index < attributes && index < ATTRS; index++) begin
      write_check(8'h40 + 8'(index), $urandom);
    end
  endtask

  // events from the units, tallied into the model
  function automatic int count_bits(logic [LANES-1:0] bits);
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += int'(bits[lane]);
    end
    return total;
  endfunction

  task automatic quiet_events();
    page_accepted = 1'b0;
    page_rejected = 1'b0;
    pointer_malformed = 1'b0;
    tuple_malformed = '0;
    row_overflow = '0;
    chunk_sent = 1'b0;
    batch_end_sent = 1'b0;
    buffer_release = '0;
    bank_busy = '0;
    lane_stall = '0;
    drain_stall = 1'b0;
    fetch_done = '0;
    fetch_cycles = '0;
  endtask

  task automatic drive_events(input int cycles, input int percent);
    repeat (cycles) begin
      @(negedge core_clk);
      page_accepted = $urandom_range(99) < percent;
      page_rejected = $urandom_range(99) < percent / 4;
      pointer_malformed = $urandom_range(99) < percent / 4;
      tuple_malformed = $urandom_range(99) < percent ? LANES'($urandom) : '0;
      row_overflow = $urandom_range(99) < percent ? LANES'($urandom) : '0;
      chunk_sent = $urandom_range(99) < percent;
      batch_end_sent = $urandom_range(99) < percent / 4;
      buffer_release = $urandom_range(99) < percent / 4 ? 2'($urandom) : 2'b00;
      bank_busy = $urandom_range(99) < percent ? 2'($urandom) : 2'b00;
      lane_stall = $urandom_range(99) < percent ? LANES'($urandom) : '0;
      drain_stall = $urandom_range(99) < percent;
      fetch_done = $urandom_range(99) < percent ? LANES'($urandom) : '0;
      // lanes without fetch_done carry a larger stamp difference, which must be ignored
      for (int lane = 0; lane < LANES; lane++) begin
        fetch_cycles[lane] = fetch_done[lane] ? STAMP_BITS'($urandom_range(1, 12)) : STAMP_BITS'($urandom_range(1, 15));
      end

      model_count[0] += 32'(page_accepted);
      model_count[1] += 32'(page_rejected);
      model_count[2] += 32'(pointer_malformed);
      model_count[3] += 32'(count_bits(tuple_malformed));
      model_count[4] += 32'(count_bits(row_overflow));
      model_count[5] += 32'(chunk_sent);
      model_count[10] += 32'(bank_busy[0]);
      model_count[11] += 32'(bank_busy[1]);
      model_count[12] += 32'(count_bits(lane_stall));
      model_count[13] += 32'(drain_stall);
      for (int lane = 0; lane < LANES; lane++) begin
        if (fetch_done[lane] && 32'(fetch_cycles[lane]) > model_count[9]) begin
          model_count[9] = 32'(fetch_cycles[lane]);
        end
      end
      if (buffer_release != 2'b00) begin
        if (release_seen) begin
          model_count[8] = 32'(core_cycle - last_release);
        end
        last_release = core_cycle;
        release_seen = 1'b1;
      end
      if (batch_end_sent) begin
        model_irq_status[0] = 1'b1;
      end
      if (page_rejected || pointer_malformed || tuple_malformed != '0) begin
        model_irq_status[1] = 1'b1;
      end
    end
    @(negedge core_clk);
    quiet_events();
    repeat (3) @(negedge core_clk);
  endtask

  // crossing monitors
  logic    request_flag_last = 1'b0;
  logic    acknowledge_armed = 1'b0;
  logic    acknowledge_given = 1'b0;
  logic    given_at_core_reset = 1'b0;
  logic    core_rst_last = 1'b0;
  logic    reg_rst_last = 1'b0;
  realtime response_changed = 0;
  realtime request_changed = 0;
  int      acks = 0;
  logic    checking = 1'b0;

  always @(negedge core_clk) begin
    if (request_flag && !request_flag_last) begin
      acknowledge_given = 1'b0;
      acknowledge_armed = !acknowledge_flag;
    end else begin
      if (!acknowledge_flag) begin
        acknowledge_armed = 1'b1;
      end
      if (acknowledge_armed && acknowledge_flag && request_flag) begin
        acknowledge_given = 1'b1;
      end
    end
    request_flag_last = request_flag;

    if (checking && core_rst && core_rst_last && acknowledge_flag) begin
      fail("acknowledge flag high during core reset");
    end
    if (core_rst && !core_rst_last) begin
      given_at_core_reset = acknowledge_given;
    end
    core_rst_last = core_rst;

    if (checking && u_regs.access_start && $realtime - request_changed < core_period) begin
      fail("held request sampled within a core_clk cycle of its change");
    end
  end

  // change times of the held registers, which change only on their own clock edge
  logic [32:0] response_last;
  logic [40:0] request_last;

  always @(negedge core_clk) begin
    if ({response_err, response_rdata} !== response_last) begin
      response_changed = $realtime - core_period / 2;
    end
    response_last = {response_err, response_rdata};
  end

  always @(negedge reg_clk) begin
    if ({request_write, request_addr, request_wdata} !== request_last) begin
      request_changed = $realtime - REG_PERIOD / 2;
    end
    request_last = {request_write, request_addr, request_wdata};
  end

  always @(negedge reg_clk) begin
    if (checking && reg_ack) begin
      acks++;
      if (!ack_allowed) begin
        fail("reg_ack with no transfer outstanding");
      end
      if (!acknowledge_given) begin
        fail("reg_ack without an acknowledge for this request");
      end
      if ($realtime - REG_PERIOD / 2 - response_changed < REG_PERIOD) begin
        fail("response captured within a reg_clk cycle of its change");
      end
      ack_allowed = 1'b0;
    end
    if (checking && reg_rst && reg_rst_last && reg_ack) begin
      fail("reg_ack high during register reset");
    end
    reg_rst_last = reg_rst;
  end

  // resets of exact length, asynchronous to their clocks
  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    reg_rst_n = 1'b0;
    #(cycles * REG_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_reg_cycles(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // reg_clk edges from an interrupt change to reg_irq following it
  task automatic irq_latency(input logic level, output int edges);
    edges = 0;
    while (reg_irq !== level && edges < 10) begin
      @(posedge reg_clk);
      #(0.1);
      edges++;
    end
  endtask

  int  edges;
  int  irq_edges_max;
  int  iteration;
  int  kind;
  int  offset;
  int  value;
  int  acks_before;
  int  errors_before;
  logic first_done;
  logic [7:0] addr;
  logic [31:0] data;
  logic [31:0] value_before;
  logic [31:0] value_after;
  realtime release_time;
  real     delay;

  // read and write every writable register
  task automatic test_read_write();
    $display("read and write");
    write_check(8'h05, 32'hFFFF_FFFF);
    read_check(8'h05);
    write_check(8'h06, 32'hFFFF_FFFF);
    read_check(8'h06);
    write_check(8'h04, 32'hFFFF_FFFF);
    read_check(8'h04);
    write_check(8'h04, 32'h0000_0000);
    read_check(8'h04);
    for (int column = 0; column < COLUMNS; column++) begin
      write_check(8'h08 + 8'(column), $urandom | 32'h3F);
      read_check(8'h08 + 8'(column));
      write_check(8'h08 + 8'(column), $urandom);
      read_check(8'h08 + 8'(column));
    end
    for (int attribute = 0; attribute < ATTRS; attribute++) begin
      write_check(8'h40 + 8'(attribute), $urandom);
    end
    for (int attribute = 0; attribute < ATTRS; attribute++) begin
      read_check(8'h40 + 8'(attribute));
    end
    write_check(8'h01, 32'hFFFF_FFFE);
    read_check(8'h01);
    write_check(8'h1E, 32'hFFFF_FFFF);
    read_check(8'h1E);
  endtask

  // errors: unmapped, read-only, configuration while not idle, invalid enable
  task automatic test_access_rules();
    $display("errors");
    for (int addr_value = 0; addr_value < 256; addr_value++) begin
      if (!is_mapped(8'(addr_value)) || is_read_only(8'(addr_value))) begin
        write_check(8'(addr_value), $urandom);
      end
    end
    read_all();

    // invalid configurations refuse ENABLE
    configure(12, 8);
    write_check(8'h05, 32'd0);
    expect_refused();
    write_check(8'h05, 32'd65);
    expect_refused();
    write_check(8'h05, 32'd127);
    expect_refused();
    write_check(8'h05, 32'd12);
    write_check(8'h06, 32'd0);
    expect_refused();
    write_check(8'h06, 32'd9);
    expect_refused();
    write_check(8'h06, 32'd15);
    expect_refused();
    write_check(8'h06, 32'd3);
    write_check(8'h08, 32'd4);
    write_check(8'h09, 32'd4);
    write_check(8'h0A, 32'd9);
    expect_refused();
    write_check(8'h09, 32'd3);
    expect_refused();
    write_check(8'h09, 32'd5);
    write_check(8'h0A, 32'd12);
    expect_refused();
    write_check(8'h0A, 32'd11);
    write_check(8'h0B, 32'd0);
    write_check(8'h01, 32'd1);
    if (enable !== 1'b1) begin
      fail("valid configuration not enabled");
    end

    // configuration writes while enabled or busy
    for (int addr_value = 0; addr_value < 256; addr_value++) begin
      if (is_config(8'(addr_value)) && $urandom_range(3) == 0) begin
        write_check(8'(addr_value), $urandom);
      end
    end
    write_check(8'h01, 32'd1);
    read_check(8'h02);
    set_idle(1'b0);
    read_check(8'h02);
    write_check(8'h01, 32'd0);
    read_check(8'h02);
    write_check(8'h05, 32'd20);
    write_check(8'h4A, 32'h3F);
    write_check(8'h0C, 32'd1);
    write_check(8'h01, 32'd1);
    write_check(8'h01, 32'd0);
    set_idle(1'b1);
    read_check(8'h02);
    read_all();

    // edge configurations and column_varlen
    for (int round = 0; round < 6; round++) begin
      value = round == 0 ? 64 : $urandom_range(1, 64);
      offset = round == 1 ? 1 : $urandom_range(1, value < 8 ? value : 8);
      configure(value, offset);
      write_check(8'h01, 32'd1);
      if (enable !== 1'b1) begin
        fail($sformatf("configuration of %0d attributes and %0d columns not enabled", value, offset));
      end
      write_check(8'h01, 32'd0);
    end
  endtask

  // counters, page time, longest fetch, PERF_CLEAR
  task automatic test_counters();
    $display("counters");
    drive_events(400, 30);
    for (int addr_value = 8'h10; addr_value <= 8'h1E; addr_value++) begin
      read_check(8'(addr_value));
    end
    drive_events(300, 60);
    for (int addr_value = 8'h10; addr_value <= 8'h1E; addr_value++) begin
      read_check(8'(addr_value));
    end
    write_check(8'h1E, 32'd0);
    for (int addr_value = 8'h10; addr_value <= 8'h1E; addr_value++) begin
      read_check(8'(addr_value));
    end
    drive_events(200, 20);
    for (int addr_value = 8'h10; addr_value <= 8'h1E; addr_value++) begin
      read_check(8'(addr_value));
    end

    // page time of exactly spaced releases, both buffers in one cycle counting once
    repeat (2) begin
      value = $urandom_range(2, 500);
      @(negedge core_clk);
      buffer_release = 2'b01;
      @(negedge core_clk);
      buffer_release = 2'b00;
      repeat (value - 1) @(negedge core_clk);
      buffer_release = 2'b11;
      @(negedge core_clk);
      buffer_release = 2'b00;
      model_count[8] = 32'(value);
      last_release = core_cycle - 1;
      repeat (3) @(negedge core_clk);
      read_check(8'h18);
    end

    // carries into every bit
    // a run counts far too few events to reach the upper bits, so each counter is loaded one step below the carry
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      data = (32'd1 << bit_index) - 32'd1;
      @(negedge core_clk);
      u_regs.u_pages.count <= data;
      u_regs.u_rejected.count <= data;
      u_regs.u_pointers.count <= data;
      u_regs.u_malformed.count <= data;
      u_regs.u_overflow.count <= data;
      u_regs.u_chunks.count <= data;
      u_regs.u_bank0.count <= data;
      u_regs.u_bank1.count <= data;
      u_regs.u_stall.count <= data;
      u_regs.u_drain.count <= data;
      page_accepted = 1'b1;
      page_rejected = 1'b1;
      pointer_malformed = 1'b1;
      tuple_malformed = '1;
      row_overflow = '1;
      chunk_sent = 1'b1;
      bank_busy = 2'b11;
      lane_stall = '1;
      drain_stall = 1'b1;
      @(negedge core_clk);
      quiet_events();
      model_count[0] = data + 32'd1;
      model_count[1] = data + 32'd1;
      model_count[2] = data + 32'd1;
      model_count[3] = data + 32'(LANES);
      model_count[4] = data + 32'(LANES);
      model_count[5] = data + 32'd1;
      model_count[10] = data + 32'd1;
      model_count[11] = data + 32'd1;
      model_count[12] = data + 32'(LANES);
      model_count[13] = data + 32'd1;
      model_irq_status[1] = 1'b1;
      repeat (3) @(negedge core_clk);
      for (int addr_value = 8'h10; addr_value <= 8'h1E; addr_value++) begin
        read_check(8'(addr_value));
      end
    end

    // counters wrap at 32 bits
    @(negedge core_clk);
    u_regs.u_pages.count <= 32'hFFFF_FFFF;
    u_regs.u_malformed.count <= 32'hFFFF_FFFE;
    page_accepted = 1'b1;
    tuple_malformed = '1;
    @(negedge core_clk);
    quiet_events();
    model_count[0] = 32'h0000_0000;
    model_count[3] = 32'hFFFF_FFFE + 32'(LANES);
    model_irq_status[1] = 1'b1;
    repeat (3) @(negedge core_clk);
    read_check(8'h10);
    read_check(8'h13);
    write_check(8'h1E, 32'd1);
    read_check(8'h10);
  endtask

  // interrupt raise and clear through reg_irq
  task automatic test_interrupt();
    $display("interrupt");
    write_check(8'h03, 32'd3);
    read_check(8'h03);
    write_check(8'h04, 32'd1);
    @(negedge core_clk);
    page_rejected = 1'b1;
    @(negedge core_clk);
    page_rejected = 1'b0;
    model_count[1] += 1;
    model_irq_status[1] = 1'b1;
    repeat (40) @(negedge reg_clk);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq raised by a masked bit");
    end
    read_check(8'h03);
    @(negedge core_clk);
    batch_end_sent = 1'b1;
    @(negedge core_clk);
    batch_end_sent = 1'b0;
    model_irq_status[0] = 1'b1;
    wait (u_regs.irq_status[0] === 1'b1);
    irq_latency(1'b1, edges);
    if (edges < 3 || edges > irq_edges_max) begin
      fail($sformatf("reg_irq rose %0d reg_clk edges after IRQ_STATUS", edges));
    end
    read_check(8'h03);
    fork
      write_check(8'h03, 32'd1);
      begin
        wait (u_regs.irq_status[0] === 1'b0);
        irq_latency(1'b0, edges);
      end
    join
    if (edges < 3 || edges > irq_edges_max) begin
      fail($sformatf("reg_irq fell %0d reg_clk edges after IRQ_STATUS", edges));
    end
    write_check(8'h04, 32'd3);
    wait_reg_cycles(6);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low with ERROR set and enabled");
    end
    for (int lane = 0; lane < LANES + 1; lane++) begin
      write_check(8'h03, 32'd2);
      read_check(8'h03);
      @(negedge core_clk);
      if (lane < LANES) begin
        tuple_malformed[lane] = 1'b1;
        model_count[3] += 1;
      end else begin
        pointer_malformed = 1'b1;
        model_count[2] += 1;
      end
      @(negedge core_clk);
      quiet_events();
      model_irq_status[1] = 1'b1;
      repeat (3) @(negedge core_clk);
      read_check(8'h03);
    end

    // an event in the cycle of the clear wins
    fork
      write_check(8'h03, 32'd3);
      begin
        do begin
          @(negedge core_clk);
        end while (!u_regs.access_start);
        page_rejected = 1'b1;
        @(negedge core_clk);
        page_rejected = 1'b0;
      end
    join
    model_irq_status = 2'b10;
    model_count[1] += 1;
    read_check(8'h03);
    fork
      write_check(8'h03, 32'd2);
      begin
        do begin
          @(negedge core_clk);
        end while (!u_regs.access_start);
        batch_end_sent = 1'b1;
        @(negedge core_clk);
        batch_end_sent = 1'b0;
      end
    join
    model_irq_status = 2'b01;
    read_check(8'h03);
    wait_reg_cycles(6);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low with BATCH_END set and enabled");
    end

    // a register reset alone holds reg_irq low until it ends
    fork
      reg_reset(RESET_CYCLES);
      begin
        wait (reg_rst === 1'b1);
        repeat (2) @(negedge reg_clk);
        while (reg_rst) begin
          if (reg_irq !== 1'b0) begin
            fail("reg_irq high during register reset");
          end
          @(negedge reg_clk);
        end
      end
    join
    wait_reg_cycles(6);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq not restored after register reset");
    end
    read_check(8'h03);

    // a core reset alone clears the interrupt
    core_reset(RESET_CYCLES);
    model_reset();
    wait_reg_cycles(6);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high after core reset");
    end
    read_all();
  endtask

  // a request during a core reset waits for its end
  task automatic test_core_reset_requests();
    $display("request during core reset");
    model_reset();
    fork
      begin
        core_rst_n = 1'b0;
        #(60 * core_period);
        release_time = $realtime;
        core_rst_n = 1'b1;
      end
      begin
        #(10 * core_period);
        transfer(1'b0, 8'h00, '0, 1'b0, result_data, result_error, result_done);
        if ($realtime < release_time || result_data !== BLOCK_ID) begin
          fail("request acknowledged during core reset");
        end
      end
    join

    // access in the first cycle after a core reset ends
    fork
      core_reset(RESET_CYCLES);
      begin
        #(RESET_CYCLES * core_period);
        transfer(1'b0, 8'h00, '0, 1'b1, result_data, result_error, result_done);
      end
    join
    if (result_data !== BLOCK_ID || result_error !== 1'b0) begin
      fail("first access after core reset");
    end
  endtask

  // a core reset alone in each cycle of a transfer
  task automatic test_core_reset_sweep();
    $display("core reset sweep");
    for (offset = 0; offset < SWEEP_CORE_CYCLES; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        // kind 0 writes IRQ_ENABLE, kind 1 reads it, kind 2 reads ID
        if (kind == 1) begin
          write_check(8'h04, 32'd3);
        end
        fork
          transfer(kind == 0, kind == 2 ? 8'h00 : 8'h04, 32'd3, 1'b0, result_data, result_error, result_done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(negedge core_clk);
            core_reset(RESET_CYCLES);
          end
        join
        model_reset();
        if (!result_done || result_error !== 1'b0) begin
          fail($sformatf("transfer %0d cut by core reset at %0d: done %b err %b", kind, offset, result_done, result_error));
        end
        if (kind == 1 && !(result_data === 32'd0 || result_data === 32'd3 && given_at_core_reset)) begin
          fail($sformatf("read cut by core reset at %0d returned %h", offset, result_data));
        end
        if (kind == 2 && result_data !== BLOCK_ID) begin
          fail($sformatf("ID read cut by core reset at %0d returned %h", offset, result_data));
        end
        transfer(1'b0, 8'h04, '0, 1'b0, result_data, result_error, result_done);
        if (kind == 0 && !(result_data === 32'd3 || result_data === 32'd0 && given_at_core_reset)) begin
          fail($sformatf("write cut by core reset at %0d left %h", offset, result_data));
        end
        model_irq_enable = result_data[1:0];
      end
    end
    write_check(8'h04, 32'd0);
  endtask

  // a core reset just after the acknowledge flag rises, for a read whose value the reset changes
  task automatic test_reset_after_acknowledge();
    $display("core reset after acknowledge");
    for (int length = RESET_CYCLES; length <= RESET_CYCLES + 12; length++) begin
      for (int delay_cycles = 0; delay_cycles < 10; delay_cycles++) begin
        write_check(8'h04, 32'd3);
        fork
          transfer(1'b0, 8'h04, '0, 1'b0, result_data, result_error, result_done);
          begin
            wait (acknowledge_flag === 1'b1);
            repeat (delay_cycles) @(negedge core_clk);
            core_reset(length);
          end
        join
        model_reset();
        if (!result_done || result_error !== 1'b0 || !(result_data === 32'd0 || result_data === 32'd3 && given_at_core_reset)) begin
          fail($sformatf("read cut by a core reset of %0d cycles %0d cycles after the acknowledge: %h", length, delay_cycles, result_data));
        end
      end
    end
  endtask

  // a register reset alone in each cycle of a transfer, then an access in its first cycle after
  task automatic test_register_reset_sweep();
    $display("register reset sweep");
    for (offset = 0; offset < SWEEP_CORE_CYCLES; offset++) begin
      value = offset % 3 + 1;
      value_before = 32'(model_irq_enable);
      acks_before = acks;
      fork
        transfer(1'b1, 8'h04, 32'(value), 1'b0, result_data, result_error, result_done);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(negedge core_clk);
          transfer_abort = 1'b1;
          reg_rst_n = 1'b0;
          #(RESET_CYCLES * REG_PERIOD);
        end
      join
      if (result_done && result_error !== 1'b0) begin
        fail($sformatf("write cut by register reset at %0d: err %b", offset, result_error));
      end
      if (acks - acks_before != int'(result_done)) begin
        fail($sformatf("%0d acknowledges for one transfer", acks - acks_before));
      end
      transfer_abort = 1'b0;
      reg_rst_n = 1'b1;
      first_done = result_done;
      transfer(1'b0, 8'h04, '0, 1'b1, result_data, result_error, result_done);
      if (!result_done || result_error !== 1'b0 || !(result_data === 32'(value) || result_data === value_before && !first_done)) begin
        fail($sformatf("read after register reset at %0d: %h", offset, result_data));
      end
      model_irq_enable = result_data[1:0];
    end
  endtask

  // back-to-back transfers, reg_req held high and the next request presented after each reg_ack
  task automatic test_back_to_back();
    logic        stream_write;
    logic [7:0]  stream_addr;
    logic [31:0] stream_data;
    logic [31:0] expected;
    logic        expected_err;
    int          waited;
    int          gap;
    int          gap_min;
    int          gap_max;
    $display("back-to-back transfers");
    gap_min = 1000;
    gap_max = 0;
    @(negedge reg_clk);
    for (int index = 0; index < 200; index++) begin
      stream_write = 1'($urandom);
      case ($urandom_range(3))
        0: stream_addr = 8'h40 + 8'($urandom_range(63));
        1: stream_addr = 8'h08 + 8'($urandom_range(7));
        2: stream_addr = 8'($urandom_range(6));
        default: stream_addr = 8'($urandom);
      endcase
      if (stream_addr == 8'h01) begin
        stream_write = 1'b0;
      end
      stream_data = $urandom;
      expected_err = expected_error(stream_write, stream_addr, stream_data);
      expected = stream_write || expected_err ? '0 : expected_read(stream_addr);
      reg_req = 1'b1;
      reg_write = stream_write;
      reg_addr = stream_addr;
      reg_wdata = stream_data;
      ack_allowed = 1'b1;
      gap = 0;
      while (!request_flag) begin
        @(negedge reg_clk);
        gap++;
      end
      if (index > 0) begin
        gap_min = gap < gap_min ? gap : gap_min;
        gap_max = gap > gap_max ? gap : gap_max;
      end
      waited = 0;
      while (!reg_ack && waited < TRANSFER_LIMIT) begin
        @(negedge reg_clk);
        waited++;
      end
      if (!reg_ack) begin
        fail("no reg_ack in back-to-back transfers");
      end else if (reg_rdata !== expected || reg_err !== expected_err) begin
        fail($sformatf("back-to-back %s of 0x%02h: data %h err %b, expected %h err %b", stream_write ? "write" : "read", stream_addr, reg_rdata, reg_err, expected, expected_err));
      end
      if (stream_write && !expected_err) begin
        model_write(stream_addr, stream_data);
      end
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    repeat (2) @(negedge core_clk);
    check_outputs();
    $display("next request %0d to %0d reg_clk cycles after reg_ack", gap_min + 1, gap_max + 1);
  endtask

  // resets at minimum length, alone and together, from random states in mid-traffic
  task automatic test_random_resets();
    $display("random resets");
    for (iteration = 0; iteration < 120; iteration++) begin
      set_idle($urandom_range(3) != 0);
      drive_events($urandom_range(50), $urandom_range(40));
      repeat ($urandom_range(4)) begin
        addr = $urandom_range(3) == 0 ? 8'($urandom) : 8'($urandom_range(8'h1F));
        if ($urandom_range(1) == 0) begin
          read_check(addr);
        end else if (addr != 8'h1E || $urandom_range(3) == 0) begin
          write_check(addr, $urandom);
        end
      end

      // a read in flight when the resets come
      kind = $urandom_range(2);
      addr = $urandom_range(1) == 0 ? 8'h04 : 8'h10;
      value_before = expected_read(addr);
      acks_before = acks;
      delay = real'($urandom_range(80000)) / 1000.0;
      fork
        transfer(1'b0, addr, '0, 1'b0, result_data, result_error, result_done);
        begin
          wait (reg_req === 1'b1);
          #(delay);
          transfer_abort = kind != 0;
          if (kind != 1) begin
            #(real'($urandom_range(20000)) / 1000.0);
            core_reset(RESET_CYCLES + ($urandom_range(1) == 0 ? 0 : $urandom_range(24)));
          end
        end
        begin
          wait (reg_req === 1'b1);
          #(delay);
          if (kind != 0) begin
            #(real'($urandom_range(20000)) / 1000.0);
            reg_reset(RESET_CYCLES + ($urandom_range(1) == 0 ? 0 : $urandom_range(3)));
          end
        end
      join
      transfer_abort = 1'b0;
      if (kind != 1) begin
        model_reset();
      end
      value_after = expected_read(addr);
      if (acks - acks_before != int'(result_done)) begin
        fail($sformatf("%0d acknowledges for one transfer", acks - acks_before));
      end
      if (kind == 0 && !result_done) begin
        fail("read cut by core reset not completed");
      end
      if (result_done && !(result_data === value_before || result_data === value_after)) begin
        fail($sformatf("read of 0x%02h cut by reset kind %0d returned %h, expected %h or %h", addr, kind, result_data, value_before, value_after));
      end
      errors_before = errors;
      read_check(8'h00);
      if (errors != errors_before) begin
        $display("after reset kind %0d, %0.3f ns into the read of 0x%02h", kind, delay, addr);
      end
      check_outputs();
    end
    set_idle(1'b1);
    read_all();
  endtask

  initial begin
    quiet_events();
    model_reset();
    $display("core_clk period %0.3f ns, reg_clk phase %0.3f ns", core_period, reg_phase);
    irq_edges_max = core_period * 4 < REG_PERIOD ? 4 : 5;

    // both resets at minimum length from the random power-up state
    fork
      core_reset(RESET_CYCLES);
      reg_reset(RESET_CYCLES);
    join
    model_reset();
    checking = 1'b1;

    // access in the first reg_clk cycle after the reset
    transfer(1'b0, 8'h00, '0, 1'b1, result_data, result_error, result_done);
    if (result_data !== BLOCK_ID || result_error !== 1'b0) begin
      fail($sformatf("first access after reset: %h err %b", result_data, result_error));
    end
    check_outputs();

    // reset values and error on unmapped addresses
    $display("reset values");
    read_all();

    test_read_write();
    test_access_rules();
    test_counters();
    test_interrupt();
    test_back_to_back();
    test_core_reset_requests();
    test_core_reset_sweep();
    test_reset_after_acknowledge();
    test_register_reset_sweep();
    test_random_resets();

    wait_reg_cycles(10);
    $display("%0d acknowledges", acks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
