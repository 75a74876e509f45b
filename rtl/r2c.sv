module r2c
  import r2c_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // page stream
  input  logic [255:0] page_tdata,
  input  logic         page_tvalid,
  input  logic         page_tlast,
  input  logic         page_tuser,
  output logic         page_tready,

  // chunk stream
  output logic [255:0] chunk_tdata,
  output logic         chunk_tvalid,
  output logic         chunk_tlast,
  input  logic         chunk_tready,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic         reg_irq,

  // test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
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

  // chains are stitched in the layout
  assign scan_out = '0;

  // register port and register file
  logic                             request_flag;
  logic                             request_write;
  logic [7:0]                       request_addr;
  logic [31:0]                      request_wdata;
  logic                             acknowledge_flag;
  logic [31:0]                      response_rdata;
  logic                             response_err;
  logic                             irq_level;
  logic                             enable;
  logic [ATTRS-1:0][DESC_BITS-1:0]  descriptor;
  logic [6:0]                       natts;
  logic [COLUMNS-1:0][5:0]          proj_attr;
  logic [3:0]                       proj_count;
  logic [COLUMNS-1:0]               column_varlen;

  r2c_reg_port u_reg_port (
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

  // unit status
  logic                         ingress_idle;
  logic                         dispatch_idle;
  logic [LANES-1:0]             lane_idle;
  logic                         xbar_idle;
  logic                         drain_idle;
  logic                         page_accepted;
  logic                         page_rejected;
  logic                         pointer_malformed;
  logic [LANES-1:0]             tuple_malformed;
  logic [LANES-1:0]             row_overflow;
  logic                         chunk_sent;
  logic                         batch_end_sent;
  logic [1:0]                   bank_busy;
  logic [LANES-1:0]             lane_stall;
  logic                         drain_stall;
  logic [LANES-1:0]             fetch_done;
  logic [LANES-1:0][STAMP_BITS-1:0] fetch_cycles;
  logic [1:0]                   buffer_release;

  r2c_regs u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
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
    .units_idle        (ingress_idle & dispatch_idle & (&lane_idle) & xbar_idle & drain_idle),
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

  // page ingress
  logic [1:0]        store_write_valid;
  logic [1:0]        store_write_urgent;
  logic [1:0][7:0]   store_write_addr;
  logic [1:0][255:0] store_write_data;
  logic [1:0]        store_write_ready;
  logic              token_valid;
  token_t            token;
  logic              token_ready;

  r2c_ingress u_ingress (
    .clk                (core_clk),
    .rst                (core_rst),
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

  // page store
  logic [READERS-1:0]                 read_valid;
  line_addr_t [READERS-1:0]           read_addr;
  logic [READERS-1:0][TAG_BITS-1:0]   read_tag;
  logic [READERS-1:0]                 read_grant;
  logic [1:0]                         line_valid;
  logic [1:0][2:0]                    line_reader;
  logic [1:0][TAG_BITS-1:0]           line_tag;
  logic [1:0][STAMP_BITS-1:0]         line_stamp;
  logic [1:0][255:0]                  line_data;
  logic [STAMP_BITS-1:0]              cycle_stamp;

  r2c_page_store u_page_store (
    .clk          (core_clk),
    .rst          (core_rst),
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

  // tuple dispatcher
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

  r2c_dispatch u_dispatch (
    .clk               (core_clk),
    .rst               (core_rst),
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

  // walker lanes
  logic [LANES-1:0]          lane_write_valid;
  column_write_t [LANES-1:0] lane_write;
  logic [LANES-1:0]          lane_write_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    r2c_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk               (core_clk),
      .rst               (core_rst),
      .scan_en           (scan_en),
      .descriptor        (descriptor),
      .natts             (natts),
      .proj_attr         (proj_attr),
      .proj_count        (proj_count),
      .tuple_valid       (tuple_valid[lane]),
      .tuple             (tuple),
      .tuple_ready       (tuple_ready[lane]),
      .tuple_done        (tuple_done[lane]),
      .tuple_done_buffer (tuple_done_buffer[lane]),
      .read_valid        (read_valid[lane]),
      .read_addr         (read_addr[lane]),
      .read_tag          (read_tag[lane]),
      .read_grant        (read_grant[lane]),
      .line_valid        (line_valid),
      .line_reader       (line_reader),
      .line_tag          (line_tag),
      .line_stamp        (line_stamp),
      .line_data         (line_data),
      .cycle_stamp       (cycle_stamp),
      .fetch_done        (fetch_done[lane]),
      .fetch_cycles      (fetch_cycles[lane]),
      .write_valid       (lane_write_valid[lane]),
      .write             (lane_write[lane]),
      .write_ready       (lane_write_ready[lane]),
      .idle              (lane_idle[lane]),
      .stall             (lane_stall[lane]),
      .tuple_malformed   (tuple_malformed[lane]),
      .row_overflow      (row_overflow[lane])
    );
  end

  // scatter crossbar and column buffers
  logic [MACROS-1:0]        macro_write_valid;
  logic [MACROS-1:0][7:0]   macro_write_addr;
  logic [MACROS-1:0][127:0] macro_write_data;
  logic [MACROS-1:0]        macro_write_grant;
  logic [MACROS-1:0]        macro_read_valid;
  logic [MACROS-1:0][7:0]   macro_read_addr;
  logic [MACROS-1:0]        macro_read_grant;
  logic [MACROS-1:0][127:0] macro_read_data;

  r2c_xbar u_xbar (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .write_valid       (lane_write_valid),
    .write             (lane_write),
    .write_ready       (lane_write_ready),
    .macro_write_valid (macro_write_valid),
    .macro_write_addr  (macro_write_addr),
    .macro_write_data  (macro_write_data),
    .macro_write_grant (macro_write_grant),
    .row_done          (row_done),
    .row_done_half     (row_done_half),
    .idle              (xbar_idle)
  );

  r2c_column_store u_column_store (
    .clk         (core_clk),
    .write_valid (macro_write_valid),
    .write_addr  (macro_write_addr),
    .write_data  (macro_write_data),
    .write_grant (macro_write_grant),
    .read_valid  (macro_read_valid),
    .read_addr   (macro_read_addr),
    .read_grant  (macro_read_grant),
    .read_data   (macro_read_data)
  );

  // drain
  r2c_drain u_drain (
    .clk            (core_clk),
    .rst            (core_rst),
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

endmodule
