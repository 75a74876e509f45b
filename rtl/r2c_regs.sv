module r2c_regs
  import r2c_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // crossing from reg_clk
  input  logic                              request_flag,
  input  logic                              request_write,
  input  logic [7:0]                        request_addr,
  input  logic [31:0]                       request_wdata,
  output logic                              acknowledge_flag,
  output logic [31:0]                       response_rdata,
  output logic                              response_err,
  output logic                              irq_level,

  // configuration
  output logic                              enable,
  output logic [ATTRS-1:0][DESC_BITS-1:0]   descriptor,
  output logic [6:0]                        natts,
  output logic [COLUMNS-1:0][5:0]           proj_attr,
  output logic [3:0]                        proj_count,
  output logic [COLUMNS-1:0]                column_varlen,

  // status and events
  input  logic                              units_idle,
  input  logic                              page_accepted,
  input  logic                              page_rejected,
  input  logic                              pointer_malformed,
  input  logic [LANES-1:0]                  tuple_malformed,
  input  logic [LANES-1:0]                  row_overflow,
  input  logic                              chunk_sent,
  input  logic                              batch_end_sent,
  input  logic [1:0]                        buffer_release,
  input  logic [1:0]                        bank_busy,
  input  logic [LANES-1:0]                  lane_stall,
  input  logic                              drain_stall,
  input  logic [LANES-1:0]                  fetch_done,
  input  logic [LANES-1:0][STAMP_BITS-1:0]  fetch_cycles
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_NATTS = 8'h05;
  localparam logic [7:0] ADDR_PROJ_COUNT = 8'h06;
  localparam logic [7:0] ADDR_PERF_CLEAR = 8'h1E;

  typedef enum logic [1:0] {
    READ_ZERO,
    READ_CONTROL,
    READ_COUNTER,
    READ_SCHEMA
  } read_source_t;

  function automatic logic [2:0] count_lanes(logic [LANES-1:0] bits);
    count_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count_lanes = count_lanes + 3'(bits[lane]);
    end
  endfunction

  // request synchroniser
  logic request_seen;

  r2c_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_flag),
    .q   (request_seen)
  );

  // hold requests off for 32 cycles after a core reset, because an acknowledge
  // cut short by the reset can still be captured on reg_clk up to three of its
  // cycles later and the response must not change before then
  logic [5:0] resume_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_count <= '0;
    end else if (!resume_count[5]) begin
      resume_count <= resume_count + 6'd1;
    end
  end

  // access pipeline
  logic        access_start;
  logic        command_valid;
  logic        decode_valid;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [6:0]  command_wdata;

  assign access_start = request_seen & resume_count[5] & ~acknowledge_flag & ~command_valid & ~decode_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      decode_valid <= 1'b0;
      acknowledge_flag <= 1'b0;
    end else begin
      command_valid <= access_start;
      decode_valid <= command_valid;
      acknowledge_flag <= request_seen & (acknowledge_flag | decode_valid);
    end
  end

  // held request, sampled once the flag is seen
  always_ff @(posedge clk) begin
    if (access_start) begin
      command_write <= request_write;
      command_addr <= request_addr;
      command_wdata <= request_wdata[6:0];
    end
  end

  // address decode
  logic status_idle;
  logic status_active;
  logic config_valid;
  logic id_address;
  logic ctrl_address;
  logic status_address;
  logic irq_status_address;
  logic irq_enable_address;
  logic natts_address;
  logic proj_count_address;
  logic proj_attr_address;
  logic counter_address;
  logic perf_clear_address;
  logic schema_address;
  logic config_address;
  logic read_only_address;
  logic mapped_address;
  logic enable_refused;
  logic access_error;
  logic write_strobe;
  logic perf_clear;

  assign id_address = command_addr == ADDR_ID;
  assign ctrl_address = command_addr == ADDR_CTRL;
  assign status_address = command_addr == ADDR_STATUS;
  assign irq_status_address = command_addr == ADDR_IRQ_STATUS;
  assign irq_enable_address = command_addr == ADDR_IRQ_ENABLE;
  assign natts_address = command_addr == ADDR_NATTS;
  assign proj_count_address = command_addr == ADDR_PROJ_COUNT;
  assign proj_attr_address = command_addr[7:3] == 5'b00001;
  assign counter_address = command_addr[7:4] == 4'h1 && command_addr[2:0] < 3'd6;
  assign perf_clear_address = command_addr == ADDR_PERF_CLEAR;
  assign schema_address = command_addr[7:6] == 2'b01;

  assign config_address = natts_address | proj_count_address | proj_attr_address | schema_address;
  assign read_only_address = id_address | status_address | counter_address;
  assign mapped_address = read_only_address | config_address | ctrl_address | irq_status_address | irq_enable_address | perf_clear_address;
  assign enable_refused = ctrl_address & command_wdata[0] & ~config_valid;
  assign access_error = ~mapped_address | command_write & (read_only_address | config_address & ~status_idle | enable_refused);
  assign write_strobe = command_valid & command_write & ~access_error;
  assign perf_clear = write_strobe & perf_clear_address;

  // control and configuration
  logic [1:0] irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      irq_enable <= '0;
      natts <= '0;
      proj_count <= '0;
      proj_attr <= '0;
    end else if (write_strobe) begin
      if (ctrl_address) begin
        enable <= command_wdata[0];
      end
      if (irq_enable_address) begin
        irq_enable <= command_wdata[1:0];
      end
      if (natts_address) begin
        natts <= command_wdata[6:0];
      end
      if (proj_count_address) begin
        proj_count <= command_wdata[3:0];
      end
      if (proj_attr_address) begin
        proj_attr[command_addr[2:0]] <= command_wdata[5:0];
      end
    end
  end

  // schema descriptors, one clock gate per word
  for (genvar attribute = 0; attribute < ATTRS; attribute++) begin : g_descriptor
    logic                 word_write;
    logic                 word_clk;
    logic [DESC_BITS-1:0] word;

    assign word_write = write_strobe & schema_address & (command_addr[5:0] == 6'(attribute));

    r2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write),
      .force_open  (rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word <= '0;
      end else if (word_write) begin
        word <= command_wdata[DESC_BITS-1:0];
      end
    end

    assign descriptor[attribute] = word;
  end

  // configuration check and derived outputs
  logic config_check;

  always_comb begin
    config_check = natts != '0 && natts <= 7'd64 && proj_count != '0 && proj_count <= 4'd8;
    for (int column = 0; column < COLUMNS; column++) begin
      if (column < proj_count && {1'b0, proj_attr[column]} >= natts) begin
        config_check = 1'b0;
      end
    end
    for (int column = 1; column < COLUMNS; column++) begin
      if (column < proj_count && proj_attr[column] <= proj_attr[column - 1]) begin
        config_check = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid <= 1'b0;
      column_varlen <= '0;
    end else begin
      config_valid <= config_check;
      for (int column = 0; column < COLUMNS; column++) begin
        column_varlen[column] <= column < proj_count && descriptor[proj_attr[column]][DESC_VARLEN];
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
      status_active <= 1'b0;
    end else begin
      status_idle <= ~enable & units_idle;
      status_active <= ~units_idle;
    end
  end

  // event inputs
  logic                  accepted_step;
  logic                  rejected_step;
  logic                  pointer_step;
  logic [2:0]            malformed_step;
  logic [2:0]            overflow_step;
  logic                  chunk_step;
  logic [1:0]            bank_step;
  logic [2:0]            stall_step;
  logic                  drain_step;
  logic                  batch_end_event;
  logic                  error_event;
  logic                  release_event;
  logic [STAMP_BITS-1:0] fetch_candidate;
  logic [STAMP_BITS-1:0] fetch_latest;

  always_comb begin
    fetch_candidate = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fetch_done[lane] && fetch_cycles[lane] > fetch_candidate) begin
        fetch_candidate = fetch_cycles[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_step <= 1'b0;
      rejected_step <= 1'b0;
      pointer_step <= 1'b0;
      malformed_step <= '0;
      overflow_step <= '0;
      chunk_step <= 1'b0;
      bank_step <= '0;
      stall_step <= '0;
      drain_step <= 1'b0;
      batch_end_event <= 1'b0;
      error_event <= 1'b0;
      release_event <= 1'b0;
      fetch_latest <= '0;
    end else begin
      accepted_step <= page_accepted;
      rejected_step <= page_rejected;
      pointer_step <= pointer_malformed;
      malformed_step <= count_lanes(tuple_malformed);
      overflow_step <= count_lanes(row_overflow);
      chunk_step <= chunk_sent;
      bank_step <= bank_busy;
      stall_step <= count_lanes(lane_stall);
      drain_step <= drain_stall;
      batch_end_event <= batch_end_sent;
      error_event <= page_rejected | pointer_malformed | (|tuple_malformed);
      release_event <= |buffer_release;
      fetch_latest <= fetch_candidate;
    end
  end

  // interrupt
  logic [1:0] irq_status;
  logic [1:0] irq_clear;

  assign irq_clear = write_strobe && irq_status_address ? command_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= {error_event, batch_end_event} | irq_status & ~irq_clear;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // counters
  logic [31:0] pages_count;
  logic [31:0] rejected_count;
  logic [31:0] pointers_count;
  logic [31:0] malformed_count;
  logic [31:0] overflow_count;
  logic [31:0] chunks_count;
  logic [31:0] bank0_count;
  logic [31:0] bank1_count;
  logic [31:0] stall_count;
  logic [31:0] drain_count;

  r2c_regs_counter u_pages (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (accepted_step),
    .count (pages_count)
  );

  r2c_regs_counter u_rejected (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (rejected_step),
    .count (rejected_count)
  );

  r2c_regs_counter u_pointers (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (pointer_step),
    .count (pointers_count)
  );

  r2c_regs_counter #(
    .STEP_BITS (3)
  ) u_malformed (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (malformed_step),
    .count (malformed_count)
  );

  r2c_regs_counter #(
    .STEP_BITS (3)
  ) u_overflow (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (overflow_step),
    .count (overflow_count)
  );

  r2c_regs_counter u_chunks (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (chunk_step),
    .count (chunks_count)
  );

  r2c_regs_counter u_bank0 (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (bank_step[0]),
    .count (bank0_count)
  );

  r2c_regs_counter u_bank1 (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (bank_step[1]),
    .count (bank1_count)
  );

  r2c_regs_counter #(
    .STEP_BITS (3)
  ) u_stall (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (stall_step),
    .count (stall_count)
  );

  r2c_regs_counter u_drain (
    .clk   (clk),
    .rst   (rst),
    .clear (perf_clear),
    .step  (drain_step),
    .count (drain_count)
  );

  // page time and longest fetch
  // the release interval keeps running through PERF_CLEAR, so the first
  // release after a clear already gives a whole page time
  logic [31:0]           release_interval;
  logic                  release_seen;
  logic [31:0]           page_cycles;
  logic [STAMP_BITS-1:0] fetch_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_interval <= '0;
      release_seen <= 1'b0;
      page_cycles <= '0;
      fetch_max <= '0;
    end else begin
      if (release_event) begin
        release_interval <= 32'd1;
        release_seen <= 1'b1;
      end else begin
        release_interval <= release_interval + 32'd1;
      end

      if (perf_clear) begin
        page_cycles <= '0;
      end else if (release_event && release_seen) begin
        page_cycles <= release_interval;
      end

      if (perf_clear) begin
        fetch_max <= '0;
      end else if (fetch_latest > fetch_max) begin
        fetch_max <= fetch_latest;
      end
    end
  end

  // read decode
  read_source_t          read_source;
  logic [3:0]            read_index;
  logic [DESC_BITS-1:0]  schema_word;
  logic                  read_error;

  always_ff @(posedge clk) begin
    if (command_valid) begin
      read_error <= access_error;
      read_index <= command_addr[3:0];
      schema_word <= descriptor[command_addr[5:0]];
      if (command_write || access_error || perf_clear_address) begin
        read_source <= READ_ZERO;
      end else if (schema_address) begin
        read_source <= READ_SCHEMA;
      end else if (command_addr[4]) begin
        read_source <= READ_COUNTER;
      end else begin
        read_source <= READ_CONTROL;
      end
    end
  end

  // response
  logic [31:0] control_word;
  logic [31:0] counter_word;

  always_comb begin
    control_word = '0;
    case (read_index)
      4'h0: control_word = BLOCK_ID;
      4'h1: control_word[0] = enable;
      4'h2: control_word[1:0] = {status_active, status_idle};
      4'h3: control_word[1:0] = irq_status;
      4'h4: control_word[1:0] = irq_enable;
      4'h5: control_word[6:0] = natts;
      4'h6: control_word[3:0] = proj_count;
      default: control_word[5:0] = proj_attr[read_index[2:0]];
    endcase
  end

  always_comb begin
    counter_word = '0;
    case (read_index)
      4'h0: counter_word = pages_count;
      4'h1: counter_word = rejected_count;
      4'h2: counter_word = pointers_count;
      4'h3: counter_word = malformed_count;
      4'h4: counter_word = overflow_count;
      4'h5: counter_word = chunks_count;
      4'h8: counter_word = page_cycles;
      4'h9: counter_word[STAMP_BITS-1:0] = fetch_max;
      4'hA: counter_word = bank0_count;
      4'hB: counter_word = bank1_count;
      4'hC: counter_word = stall_count;
      4'hD: counter_word = drain_count;
      default: counter_word = '0;
    endcase
  end

  // held for the reg_clk side until the next request
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      response_err <= read_error;
      case (read_source)
        READ_CONTROL: response_rdata <= control_word;
        READ_COUNTER: response_rdata <= counter_word;
        READ_SCHEMA: response_rdata <= 32'(schema_word);
        default: response_rdata <= '0;
      endcase
    end
  end

endmodule
