bind r2c_page_store_bank r2c_gates_bank_check u_gates_check (
  .clk          (clk),
  .access_valid (access_valid),
  .access_write (access_write),
  .write_data   (write_data),
  .access_data  (access_data),
  .fetch_reader (fetch_reader),
  .fetch_tag    (fetch_tag),
  .fetch_stamp  (fetch_stamp),
  .low_rdata    (low_rdata),
  .high_rdata   (high_rdata),
  .line_valid   (line_valid),
  .line_reader  (line_reader),
  .line_tag     (line_tag),
  .line_stamp   (line_stamp),
  .line_data    (line_data)
);

bind r2c_lane_row r2c_gates_slot_check u_gates_check (
  .clk           (clk),
  .rst           (rst),
  .load_validity (load_validity),
  .load_column   (load_column),
  .head_varlen   (head.varlen),
  .fits          (fits),
  .slot_insert   (slot_insert),
  .slot_bytes    (slot_bytes),
  .out_slot      (out_slot),
  .write_valid   (write_valid),
  .write_ready   (write_ready)
);

bind r2c_dispatch r2c_gates_pointer_check u_gates_check (
  .clk          (clk),
  .line_arrival (line_arrival),
  .line_bank    (line_bank),
  .line_data    (line_data),
  .pointer_line (pointer_line),
  .scan         (scan)
);
