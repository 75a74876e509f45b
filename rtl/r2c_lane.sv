module r2c_lane
  import r2c_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // schema and projection
  input  logic [ATTRS-1:0][DESC_BITS-1:0]   descriptor,
  input  logic [6:0]                        natts,
  input  logic [COLUMNS-1:0][5:0]           proj_attr,
  input  logic [3:0]                        proj_count,

  // tuples from the dispatcher
  input  logic                              tuple_valid,
  input  tuple_t                            tuple,
  output logic                              tuple_ready,
  output logic                              tuple_done,
  output logic                              tuple_done_buffer,

  // line fetch
  output logic                              read_valid,
  output line_addr_t                        read_addr,
  output logic [TAG_BITS-1:0]               read_tag,
  input  logic                              read_grant,
  input  logic [1:0]                        line_valid,
  input  logic [1:0][2:0]                   line_reader,
  input  logic [1:0][TAG_BITS-1:0]          line_tag,
  input  logic [1:0][STAMP_BITS-1:0]        line_stamp,
  input  logic [1:0][255:0]                 line_data,
  input  logic [STAMP_BITS-1:0]             cycle_stamp,
  output logic                              fetch_done,
  output logic [STAMP_BITS-1:0]             fetch_cycles,

  // writes to the crossbar
  output logic                              write_valid,
  output column_write_t                     write,
  input  logic                              write_ready,

  output logic                              idle,
  output logic                              stall,
  output logic                              tuple_malformed,
  output logic                              row_overflow
);

  // row context of the tuples in flight, by tuple id
  logic [1:0]        context_valid;
  logic [1:0]        context_buffer;
  logic [1:0]        context_half;
  logic [1:0][6:0]   context_row;
  logic [1:0][8:0]   context_slot;
  logic [1:0][13:0]  context_seq;
  logic              accept_id;
  logic              accept;
  logic              drop_valid;
  logic              drop_id;

  // next tuple, taken while the walk runs
  logic              next_valid;
  logic              next_buffer;
  logic [12:0]       next_offset;
  logic [12:0]       next_length;
  logic [1:0]        next_base;
  logic [7:0]        next_tail;
  logic [7:0]        next_first;
  logic [1:0]        next_slot;
  logic [1:0]        next_reach;
  logic [7:0]        accept_span;
  logic [1:0]        ring_next;
  logic [1:0]        accept_first;
  logic [7:0]        accept_tail;
  logic [1:0]        accept_base;

  // the header line of a new tuple goes into the slot after the previous tuple's last line
  assign tuple_ready = ~next_valid & ~context_valid[accept_id];
  assign accept = tuple_valid & tuple_ready;
  // line spans are counted from the line of lp_off, which keeps the adders short
  assign accept_first = tuple.offset[6:5] + {1'b0, tuple.offset[4]};
  assign accept_tail = 8'(({8'd0, tuple.offset[4:0]} + tuple.length - 13'd1) >> 5);
  assign accept_base = ring_next - accept_first;
  assign accept_span = accept_tail - {7'd0, tuple.offset[4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_id <= 1'b0;
      ring_next <= 2'd0;
      next_slot <= 2'd0;
    end else if (accept) begin
      accept_id <= ~accept_id;
      ring_next <= accept_base + tuple.offset[6:5] + accept_tail[1:0] + 2'd1;
      next_slot <= ring_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      next_buffer <= tuple.buffer;
      next_offset <= tuple.offset;
      next_length <= tuple.length;
      next_base <= accept_base;
      next_first <= tuple.offset[12:5] + {7'd0, tuple.offset[4]};
      next_reach <= (accept_span[7:2] != 6'd0) ? 2'd3 : accept_span[1:0];
      next_tail <= accept_tail;
      context_buffer[accept_id] <= tuple.buffer;
      context_half[accept_id] <= tuple.half;
      context_row[accept_id] <= tuple.row;
      context_slot[accept_id] <= tuple.slot;
      context_seq[accept_id] <= tuple.page_seq;
    end
  end

  for (genvar id = 0; id < 2; id++) begin : g_context
    always_ff @(posedge clk) begin
      if (rst) begin
        context_valid[id] <= 1'b0;
      end else if (accept & (accept_id == 1'(id))) begin
        context_valid[id] <= 1'b1;
      end else if (drop_valid & (drop_id == 1'(id))) begin
        context_valid[id] <= 1'b0;
      end
    end
  end

  // walk entry
  logic        walk_id;
  logic        start;
  logic        walk_busy;
  logic        walk_finish;
  logic        walk_buffer;
  logic [12:0] walk_offset;
  logic [12:0] walk_length;
  logic [1:0]  walk_base;
  logic [7:0]  walk_tail;

  assign start = next_valid & (~walk_busy | walk_finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      walk_id <= 1'b1;
    end else begin
      if (accept) begin
        next_valid <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end
      if (start) begin
        walk_id <= ~walk_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_buffer <= next_buffer;
      walk_offset <= next_offset;
      walk_length <= next_length;
      walk_base <= next_base;
      walk_tail <= next_tail;
    end
  end

  // window and read port
  logic           fill_valid;
  logic [1:0]     fill_slot;
  logic [6:0]     read_index;
  logic [127:0]   read_pair;
  logic [63:0]    read_bytes;
  logic           walk_read;
  logic [6:0]     walk_index;
  logic [6:0]     job_index;
  logic [3:0]     tag_valid;
  logic [3:0]     tag_owner;
  logic [3:0][7:0] tag_line;

  // the walk takes the port when it asks, and yields for a cycle after a miss so that jobs drain
  assign read_index = walk_read ? walk_index : job_index;

  r2c_lane_window #(
    .INDEX (INDEX)
  ) u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .line_reader  (line_reader),
    .line_tag     (line_tag),
    .line_stamp   (line_stamp),
    .line_data    (line_data),
    .cycle_stamp  (cycle_stamp),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fetch_done   (fetch_done),
    .fetch_cycles (fetch_cycles),
    .read_index   (read_index),
    .read_pair    (read_pair),
    .read_bytes   (read_bytes)
  );

  // walk
  logic        window_want;
  logic [7:0]  window_low;
  logic [1:0]  window_slot;
  logic [1:0]  window_reach;
  logic        window_past;
  logic        push;
  logic        push_cancel;
  logic        push_ready;
  logic        push_varlen;
  logic        push_present;
  logic        push_overflow;
  logic        push_last;
  logic        push_malformed;
  logic [3:0]  push_length;
  logic [6:0]  push_index;
  logic [7:0]  push_line;
  logic        push_spans;

  r2c_lane_walk u_walk (
    .clk            (clk),
    .rst            (rst),
    .descriptor     (descriptor),
    .proj_attr      (proj_attr),
    .proj_count     (proj_count),
    .start          (start),
    .start_line     (next_first),
    .start_slot     (next_slot),
    .start_reach    (next_reach),
    .tuple_id       (walk_id),
    .tuple_offset   (walk_offset),
    .tuple_length   (walk_length),
    .tuple_base     (walk_base),
    .tuple_tail     (walk_tail),
    .busy           (walk_busy),
    .finish         (walk_finish),
    .read_request   (walk_read),
    .read_index     (walk_index),
    .read_pair      (read_pair),
    .read_byte      (read_bytes[7:0]),
    .tag_valid      (tag_valid),
    .tag_owner      (tag_owner),
    .tag_line       (tag_line),
    .window_want    (window_want),
    .window_low     (window_low),
    .window_slot    (window_slot),
    .window_reach   (window_reach),
    .window_past    (window_past),
    .push           (push),
    .push_cancel    (push_cancel),
    .push_ready     (push_ready),
    .push_varlen    (push_varlen),
    .push_present   (push_present),
    .push_overflow  (push_overflow),
    .push_last      (push_last),
    .push_malformed (push_malformed),
    .push_length    (push_length),
    .push_index     (push_index),
    .push_line      (push_line),
    .push_spans     (push_spans)
  );

  // extraction and row writes
  logic        job_want;
  logic        job_id;
  logic [1:0]  job_slot;
  logic [7:0]  job_line;
  logic        job_spans;
  logic [3:0]  job_lock;
  logic        drop_busy;
  logic        row_busy;

  r2c_lane_row u_row (
    .clk             (clk),
    .rst             (rst),
    .push            (push),
    .push_cancel     (push_cancel),
    .push_ready      (push_ready),
    .push_id         (walk_id),
    .push_varlen     (push_varlen),
    .push_present    (push_present),
    .push_overflow   (push_overflow),
    .push_last       (push_last),
    .push_malformed  (push_malformed),
    .push_length     (push_length),
    .push_index      (push_index),
    .push_line       (push_line),
    .push_spans      (push_spans),
    .job_want        (job_want),
    .job_id          (job_id),
    .job_slot        (job_slot),
    .job_line        (job_line),
    .job_spans       (job_spans),
    .job_lock        (job_lock),
    .job_index       (job_index),
    .walk_read       (walk_read),
    .read_pair       (read_pair),
    .read_bytes      (read_bytes),
    .tag_valid       (tag_valid),
    .tag_owner       (tag_owner),
    .tag_line        (tag_line),
    .context_half    (context_half),
    .context_row     (context_row),
    .context_slot    (context_slot),
    .context_seq     (context_seq),
    .drop_busy       (drop_busy),
    .drop_valid      (drop_valid),
    .drop_id         (drop_id),
    .write_valid     (write_valid),
    .write           (write),
    .write_ready     (write_ready),
    .busy            (row_busy),
    .stall           (stall),
    .tuple_malformed (tuple_malformed),
    .row_overflow    (row_overflow)
  );

  // line fetch
  logic fetch_busy;

  r2c_lane_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .walk_want         (window_want),
    .walk_id           (walk_id),
    .walk_buffer       (walk_buffer),
    .walk_slot         (window_slot),
    .walk_low          (window_low),
    .walk_reach        (window_reach),
    .walk_past         (window_past),
    .next_want         (next_valid),
    .next_id           (~walk_id),
    .next_buffer       (next_buffer),
    .next_slot         (next_slot),
    .next_first        (next_first),
    .next_reach        (next_reach),
    .job_want          (job_want),
    .job_id            (job_id),
    .job_buffer        (context_buffer[job_id]),
    .job_slot          (job_slot),
    .job_line          (job_line),
    .job_spans         (job_spans),
    .job_lock          (job_lock),
    .drop_valid        (drop_valid),
    .drop_id           (drop_id),
    .drop_buffer       (context_buffer[drop_id]),
    .drop_busy         (drop_busy),
    .tuple_done        (tuple_done),
    .tuple_done_buffer (tuple_done_buffer),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_tag          (read_tag),
    .read_grant        (read_grant),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .tag_valid         (tag_valid),
    .tag_owner         (tag_owner),
    .tag_line          (tag_line),
    .busy              (fetch_busy)
  );

  assign idle = ~(|context_valid) & ~row_busy & ~fetch_busy;

endmodule
