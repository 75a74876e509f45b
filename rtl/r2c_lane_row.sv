module r2c_lane_row
  import r2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // jobs from the walk
  input  logic                 push,
  input  logic                 push_cancel,
  output logic                 push_ready,
  input  logic                 push_id,
  input  logic                 push_varlen,
  input  logic                 push_present,
  input  logic                 push_overflow,
  input  logic                 push_last,
  input  logic                 push_malformed,
  input  logic [3:0]           push_length,
  input  logic [6:0]           push_index,
  input  logic [7:0]           push_line,
  input  logic                 push_spans,

  // oldest job, towards the line fetch
  output logic                 job_want,
  output logic                 job_id,
  output logic [1:0]           job_slot,
  output logic [7:0]           job_line,
  output logic                 job_spans,
  output logic [3:0]           job_lock,
  output logic [6:0]           job_index,

  // window
  input  logic                 walk_read,
  input  logic [127:0]         read_pair,
  input  logic [63:0]          read_bytes,
  input  logic [3:0]           tag_valid,
  input  logic [3:0]           tag_owner,
  input  logic [3:0][7:0]      tag_line,

  // row context by tuple id
  input  logic [1:0]           context_half,
  input  logic [1:0][6:0]      context_row,
  input  logic [1:0][8:0]      context_slot,
  input  logic [1:0][13:0]     context_seq,

  // row end
  input  logic                 drop_busy,
  output logic                 drop_valid,
  output logic                 drop_id,

  // crossbar
  output logic                 write_valid,
  output column_write_t        write,
  input  logic                 write_ready,

  output logic                 busy,
  output logic                 stall,
  output logic                 tuple_malformed,
  output logic                 row_overflow
);

  typedef enum logic [1:0] {
    TAIL_NONE = 2'd0,
    TAIL_SLOT = 2'd1,
    TAIL_VALIDITY = 2'd2
  } tail_state_t;

  typedef struct packed {
    logic       id;
    logic       varlen;
    logic       present;
    logic       overflow;
    logic       last;
    logic       malformed;
    logic [3:0] length;
    logic [6:0] index;
    logic [7:0] line;
    logic       spans;
  } job_t;

  // job queue, two entries, oldest in entry 0
  logic [1:0] entry_valid;
  job_t       entry [2];
  job_t       incoming;
  logic       pop;
  logic       take;

  assign incoming.id = push_id;
  assign incoming.varlen = push_varlen;
  assign incoming.present = push_present;
  assign incoming.overflow = push_overflow;
  assign incoming.last = push_last;
  assign incoming.malformed = push_malformed;
  assign incoming.length = push_length;
  assign incoming.index = push_index;
  assign incoming.line = push_line;
  assign incoming.spans = push_spans;

  // a cancelled push still loads an entry, but only one that is free or leaving
  assign push_ready = ~entry_valid[1] | pop;
  assign take = push & push_ready & ~push_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
    end else if (pop & ~take) begin
      entry_valid <= {1'b0, entry_valid[1]};
    end else if (take & ~pop) begin
      entry_valid <= {entry_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry_valid[1] ? entry[1] : incoming;
      entry[1] <= incoming;
    end else if (push & push_ready) begin
      if (entry_valid[0]) begin
        entry[1] <= incoming;
      end else begin
        entry[0] <= incoming;
      end
    end
  end

  // slots held by queued jobs
  always_comb begin
    job_lock = 4'd0;
    for (int e = 0; e < 2; e++) begin
      if (entry_valid[e] & (entry[e].length != 4'd0)) begin
        job_lock[entry[e].index[6:5]] = 1'b1;
        if (entry[e].spans) begin
          job_lock[entry[e].index[6:5] + 2'd1] = 1'b1;
        end
      end
    end
  end

  job_t       head;
  logic [1:0] head_slot_after;
  logic       head_present;

  assign head = entry[0];
  assign head_slot_after = head.index[6:5] + 2'd1;
  assign job_want = entry_valid[0] & (head.length != 4'd0);
  assign job_id = head.id;
  assign job_slot = head.index[6:5];
  assign job_line = head.line;
  assign job_spans = head.spans;
  assign job_index = head.index;
  assign head_present = tag_valid[job_slot]
                      & (tag_owner[job_slot] == head.id)
                      & (tag_line[job_slot] == head.line)
                      & (~head.spans
                         | tag_valid[head_slot_after]
                         & (tag_owner[head_slot_after] == head.id)
                         & (tag_line[head_slot_after] == head.line + 8'd1));

  // output register
  tail_state_t tail;
  logic        tail_id;
  logic        out_free;
  logic        load_column;
  logic        load_slot;
  logic        load_validity;
  logic [3:0]  out_target;
  logic [7:0]  out_addr;
  logic        out_end;
  logic        out_slot;
  logic [63:0] out_data;

  assign out_free = ~write_valid | write_ready;
  assign load_column = entry_valid[0] & (tail == TAIL_NONE) & out_free
                     & ((head.length == 4'd0) | head_present & ~walk_read);
  assign load_slot = (tail == TAIL_SLOT) & out_free;
  assign load_validity = (tail == TAIL_VALIDITY) & out_free & ~drop_busy;
  assign pop = load_column;

  // row state
  logic [2:0]   column;
  logic [4:0]   used;
  logic [7:0]   present_bits;
  logic         overflow;
  logic         malformed;
  logic [127:0] slot_bytes;

  // value bytes
  logic [7:0]   value_mask;
  logic [63:0]  value;
  logic [5:0]   used_after;
  logic         fits;
  logic [63:0]  varlen_word;
  logic [3:0]   rotate;
  logic [255:0] pair_twice;
  logic [127:0] rotated;
  logic [15:0]  slot_mask;
  logic [127:0] slot_insert;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      value_mask[k] = 4'(k) < head.length;
    end
    for (int k = 0; k < 16; k++) begin
      slot_mask[k] = (5'(k) >= used) & (6'(k) < used_after);
    end
  end

  assign value = read_bytes & {{8{value_mask[7]}}, {8{value_mask[6]}}, {8{value_mask[5]}}, {8{value_mask[4]}},
                               {8{value_mask[3]}}, {8{value_mask[2]}}, {8{value_mask[1]}}, {8{value_mask[0]}}};
  assign used_after = {1'b0, used} + {2'b00, head.length};
  assign fits = used_after <= 6'd16;
  assign varlen_word = fits ? {47'd0, 1'b1, 4'd0, head.length, 3'd0, used} : 64'd0;

  // slot byte k takes pair byte k + r - used
  assign rotate = {1'b0, head.index[2:0]} - used[3:0];
  assign pair_twice = {read_pair, read_pair};
  assign rotated = pair_twice[8 * rotate +: 128];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      slot_insert[8 * k +: 8] = rotated[8 * k +: 8] & {8{slot_mask[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | load_validity) begin
      column <= 3'd0;
      used <= 5'd0;
      present_bits <= 8'd0;
      overflow <= 1'b0;
      malformed <= 1'b0;
      slot_bytes <= 128'd0;
    end else if (load_column) begin
      column <= column + 3'd1;
      present_bits[column] <= head.present;
      overflow <= overflow | head.overflow | head.varlen & ~fits;
      malformed <= malformed | head.malformed;
      if (head.varlen & fits) begin
        used <= used_after[4:0];
        slot_bytes <= slot_bytes | slot_insert;
      end
    end
  end

  // tail writes after the last column
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= TAIL_NONE;
    end else if (load_column & head.last) begin
      tail <= TAIL_SLOT;
    end else if (load_slot) begin
      tail <= TAIL_VALIDITY;
    end else if (load_validity) begin
      tail <= TAIL_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (load_column) begin
      tail_id <= head.id;
    end
  end

  // write register
  logic        row_id;
  logic [6:0]  row;
  logic        row_overflow_bit;
  logic [7:0]  row_present;

  assign row_id = load_column ? head.id : tail_id;
  assign row = context_row[row_id];
  assign row_overflow_bit = overflow | malformed;
  assign row_present = malformed ? 8'd0 : present_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (load_column | load_slot | load_validity) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_column | load_slot | load_validity) begin
      out_addr <= {context_half[row_id], row};
      out_end <= load_validity;
      out_slot <= load_slot;
    end
    if (load_column) begin
      out_target <= {1'b0, column + row[2:0]};
      out_data <= head.varlen ? varlen_word : value;
    end else if (load_slot) begin
      out_target <= 4'(VARLEN_MACRO);
    end else if (load_validity) begin
      out_target <= 4'(VALID_MACRO);
      out_data <= {32'd0, context_seq[tail_id], context_slot[tail_id], row_overflow_bit, row_present};
    end
  end

  // the slot write reads the slot bytes, which hold until it is taken
  assign write.target = out_target;
  assign write.addr = out_addr;
  assign write.data = out_slot ? slot_bytes : {64'd0, out_data};
  assign write.row_end = out_end;

  // row end
  assign drop_valid = load_validity;
  assign drop_id = tail_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      tuple_malformed <= 1'b0;
      row_overflow <= 1'b0;
    end else begin
      tuple_malformed <= load_validity & malformed;
      row_overflow <= load_validity & row_overflow_bit;
    end
  end

  assign busy = (|entry_valid) | (tail != TAIL_NONE) | write_valid;
  assign stall = write_valid & ~write_ready;

endmodule
