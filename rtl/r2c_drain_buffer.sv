module r2c_drain_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // beat allocation, in the cycle of the first read of a beat
  input  logic         allocate,
  output logic         room,

  // macro data, in the cycle after the read
  input  logic         capture_valid,
  input  logic [7:0]   capture_enable,
  input  logic [255:0] capture_data,
  input  logic         capture_complete,
  input  logic         capture_last,
  input  logic         capture_batch_end,

  output logic [255:0] chunk_tdata,
  output logic         chunk_tvalid,
  output logic         chunk_tlast,
  input  logic         chunk_tready,

  output logic         empty,
  output logic         chunk_sent,
  output logic         batch_end_sent
);

  // two beat entries ahead of the slice cover the read latency behind its registered ready
  logic [1:0][255:0] entry_data;
  logic [1:0]        entry_full;
  logic [1:0]        entry_last;
  logic [1:0]        entry_batch_end;
  logic [1:0]        allocated;
  logic              write_pointer;
  logic              read_pointer;
  logic              fill_entry;
  logic              slice_ready;
  logic              head_full;
  logic              pop;
  logic [1:0]        next_full;
  logic              next_read_pointer;
  logic              out_batch_end;

  // head_full copies entry_full[read_pointer] so that room is two gates from flops
  assign fill_entry = ~write_pointer;
  assign pop = head_full & slice_ready;
  assign room = ~&allocated | pop;
  assign empty = ~|allocated;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (capture_valid & capture_complete & (fill_entry == 1'(e))) begin
        next_full[e] = 1'b1;
      end else if (pop & (read_pointer == 1'(e))) begin
        next_full[e] = 1'b0;
      end else begin
        next_full[e] = entry_full[e];
      end
    end
    next_read_pointer = read_pointer ^ pop;
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      entry_full <= '0;
      head_full <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (allocate & (write_pointer == 1'(e))) begin
          allocated[e] <= 1'b1;
        end else if (pop & (read_pointer == 1'(e))) begin
          allocated[e] <= 1'b0;
        end
      end
      entry_full <= next_full;
      head_full <= next_full[next_read_pointer];
      read_pointer <= next_read_pointer;
      if (allocate) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid & capture_complete) begin
      entry_last[fill_entry] <= capture_last;
      entry_batch_end[fill_entry] <= capture_batch_end;
    end
  end

  // entry data, one clock gate per 32-bit word and no hold mux
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic        word_load;
      logic        word_clk;
      logic [31:0] word_data;

      assign word_load = capture_valid & capture_enable[word] & (fill_entry == 1'(e));

      r2c_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_load),
        .force_open  (rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= capture_data[32*word +: 32];
      end

      assign entry_data[e][32*word +: 32] = word_data;
    end
  end

  // output slice
  r2c_skid #(
    .WIDTH      (258),
    .RESET_BITS (2)
  ) u_slice (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (head_full),
    .in_ready  (slice_ready),
    .in_data   ({entry_batch_end[read_pointer], entry_last[read_pointer], entry_data[read_pointer]}),
    .out_valid (chunk_tvalid),
    .out_ready (chunk_tready),
    .out_data  ({out_batch_end, chunk_tlast, chunk_tdata})
  );

  // events, registered to keep chunk_tready away from the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_sent <= 1'b0;
      batch_end_sent <= 1'b0;
    end else begin
      chunk_sent <= chunk_tvalid & chunk_tready & chunk_tlast;
      batch_end_sent <= chunk_tvalid & chunk_tready & chunk_tlast & out_batch_end;
    end
  end

endmodule
