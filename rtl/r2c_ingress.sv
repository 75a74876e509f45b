module r2c_ingress
  import r2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,

  // page stream, straight from the ports
  input  logic [255:0]         page_tdata,
  input  logic                 page_tvalid,
  input  logic                 page_tlast,
  input  logic                 page_tuser,
  output logic                 page_tready,

  // page store writes, one queue per bank (0 even lines, 1 odd lines)
  output logic [1:0]           store_write_valid,
  output logic [1:0]           store_write_urgent,
  output logic [1:0][7:0]      store_write_addr,
  output logic [1:0][255:0]    store_write_data,
  input  logic [1:0]           store_write_ready,

  // page-done tokens, in page order
  output logic                 token_valid,
  output token_t               token,
  input  logic                 token_ready,

  // page buffer released by the dispatcher
  input  logic [1:0]           buffer_release,

  output logic                 idle,
  output logic                 page_accepted,
  output logic                 page_rejected
);

  localparam int BEAT_BITS = 259;
  localparam int ENTRY_BITS = 265;
  localparam int QUEUE_DEPTH = 4;

  // port side
  logic [1:0] buffer_busy;
  logic port_ready;
  logic port_transfer;
  logic port_boundary;
  logic port_buffer;
  logic start_buffer;
  logic beat_buffer_in;

  assign page_tready = port_ready;
  assign port_transfer = page_tvalid & port_ready;

  // buffer 0 when both are free
  assign start_buffer = buffer_busy[0];
  assign beat_buffer_in = port_boundary ? start_buffer : port_buffer;

  // stream register slice
  logic                 slice_in_ready;
  logic                 slice_valid;
  logic                 slice_ready;
  logic [BEAT_BITS-1:0] slice_data;

  r2c_skid #(
    .WIDTH (BEAT_BITS)
  ) u_slice (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (port_transfer),
    .in_ready  (slice_in_ready),
    .in_data   ({beat_buffer_in, page_tuser, page_tlast, page_tdata}),
    .out_valid (slice_valid),
    .out_ready (slice_ready),
    .out_data  (slice_data)
  );

  // buffers, claimed at the first beat of a page on the port
  logic [1:0] buffer_claim;
  logic [1:0] buffer_busy_next;

  assign buffer_claim[0] = port_transfer & port_boundary & ~start_buffer;
  assign buffer_claim[1] = port_transfer & port_boundary & start_buffer;
  assign buffer_busy_next = (buffer_busy | buffer_claim) & ~buffer_release;

  // enable falls and flush requests
  logic enable_last;
  logic enable_fall;
  logic flush_pending;
  logic flush_pending_next;
  logic flush_sent;

  assign enable_fall = enable_last & ~enable;
  assign flush_pending_next = enable_fall | (flush_pending & ~flush_sent);

  // page_tready predicts the slice's in_ready (its spare entry is full exactly when out_valid is set
  // and in_ready is clear) and also closes at a page start that may not begin. The slice is fed only
  // with accepted beats, so no beat of a held page is taken.
  logic port_boundary_next;
  logic start_allowed;
  logic port_open;
  logic slice_spare_load;
  logic port_ready_next;

  assign port_boundary_next = port_transfer ? page_tlast : port_boundary;
  assign start_allowed = enable & ~flush_pending_next & ~(&buffer_busy_next);
  assign port_open = ~port_boundary_next | start_allowed;
  assign slice_spare_load = port_transfer & slice_valid & ~slice_ready;
  assign port_ready_next = port_open & ~slice_spare_load & (slice_ready | ~slice_valid | slice_in_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
      port_boundary <= 1'b1;
      buffer_busy <= 2'b00;
      enable_last <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      port_ready <= port_ready_next;
      port_boundary <= port_boundary_next;
      buffer_busy <= buffer_busy_next;
      enable_last <= enable;
      flush_pending <= flush_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_transfer) begin
      port_buffer <= beat_buffer_in;
    end
  end

  // beat at the slice output
  logic [255:0] beat_data;
  logic         beat_tlast;
  logic         beat_tuser;
  logic         beat_buffer;

  assign beat_data = slice_data[255:0];
  assign beat_tlast = slice_data[256];
  assign beat_tuser = slice_data[257];
  assign beat_buffer = slice_data[258];

  // framing
  logic       header_ok;
  logic       discarding;
  logic [7:0] beat_index;
  logic       unit_active;
  logic       beat_take;
  logic       unit_end;
  logic       last_line;
  logic       unit_accepted;
  logic [1:0] queue_space;
  logic [1:0] queue_push;

  assign unit_active = discarding | (beat_index != 8'd0);
  assign slice_ready = discarding | queue_space[beat_index[0]];
  assign beat_take = slice_valid & slice_ready;
  assign unit_end = beat_take & beat_tlast;
  assign last_line = beat_index == 8'hff;
  assign unit_accepted = ~discarding & last_line & header_ok;
  assign queue_push[0] = beat_take & ~discarding & ~beat_index[0];
  assign queue_push[1] = beat_take & ~discarding & beat_index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b0;
      beat_index <= '0;
    end else if (beat_take) begin
      if (beat_tlast) begin
        discarding <= 1'b0;
        beat_index <= '0;
      end else if (~discarding) begin
        discarding <= last_line;
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  // page header on the first beat
  logic [15:0] pd_lower;
  logic [15:0] pd_upper;
  logic [15:0] pd_special;
  logic [15:0] pd_pagesize;
  logic [15:0] pointer_bytes;
  logic        header_good;
  logic [8:0]  header_lp_count;
  logic [13:0] header_upper;
  logic [13:0] header_special;

  assign pd_lower = beat_data[111:96];
  assign pd_upper = beat_data[127:112];
  assign pd_special = beat_data[143:128];
  assign pd_pagesize = beat_data[159:144];
  assign pointer_bytes = pd_lower - 16'd24;

  // at most 291 line pointers, so pd_lower <= 24 + 4 * 291
  assign header_good = (pd_pagesize == 16'h2004)
                     & (pd_lower >= 16'd24)
                     & (pd_lower <= pd_upper)
                     & (pd_upper <= pd_special)
                     & (pd_special <= 16'd8192)
                     & (pd_lower[1:0] == 2'b00)
                     & (pd_lower <= 16'd1188);

  always_ff @(posedge clk) begin
    if (beat_take & ~unit_active) begin
      header_ok <= header_good;
      header_lp_count <= pointer_bytes[10:2];
      header_upper <= pd_upper[13:0];
      header_special <= pd_special[13:0];
    end
  end

  // page sequence number
  logic [13:0] page_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_seq <= '0;
    end else if (unit_end) begin
      page_seq <= page_seq + 1'b1;
    end
  end

  // even and odd line queues
  logic [1:0][QUEUE_DEPTH-1:0] entry_valid;
  logic [1:0][1:0]             write_pointer;
  logic [1:0][1:0]             read_pointer;
  logic [1:0]                  queue_full;
  logic [1:0]                  queue_pop;
  logic [1:0][QUEUE_DEPTH-1:0] entry_parity;
  logic [ENTRY_BITS-1:0]       new_entry;

  assign new_entry = {page_seq[0], beat_buffer, beat_index[7:1], beat_data};

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    logic [ENTRY_BITS-1:0] head;

    assign queue_full[bank] = &entry_valid[bank];
    assign queue_space[bank] = ~queue_full[bank] | store_write_ready[bank];
    assign queue_pop[bank] = store_write_valid[bank] & store_write_ready[bank];

    assign store_write_valid[bank] = |entry_valid[bank];
    assign store_write_urgent[bank] = queue_full[bank];
    assign store_write_addr[bank] = head[263:256];
    assign store_write_data[bank] = head[255:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[bank] <= '0;
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
      end else begin
        if (queue_push[bank]) begin
          write_pointer[bank] <= write_pointer[bank] + 1'b1;
        end
        if (queue_pop[bank]) begin
          read_pointer[bank] <= read_pointer[bank] + 1'b1;
        end
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if (queue_push[bank] & (write_pointer[bank] == 2'(slot))) begin
            entry_valid[bank][slot] <= 1'b1;
          end else if (queue_pop[bank] & (read_pointer[bank] == 2'(slot))) begin
            entry_valid[bank][slot] <= 1'b0;
          end
        end
      end
    end

    // each entry is clocked only when it is filled
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      r2c_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push[bank] & (write_pointer[bank] == 2'(slot))),
        .force_open  (rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= new_entry;
      end

      assign entry_parity[bank][slot] = stored[ENTRY_BITS-1];
    end

    always_comb begin
      case (read_pointer[bank])
        2'd0: head = g_entry[0].stored;
        2'd1: head = g_entry[1].stored;
        2'd2: head = g_entry[2].stored;
        default: head = g_entry[3].stored;
      endcase
    end
  end

  // page-done tokens, held until every write of their page has left the queues
  token_t      token_entry [2];
  token_t      unit_token;
  token_t      flush_token;
  logic        token_head;
  logic        token_tail;
  logic [1:0]  token_count;
  logic        head_parity;
  logic        head_writes_pending;
  logic        head_ready;
  logic        flush_ready;
  logic        token_pop;

  always_comb begin
    unit_token.kind = unit_accepted ? TOKEN_PAGE : TOKEN_REJECT;
    unit_token.buffer = beat_buffer;
    unit_token.end_of_batch = beat_tuser;
    unit_token.lp_count = header_lp_count;
    unit_token.pd_upper = header_upper;
    unit_token.pd_special = header_special;
    unit_token.page_seq = page_seq;
  end

  always_comb begin
    flush_token = '0;
    flush_token.kind = TOKEN_FLUSH;
  end

  // only the oldest two pages can hold writes, so the low bit of the sequence number tells them apart
  always_comb begin
    head_parity = token_entry[token_head].page_seq[0];
    head_writes_pending = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (entry_valid[bank][slot] & (entry_parity[bank][slot] == head_parity)) begin
          head_writes_pending = 1'b1;
        end
      end
    end
  end

  assign head_ready = (token_count != 2'd0) & ~head_writes_pending;
  assign flush_ready = flush_pending & (token_count == 2'd0) & port_boundary & ~slice_valid & ~unit_active;
  assign token_valid = head_ready | flush_ready;
  assign token = (token_count != 2'd0) ? token_entry[token_head] : flush_token;
  assign token_pop = head_ready & token_ready;
  assign flush_sent = flush_ready & token_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_head <= 1'b0;
      token_tail <= 1'b0;
      token_count <= '0;
    end else begin
      if (unit_end) begin
        token_tail <= ~token_tail;
      end
      if (token_pop) begin
        token_head <= ~token_head;
      end
      token_count <= token_count + 2'(unit_end) - 2'(token_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_end) begin
      token_entry[token_tail] <= unit_token;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      page_accepted <= 1'b0;
      page_rejected <= 1'b0;
    end else begin
      page_accepted <= unit_end & unit_accepted;
      page_rejected <= unit_end & ~unit_accepted;
    end
  end

  assign idle = ~unit_active
              & ~slice_valid
              & port_boundary
              & (token_count == 2'd0)
              & ~flush_pending
              & ~(|entry_valid);

endmodule
