module r2c_dispatch
  import r2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // page-done tokens from ingress
  input  logic                       token_valid,
  input  token_t                     token,
  output logic                       token_ready,
  output logic [1:0]                 buffer_release,

  // line-pointer reads
  output logic                       read_valid,
  output line_addr_t                 read_addr,
  output logic [TAG_BITS-1:0]        read_tag,
  input  logic                       read_grant,
  input  logic [1:0]                 line_valid,
  input  logic [1:0][2:0]            line_reader,
  input  logic [1:0][TAG_BITS-1:0]   line_tag,
  input  logic [1:0][255:0]          line_data,

  // tuple assignment to lanes
  output logic [LANES-1:0]           tuple_valid,
  output tuple_t                     tuple,
  input  logic [LANES-1:0]           tuple_ready,
  input  logic [LANES-1:0]           tuple_done,
  input  logic [LANES-1:0]           tuple_done_buffer,

  // rows whose writes have all reached the buffer macros
  input  logic [LANES-1:0]           row_done,
  input  logic [LANES-1:0]           row_done_half,

  // chunk halves to the drain
  output logic                       half_valid,
  output half_t                      half_info,
  input  logic                       half_ready,
  input  logic [1:0]                 half_drained,

  output logic                       idle,
  output logic                       pointer_malformed
);

  typedef enum logic [1:0] {
    HALF_OPEN = 2'd0,
    HALF_CLOSED = 2'd1,
    HALF_SENT = 2'd2
  } half_state_t;

  // pointer 0 is the seventh 32-bit word of the page
  localparam logic [8:0] FIRST_WORD = 9'd6;

  // token in progress
  logic        token_active;
  token_t      current;
  logic        token_take;
  logic        token_pass;
  logic [8:0]  word_index;
  logic [8:0]  word_end;
  logic        pointers_left;

  assign token_ready = ~token_active;
  assign token_take = token_valid & ~token_active;
  assign pointers_left = word_index != word_end;

  // pointer line
  logic         line_loaded;
  logic         line_requested;
  logic [255:0] pointer_line;
  logic         line_bank;
  logic         line_arrival;

  assign read_valid = token_active & ~line_loaded & ~line_requested & pointers_left;
  assign read_addr.buffer = current.buffer;
  assign read_addr.line = {2'b00, word_index[8:3]};
  assign read_tag = word_index[6:3];

  // one read is outstanding at a time, so the reader number alone identifies the line
  assign line_bank = word_index[3];
  assign line_arrival = line_requested
                      & line_valid[line_bank]
                      & (line_reader[line_bank] == 3'(DISPATCH_READER));

  // pointer selected from the line
  logic        pointer_valid;
  logic [31:0] selected_word;
  logic [31:0] pointer_word;
  logic [15:0] pointer_end;
  logic [8:0]  pointer_slot;
  logic        pointer_leave;
  logic        scan;

  assign scan = token_active & line_loaded & pointers_left & (~pointer_valid | pointer_leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_active <= 1'b0;
      line_loaded <= 1'b0;
      line_requested <= 1'b0;
      word_index <= FIRST_WORD;
      word_end <= FIRST_WORD;
    end else begin
      if (token_take) begin
        token_active <= 1'b1;
        word_index <= FIRST_WORD;
        word_end <= (token.kind == TOKEN_PAGE) ? FIRST_WORD + token.lp_count : FIRST_WORD;
      end else begin
        if (token_pass) begin
          token_active <= 1'b0;
        end
        if (scan) begin
          word_index <= word_index + 1'b1;
        end
      end
      if (token_take | (scan & (word_index[2:0] == 3'd7))) begin
        line_loaded <= 1'b0;
      end else if (line_arrival) begin
        line_loaded <= 1'b1;
      end
      if (read_valid & read_grant) begin
        line_requested <= 1'b1;
      end else if (line_arrival) begin
        line_requested <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_take) begin
      current <= token;
    end
    if (line_arrival) begin
      pointer_line <= line_data[line_bank];
    end
  end

  // the slot is the 1-based pointer number
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_valid <= 1'b0;
    end else if (scan) begin
      pointer_valid <= 1'b1;
    end else if (pointer_leave) begin
      pointer_valid <= 1'b0;
    end
  end

  // the end of the tuple is summed here to keep the adder apart from the compares
  assign selected_word = pointer_line[32 * word_index[2:0] +: 32];

  always_ff @(posedge clk) begin
    if (scan) begin
      pointer_word <= selected_word;
      pointer_end <= {1'b0, selected_word[14:0]} + {1'b0, selected_word[31:17]};
      pointer_slot <= word_index - (FIRST_WORD - 1'b1);
    end
  end

  // pointer check
  logic [14:0] lp_off;
  logic [1:0]  lp_flags;
  logic [14:0] lp_len;
  logic        pointer_normal;
  logic        pointer_sound;

  assign lp_off = pointer_word[14:0];
  assign lp_flags = pointer_word[16:15];
  assign lp_len = pointer_word[31:17];

  assign pointer_normal = lp_flags == 2'd1;
  assign pointer_sound = (lp_len >= 15'd24)
                       & (lp_off >= {1'b0, current.pd_upper})
                       & (pointer_end <= {2'b00, current.pd_special});

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_malformed <= 1'b0;
    end else begin
      pointer_malformed <= pointer_leave & pointer_normal & ~pointer_sound;
    end
  end

  // Every pointer passes through the check stage, so that the hand-off above never waits on the
  // check. Skipped and dropped pointers leave it in the next cycle without waiting for the lanes.
  logic        stage_valid;
  logic        stage_live;
  logic [12:0] stage_offset;
  logic [12:0] stage_length;
  logic [8:0]  stage_slot;
  logic        stage_leave;
  logic        stage_free;
  logic        tuple_full;
  logic        tuple_taken;
  logic        tuple_space;
  logic        half_usable;
  logic        row_take;

  assign stage_leave = stage_valid & (~stage_live | (half_usable & tuple_space));
  assign stage_free = ~stage_valid | stage_leave;
  assign pointer_leave = pointer_valid & stage_free;
  assign row_take = stage_valid & stage_live & half_usable & tuple_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (pointer_leave) begin
      stage_valid <= 1'b1;
    end else if (stage_leave) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_leave) begin
      stage_live <= pointer_normal & pointer_sound;
      stage_offset <= lp_off[12:0];
      stage_length <= lp_len[12:0];
      stage_slot <= pointer_slot;
    end
  end

  // chunk halves
  half_state_t [1:0] half_state;
  logic              open_half;
  logic              send_half;
  logic [1:0][7:0]   rows_assigned;
  logic [1:0][7:0]   rows_completed;
  logic [1:0]        half_flag;
  logic              row_close;
  logic              pass_close;
  logic              half_send;

  assign half_usable = half_state[open_half] == HALF_OPEN;

  // tuple register and lane choice
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] lane_mask_next;
  logic [LANES-1:0] lane_candidates;
  logic [LANES-1:0] lane_masked;
  logic [LANES-1:0] lane_choice;

  assign lane_candidates = tuple_ready & {LANES{tuple_full}};
  assign lane_masked = lane_candidates & lane_mask;
  assign lane_choice = (|lane_masked) ? lane_masked : lane_candidates;
  assign tuple_valid = lane_choice & (~lane_choice + 1'b1);
  assign tuple_taken = |tuple_valid;
  assign tuple_space = ~tuple_full | tuple_taken;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mask_next[lane] = 1'b0;
      for (int k = 0; k < lane; k++) begin
        lane_mask_next[lane] = lane_mask_next[lane] | tuple_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tuple_full <= 1'b0;
      lane_mask <= '0;
    end else begin
      if (row_take) begin
        tuple_full <= 1'b1;
      end else if (tuple_taken) begin
        tuple_full <= 1'b0;
      end
      if (tuple_taken) begin
        lane_mask <= lane_mask_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      tuple.buffer <= current.buffer;
      tuple.offset <= stage_offset;
      tuple.length <= stage_length;
      tuple.slot <= stage_slot;
      tuple.half <= open_half;
      tuple.row <= rows_assigned[open_half][6:0];
      tuple.page_seq <= current.page_seq;
    end
  end

  // A token passes once its pointers are read and its live tuples have rows. An end of batch that
  // finds the open half still draining holds the token, but not its buffer, until the half is free.
  logic token_drained;
  logic token_closing;
  logic buffer_note;
  logic flush_close;

  assign token_drained = token_active & ~pointers_left & ~pointer_valid & ~stage_valid;
  assign token_pass = token_drained & (~current.end_of_batch | half_usable);
  assign buffer_note = token_drained & ~token_closing & (current.kind != TOKEN_FLUSH);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_closing <= 1'b0;
    end else begin
      token_closing <= token_drained & ~token_pass;
    end
  end
  assign flush_close = (current.kind == TOKEN_FLUSH) & half_usable & (rows_assigned[open_half] != 8'd0);
  assign pass_close = token_pass & (current.end_of_batch | flush_close);
  assign row_close = row_take & (rows_assigned[open_half] == 8'd127);

  // halves are sent in the order they were closed
  assign half_valid = (half_state[send_half] == HALF_CLOSED) & (rows_completed[send_half] == rows_assigned[send_half]);
  assign half_send = half_valid & half_ready;
  assign half_info.half = send_half;
  assign half_info.rows = rows_assigned[send_half];
  assign half_info.end_of_batch = half_flag[send_half];

  logic [1:0][2:0] rows_finished;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      rows_finished[h] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        rows_finished[h] = rows_finished[h] + 3'(row_done[lane] & (row_done_half[lane] == 1'(h)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_state <= {HALF_OPEN, HALF_OPEN};
      open_half <= 1'b0;
      send_half <= 1'b0;
      rows_assigned <= '0;
      rows_completed <= '0;
      half_flag <= '0;
    end else begin
      if (row_close | pass_close) begin
        open_half <= ~open_half;
      end
      if (half_send) begin
        send_half <= ~send_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (half_drained[h]) begin
          half_state[h] <= HALF_OPEN;
          rows_assigned[h] <= '0;
          rows_completed[h] <= '0;
          half_flag[h] <= 1'b0;
        end else begin
          if ((row_close | pass_close) & (open_half == 1'(h))) begin
            half_state[h] <= HALF_CLOSED;
            half_flag[h] <= pass_close;
          end else if (half_send & (send_half == 1'(h))) begin
            half_state[h] <= HALF_SENT;
          end
          if (row_take & (open_half == 1'(h))) begin
            rows_assigned[h] <= rows_assigned[h] + 1'b1;
          end
          rows_completed[h] <= rows_completed[h] + 8'(rows_finished[h]);
        end
      end
    end
  end

  // page buffers
  logic [1:0]      buffer_passed;
  logic [1:0][8:0] tuples_outstanding;
  logic [1:0][2:0] tuples_finished;
  logic [1:0]      release_now;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tuples_finished[b] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        tuples_finished[b] = tuples_finished[b] + 3'(tuple_done[lane] & (tuple_done_buffer[lane] == 1'(b)));
      end
      release_now[b] = buffer_passed[b] & (tuples_outstanding[b] == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_passed <= '0;
      tuples_outstanding <= '0;
      buffer_release <= '0;
    end else begin
      buffer_release <= release_now;
      for (int b = 0; b < 2; b++) begin
        if (buffer_note & (current.buffer == 1'(b))) begin
          buffer_passed[b] <= 1'b1;
        end else if (release_now[b]) begin
          buffer_passed[b] <= 1'b0;
        end
        tuples_outstanding[b] <= tuples_outstanding[b]
                               + 9'(row_take & (current.buffer == 1'(b)))
                               - 9'(tuples_finished[b]);
      end
    end
  end

  assign idle = ~token_active
              & ~stage_valid
              & ~tuple_full
              & (buffer_passed == 2'b00)
              & (buffer_release == 2'b00)
              & (tuples_outstanding == '0)
              & (half_state[0] == HALF_OPEN)
              & (half_state[1] == HALF_OPEN)
              & (rows_assigned == '0);

endmodule
