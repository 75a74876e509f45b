`timescale 1ns/1ps

module r2c_store_path_tb;
  import r2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  // page stream
  logic         enable;
  logic [255:0] page_tdata;
  logic         page_tvalid;
  logic         page_tlast;
  logic         page_tuser;
  logic         page_tready;

  // ingress to page store and dispatcher
  logic [1:0]        store_write_valid;
  logic [1:0]        store_write_urgent;
  logic [1:0][7:0]   store_write_addr;
  logic [1:0][255:0] store_write_data;
  logic [1:0]        store_write_ready;
  logic              token_valid;
  token_t            token;
  logic              token_ready;
  logic [1:0]        buffer_release;
  logic              ingress_idle;
  logic              page_accepted;
  logic              page_rejected;

  // page store
  logic [READERS-1:0]               read_valid;
  line_addr_t [READERS-1:0]         read_addr;
  logic [READERS-1:0][TAG_BITS-1:0] read_tag;
  logic [READERS-1:0]               read_grant;
  logic [1:0]                       line_valid;
  logic [1:0][2:0]                  line_reader;
  logic [1:0][TAG_BITS-1:0]         line_tag;
  logic [1:0][STAMP_BITS-1:0]       line_stamp;
  logic [1:0][255:0]                line_data;
  logic [STAMP_BITS-1:0]            cycle_stamp;
  logic [1:0]                       bank_busy;

  // dispatcher
  logic [LANES-1:0] tuple_valid;
  tuple_t           tuple;
  logic [LANES-1:0] tuple_ready;
  logic [LANES-1:0] tuple_done;
  logic [LANES-1:0] tuple_done_buffer;
  logic [LANES-1:0] row_done;
  logic [LANES-1:0] row_done_half;
  logic             half_valid;
  half_t            half_info;
  logic             half_ready;
  logic [1:0]       half_drained;
  logic             dispatch_idle;
  logic             pointer_malformed;

  r2c_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enable             (enable),
    .page_tdata         (page_tdata),
    .page_tvalid        (page_tvalid),
    .page_tlast         (page_tlast),
    .page_tuser         (page_tuser),
    .page_tready        (page_tready),
    .store_write_valid  (store_write_valid),
    .store_write_urgent (store_write_urgent),
    .store_write_addr   (store_write_addr),
    .store_write_data   (store_write_data),
    .store_write_ready  (store_write_ready),
    .token_valid        (token_valid),
    .token              (token),
    .token_ready        (token_ready),
    .buffer_release     (buffer_release),
    .idle               (ingress_idle),
    .page_accepted      (page_accepted),
    .page_rejected      (page_rejected)
  );

  r2c_page_store u_page_store (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (store_write_valid),
    .write_urgent (store_write_urgent),
    .write_addr   (store_write_addr),
    .write_data   (store_write_data),
    .write_ready  (store_write_ready),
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

  r2c_dispatch u_dispatch (
    .clk               (clk),
    .rst               (rst),
    .token_valid       (token_valid),
    .token             (token),
    .token_ready       (token_ready),
    .buffer_release    (buffer_release),
    .read_valid        (read_valid[DISPATCH_READER]),
    .read_addr         (read_addr[DISPATCH_READER]),
    .read_tag          (read_tag[DISPATCH_READER]),
    .read_grant        (read_grant[DISPATCH_READER]),
    .line_valid        (line_valid),
    .line_reader       (line_reader),
    .line_tag          (line_tag),
    .line_data         (line_data),
    .tuple_valid       (tuple_valid),
    .tuple             (tuple),
    .tuple_ready       (tuple_ready),
    .tuple_done        (tuple_done),
    .tuple_done_buffer (tuple_done_buffer),
    .row_done          (row_done),
    .row_done_half     (row_done_half),
    .half_valid        (half_valid),
    .half_info         (half_info),
    .half_ready        (half_ready),
    .half_drained      (half_drained),
    .idle              (dispatch_idle),
    .pointer_malformed (pointer_malformed)
  );

  // workload of 64 tuples of 120 bytes a page, each walked in 20 cycles
  localparam int PAGES = 24;
  localparam int TUPLES = 64;
  localparam int TUPLE_BYTES = 120;
  localparam int WALK_CYCLES = 20;
  localparam int WINDOW_LINES = 4;
  localparam int DRAIN_CYCLES = 565;

  int     seed;
  int     errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  logic [255:0] page_image [PAGES][256];

  task automatic build_pages();
    for (int page = 0; page < PAGES; page++) begin
      int upper;
      for (int line = 0; line < 256; line++) begin
        for (int word = 0; word < 8; word++) begin
          page_image[page][line][32 * word +: 32] = $urandom;
        end
      end
      upper = 8192 - TUPLES * TUPLE_BYTES;
      page_image[page][0][111:96] = 16'(24 + 4 * TUPLES);
      page_image[page][0][127:112] = 16'(upper);
      page_image[page][0][143:128] = 16'd8192;
      page_image[page][0][159:144] = 16'h2004;
      for (int i = 0; i < TUPLES; i++) begin
        int offset;
        offset = 8192 - (i + 1) * TUPLE_BYTES;
        page_image[page][(6 + i) / 8][32 * ((6 + i) % 8) +: 32] = {15'(TUPLE_BYTES), 2'd1, 15'(offset)};
      end
    end
  endtask

  // host, streaming without gaps
  int     host_page = 0;
  int     host_beat = 0;
  longint page_first_beat [PAGES];

  always @(negedge clk) begin
    if (!rst && host_page < PAGES) begin
      page_tvalid = 1'b1;
      page_tdata = page_image[host_page][host_beat];
      page_tlast = (host_beat == 255);
      page_tuser = 1'b0;
    end else begin
      page_tvalid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst && page_tvalid && page_tready) begin
      if (host_beat == 0) begin
        page_first_beat[host_page] = cycle;
      end
      if (host_beat == 255) begin
        host_beat = 0;
        host_page++;
      end else begin
        host_beat++;
      end
    end
  end

  // lanes with two tuple slots, lines fetched ahead into a four-line window and a walk of fixed length
  typedef struct {
    logic [3:0]  id;
    logic [13:0] page_seq;
    logic        buffer;
    logic        half;
    int          first_line;
    int          last_line;
    int          next_fetch;
    int          arrived;
  } lane_tuple_t;

  typedef struct {
    int     lane;
    longint due;
    logic   half;
  } row_event_t;

  lane_tuple_t lane_slot [LANES][2];
  int          lane_count [LANES];
  int          lane_walk [LANES];
  logic        lane_walking [LANES];
  int          lane_in_flight [LANES];
  logic        lane_request [LANES];
  line_addr_t  lane_request_addr [LANES];
  logic [3:0]  lane_request_id [LANES];
  logic [3:0]  lane_next_id [LANES];
  row_event_t  row_events [$];

  int tuples_done = 0;
  int lines_fetched = 0;
  int fetch_latency_errors = 0;
  int busy_window [2];
  longint window_start = 0;
  longint window_end = 0;

  // reads and walks change on the falling edge
  always @(negedge clk) begin
    tuple_done = '0;
    row_done = '0;
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // walk
        if (lane_count[lane] > 0) begin
          if (!lane_walking[lane] && lane_slot[lane][0].arrived > 0) begin
            lane_walking[lane] = 1'b1;
            lane_walk[lane] = WALK_CYCLES;
          end
          if (lane_walking[lane]) begin
            if (lane_walk[lane] > 0) begin
              lane_walk[lane]--;
            end
            if (lane_walk[lane] == 0
                && lane_slot[lane][0].arrived == lane_slot[lane][0].last_line - lane_slot[lane][0].first_line + 1) begin
              row_event_t event_entry;
              tuple_done[lane] = 1'b1;
              tuple_done_buffer[lane] = lane_slot[lane][0].buffer;
              event_entry.lane = lane;
              event_entry.half = lane_slot[lane][0].half;
              event_entry.due = cycle + 6;
              row_events.push_back(event_entry);
              lane_slot[lane][0] = lane_slot[lane][1];
              lane_count[lane]--;
              lane_walking[lane] = 1'b0;
              tuples_done++;
            end
          end
        end
        tuple_ready[lane] = lane_count[lane] < 2;

        // next line to fetch, oldest tuple first, while the window has room
        if (!lane_request[lane]) begin
          for (int k = 0; k < lane_count[lane]; k++) begin
            if (!lane_request[lane] && lane_slot[lane][k].next_fetch <= lane_slot[lane][k].last_line
                && lane_in_flight[lane] < WINDOW_LINES) begin
              lane_request[lane] = 1'b1;
              lane_request_addr[lane].buffer = lane_slot[lane][k].buffer;
              lane_request_addr[lane].line = 8'(lane_slot[lane][k].next_fetch);
              lane_request_id[lane] = lane_slot[lane][k].id;
            end
          end
        end
        read_valid[lane] = lane_request[lane];
        read_addr[lane] = lane_request_addr[lane];
        read_tag[lane] = lane_request_id[lane];
      end
      for (int k = row_events.size() - 1; k >= 0; k--) begin
        if (row_events[k].due == cycle) begin
          row_done[row_events[k].lane] = 1'b1;
          row_done_half[row_events[k].lane] = row_events[k].half;
          row_events.delete(k);
        end
      end
    end
  end

  // grants, lines and tuples on the rising edge
  int last_page_seen = -1;

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_valid[lane] && read_grant[lane]) begin
          for (int slot = 0; slot < lane_count[lane]; slot++) begin
            if (lane_slot[lane][slot].id == lane_request_id[lane]) begin
              lane_slot[lane][slot].next_fetch++;
            end
          end
          lane_in_flight[lane]++;
          lane_request[lane] = 1'b0;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (line_valid[b] && line_reader[b] < LANES) begin
          int lane;
          int k;
          int line;
          lane = int'(line_reader[b]);
          k = -1;
          for (int slot = 0; slot < lane_count[lane]; slot++) begin
            if (lane_slot[lane][slot].id == line_tag[b]) begin
              k = slot;
            end
          end
          if (4'(cycle_stamp - line_stamp[b]) != 4'd3) begin
            fetch_latency_errors++;
            fail("line fetch not three cycles");
          end
          if (k < 0) begin
            fail($sformatf("line for lane %0d with an unknown tag", lane));
            k = 0;
          end
          line = lane_slot[lane][k].first_line + lane_slot[lane][k].arrived;
          if (line_data[b] !== page_image[lane_slot[lane][k].page_seq][line]) begin
            fail($sformatf("lane %0d line %0d of page %0d differs", lane, line, lane_slot[lane][k].page_seq));
          end
          lane_slot[lane][k].arrived++;
          lane_in_flight[lane]--;
          lines_fetched++;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (tuple_valid[lane] && tuple_ready[lane]) begin
          lane_tuple_t entry;
          entry.id = lane_next_id[lane];
          lane_next_id[lane]++;
          entry.page_seq = tuple.page_seq;
          entry.buffer = tuple.buffer;
          entry.half = tuple.half;
          entry.first_line = int'(tuple.offset) / 32;
          entry.last_line = (int'(tuple.offset) + int'(tuple.length) - 1) / 32;
          entry.next_fetch = entry.first_line;
          entry.arrived = 0;
          lane_slot[lane][lane_count[lane]] = entry;
          lane_count[lane]++;
        end
      end

      if (host_page >= 4 && window_start == 0) begin
        window_start = cycle;
      end
      if (window_start != 0 && host_page < PAGES - 2) begin
        for (int b = 0; b < 2; b++) begin
          if (bank_busy[b]) begin
            busy_window[b]++;
          end
        end
        window_end = cycle;
      end
      cycle++;
    end
  end

  // the drain model takes every half at once and drains it after a fixed time
  int drain_timer [2];

  always @(negedge clk) begin
    half_drained = '0;
    half_ready = 1'b1;
    for (int h = 0; h < 2; h++) begin
      if (drain_timer[h] > 0) begin
        drain_timer[h]--;
        if (drain_timer[h] == 0) begin
          half_drained[h] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && half_valid && half_ready) begin
      drain_timer[half_info.half] = DRAIN_CYCLES;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_pages();

    enable = 1'b1;
    page_tvalid = 1'b0;
    page_tdata = '0;
    page_tlast = 1'b0;
    page_tuser = 1'b0;
    read_valid = '0;
    read_addr = '0;
    read_tag = '0;
    tuple_ready = '0;
    tuple_done = '0;
    tuple_done_buffer = '0;
    row_done = '0;
    row_done_half = '0;
    half_ready = 1'b0;
    half_drained = '0;
    drain_timer[0] = 0;
    drain_timer[1] = 0;
    busy_window[0] = 0;
    busy_window[1] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] = 0;
      lane_walk[lane] = 0;
      lane_walking[lane] = 1'b0;
      lane_in_flight[lane] = 0;
      lane_request[lane] = 1'b0;
      lane_request_id[lane] = '0;
      lane_next_id[lane] = '0;
    end

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    while (tuples_done < PAGES * TUPLES) begin
      @(posedge clk);
      #0.1;
    end

    // close the last half so that the dispatcher ends idle
    @(negedge clk);
    enable = 1'b0;
    repeat (DRAIN_CYCLES + 100) @(posedge clk);
    #0.1;
    if (!ingress_idle || !dispatch_idle) begin
      fail("not idle at the end");
    end

    begin
      int span;
      int page_cycles;
      span = int'(page_first_beat[PAGES - 4] - page_first_beat[4]);
      page_cycles = span / (PAGES - 8);
      $display("FIGURE store_page_cycles %0d", page_cycles);
      $display("bank busy %0d%% and %0d%% over %0d cycles, %0d lines fetched", 100 * busy_window[0] / int'(window_end - window_start),
               100 * busy_window[1] / int'(window_end - window_start), window_end - window_start, lines_fetched);
      if (span > (PAGES - 8) * (64 * WALK_CYCLES + LANES - 1) / LANES + 20) begin
        fail($sformatf("page time %0d cycles above the lane bound", page_cycles));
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
    $display("BENCH FAIL watchdog: %0d tuples done", tuples_done);
    $finish;
  end

endmodule
