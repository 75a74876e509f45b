module r2c_lane_walk
  import r2c_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [ATTRS-1:0][DESC_BITS-1:0] descriptor,
  input  logic [COLUMNS-1:0][5:0]         proj_attr,
  input  logic [3:0]                      proj_count,

  // tuple under the walk
  input  logic                            start,
  input  logic [7:0]                      start_line,
  input  logic [1:0]                      start_slot,
  input  logic [1:0]                      start_reach,
  input  logic                            tuple_id,
  input  logic [12:0]                     tuple_offset,
  input  logic [12:0]                     tuple_length,
  input  logic [1:0]                      tuple_base,
  input  logic [7:0]                      tuple_tail,
  output logic                            busy,
  output logic                            finish,

  // window
  output logic                            read_request,
  output logic [6:0]                      read_index,
  input  logic [127:0]                    read_pair,
  input  logic [7:0]                      read_byte,
  input  logic [3:0]                      tag_valid,
  input  logic [3:0]                      tag_owner,
  input  logic [3:0][7:0]                 tag_line,
  output logic                            window_want,
  output logic [7:0]                      window_low,
  output logic [1:0]                      window_slot,
  output logic [1:0]                      window_reach,
  output logic                            window_past,

  // extraction jobs
  output logic                            push,
  output logic                            push_cancel,
  input  logic                            push_ready,
  output logic                            push_varlen,
  output logic                            push_present,
  output logic                            push_overflow,
  output logic                            push_last,
  output logic                            push_malformed,
  output logic [3:0]                      push_length,
  output logic [6:0]                      push_index,
  output logic [7:0]                      push_line,
  output logic                            push_spans
);

  typedef enum logic [2:0] {
    WALK_IDLE = 3'd0,
    WALK_HEADER = 3'd1,
    WALK_STEP = 3'd2,
    WALK_DECODE = 3'd3,
    WALK_FILL = 3'd4
  } walk_state_t;

  typedef struct packed {
    logic       skip;
    logic       fill_default;
    logic       varlen;
    logic [1:0] align;
    logic [1:0] length;
    logic       projected;
    logic       last;
  } attribute_t;

  walk_state_t state;
  logic        first_step;
  logic        missed;
  logic [12:0] offset;
  logic [7:0]  header_byte;
  logic [1:0]  word_kind;
  logic [12:0] word_total;
  logic        word_large;
  logic [6:0]  natts_limit;
  logic        has_null;
  logic [63:0] null_bitmap;
  logic [5:0]  ahead;
  attribute_t  attribute;
  logic [3:0]  columns;

  function automatic attribute_t lookup(
    input logic [ATTRS-1:0][DESC_BITS-1:0] table_desc,
    input logic [COLUMNS-1:0][5:0]         table_proj,
    input logic [3:0]                      table_count,
    input logic [5:0]                      last_index,
    input logic [5:0]                      index,
    input logic [6:0]                      limit,
    input logic                            nulls,
    input logic [63:0]                     bitmap
  );
    attribute_t           info;
    logic [DESC_BITS-1:0] desc;
    logic                 missing;
    desc = table_desc[index];
    missing = {1'b0, index} >= limit;
    info.skip = missing | nulls & ~bitmap[index];
    info.fill_default = missing & desc[DESC_MISSING];
    info.varlen = desc[DESC_VARLEN];
    info.align = desc[DESC_ALIGN_LSB +: 2];
    info.length = desc[DESC_LENGTH_LSB +: 2];
    info.projected = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if ((4'(c) < table_count) && (table_proj[c] == index)) begin
        info.projected = 1'b1;
      end
    end
    info.last = index == last_index;
    return info;
  endfunction

  function automatic logic [13:0] align_up(input logic [12:0] value, input logic [1:0] code);
    logic [13:0] mask;
    mask = (14'd1 << code) - 14'd1;
    return ({1'b0, value} + mask) & ~mask;
  endfunction

  function automatic logic [3:0] align_low(input logic [2:0] value, input logic [1:0] code);
    logic [3:0] mask;
    mask = (4'd1 << code) - 4'd1;
    return ({1'b0, value} + mask) & ~mask;
  endfunction

  // last projected attribute
  logic [5:0] last_attr;

  assign last_attr = proj_attr[3'(proj_count - 4'd1)];

  // header fields, tuple bytes 16 to 31 in the pair
  logic [10:0] header_natts;
  logic        header_nulls;
  logic [7:0]  header_hoff;
  logic [63:0] header_bitmap;
  logic [6:0]  header_limit;
  attribute_t  first_attribute;
  attribute_t  ahead_attribute;

  assign header_natts = read_pair[26:16];
  assign header_nulls = read_pair[32];
  assign header_hoff = read_pair[55:48];
  assign header_bitmap = read_pair[119:56];
  assign header_limit = (header_natts >= 11'd64) ? 7'd64 : header_natts[6:0];
  assign first_attribute = lookup(descriptor, proj_attr, proj_count, last_attr, 6'd0, header_limit, header_nulls, header_bitmap);
  assign ahead_attribute = lookup(descriptor, proj_attr, proj_count, last_attr, ahead, natts_limit, has_null, null_bitmap);

  // header checks, on the first step
  logic [3:0] bitmap_bytes;
  logic       header_bad;

  assign bitmap_bytes = 4'((natts_limit + 7'd7) >> 3);
  assign header_bad = (offset[2:0] != 3'd0)
                    | (offset < 13'd24)
                    | (offset > tuple_length)
                    | has_null & (offset < 13'd23 + 13'(bitmap_bytes));

  // window position of the walk
  logic [12:0] page_offset;
  logic [7:0]  walk_line;
  logic [1:0]  walk_slot;
  logic [1:0]  walk_slot_after;
  logic [3:0]  pad_offset;
  logic        second_line;
  logic        present;
  logic        read_ok;
  logic [31:0] word;

  // lines counted from the line of lp_off
  logic [7:0]  line_count;

  assign line_count = 8'(({8'd0, tuple_offset[4:0]} + offset) >> 5);
  assign page_offset = tuple_offset + offset;
  assign walk_line = page_offset[12:5];
  assign walk_slot = page_offset[6:5] + tuple_base;
  assign walk_slot_after = walk_slot + 2'd1;
  assign read_index = {walk_slot, page_offset[4:0]};
  assign pad_offset = align_low(offset[2:0], attribute.align);
  assign second_line = (page_offset[4:3] == 2'd3)
                     & ((state == WALK_HEADER) | (pad_offset >= 4'd5))
                     & (line_count != tuple_tail);
  assign present = tag_valid[walk_slot]
                 & (tag_owner[walk_slot] == tuple_id)
                 & (tag_line[walk_slot] == walk_line)
                 & (~second_line
                    | tag_valid[walk_slot_after]
                    & (tag_owner[walk_slot_after] == tuple_id)
                    & (tag_line[walk_slot_after] == walk_line + 8'd1));
  assign read_request = ((state == WALK_HEADER) | (state == WALK_STEP) & attribute.varlen & ~attribute.skip) & ~missed;
  assign read_ok = read_request & present;
  // zero bytes past the pair keep every select in range
  logic [159:0] read_extended;

  assign read_extended = {32'd0, read_pair};
  assign word = read_extended[8 * pad_offset +: 32];

  // fixed-width step
  logic [3:0]  fixed_length;
  logic [13:0] aligned;
  logic [13:0] fixed_end;
  logic        fixed_bad;

  assign fixed_length = 4'd1 << attribute.length;
  assign aligned = align_up(offset, attribute.align);
  assign fixed_end = aligned + 14'(fixed_length);
  assign fixed_bad = fixed_end > {1'b0, tuple_length};

  // variable-length decode
  logic        external;
  logic        short_header;
  logic [6:0]  short_total;
  logic [13:0] short_end;
  logic [13:0] external_end;
  logic [13:0] long_end;
  logic        long_bad;
  logic [13:0] decode_end;
  logic        decode_bad;
  logic        copy;
  logic [12:0] payload_start;
  logic [3:0]  payload_length;

  assign external = header_byte == 8'h01;
  assign short_header = header_byte[0] & ~external;
  assign short_total = header_byte[7:1];
  assign short_end = {1'b0, offset} + 14'(short_total);
  assign external_end = {1'b0, offset} + 14'd18;
  assign long_end = aligned + {1'b0, word_total};
  assign long_bad = word_kind[0] | word_large | (word_total < 13'd4);
  assign decode_end = external ? external_end : short_header ? short_end : long_end;
  assign decode_bad = (decode_end > {1'b0, tuple_length}) | ~header_byte[0] & long_bad;
  assign copy = short_header ? (short_total <= 7'd9) : ~external & ~word_kind[1] & (word_total <= 13'd12);
  assign payload_start = short_header ? offset + 13'd1 : aligned[12:0] + 13'd4;
  assign payload_length = short_header ? 4'(short_total - 7'd1) : 4'(word_total - 13'd4);

  // step control
  // A malformed step goes to the fill, where the offset and attribute are not used, so these load on
  // every finished step and the bound compares stay off their enables.
  logic        header_load;
  logic        decode_load;
  logic        step_done;
  logic        step_bad;
  logic        advance;
  logic        fill_start;
  logic [12:0] offset_next;
  logic [12:0] value_start;
  logic [3:0]  value_length;
  logic        fill_last;

  assign fill_last = (columns + 4'd1) >= proj_count;

  always_comb begin
    header_load = 1'b0;
    decode_load = 1'b0;
    step_done = 1'b0;
    step_bad = 1'b0;
    fill_start = 1'b0;
    push_varlen = 1'b0;
    push_present = 1'b0;
    push_overflow = 1'b0;
    push_last = attribute.last;
    push_malformed = 1'b0;
    offset_next = offset;
    value_start = aligned[12:0];
    value_length = 4'd0;
    case (state)
      WALK_HEADER: begin
        fill_start = tuple_offset[2:0] != 3'd0;
        header_load = read_ok & ~fill_start;
      end
      WALK_STEP: begin
        if (attribute.skip) begin
          push_overflow = attribute.fill_default;
          step_done = ~attribute.projected | push_ready;
        end else if (~attribute.varlen) begin
          push_present = 1'b1;
          value_length = fixed_length;
          offset_next = fixed_end[12:0];
          step_bad = fixed_bad;
          step_done = ~attribute.projected | push_ready;
        end else begin
          step_bad = offset >= tuple_length;
          decode_load = read_ok;
        end
        if (first_step & header_bad) begin
          step_bad = 1'b1;
        end
        fill_start = step_bad;
      end
      WALK_DECODE: begin
        push_present = 1'b1;
        push_varlen = copy;
        push_overflow = ~copy;
        value_start = payload_start;
        value_length = copy ? payload_length : 4'd0;
        offset_next = decode_end[12:0];
        step_bad = decode_bad;
        step_done = ~attribute.projected | push_ready;
        fill_start = step_bad;
      end
      WALK_FILL: begin
        push_overflow = 1'b1;
        push_malformed = 1'b1;
        push_last = fill_last;
      end
      default: begin
      end
    endcase
  end

  // a push is cancelled by a malformed step, which only the valid bit of the queue entry sees
  assign advance = step_done & ~step_bad;
  assign push = step_done & attribute.projected | (state == WALK_FILL) & push_ready;
  assign push_cancel = step_bad;
  assign finish = advance & attribute.last | (state == WALK_FILL) & push_ready & fill_last;

  // job position in the window
  logic [12:0] page_value;

  assign page_value = tuple_offset + value_start;
  assign push_length = value_length;
  assign push_index = {page_value[6:5] + tuple_base, page_value[4:0]};
  assign push_line = page_value[12:5];
  assign push_spans = ({1'b0, page_value[4:0]} + 6'(value_length)) > 6'd32;

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_IDLE;
      missed <= 1'b0;
    end else begin
      missed <= read_request & ~present;
      if (start) begin
        state <= WALK_HEADER;
      end else if (finish) begin
        state <= WALK_IDLE;
      end else if (fill_start) begin
        state <= WALK_FILL;
      end else if (header_load | advance) begin
        state <= WALK_STEP;
      end else if (decode_load) begin
        state <= WALK_DECODE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset <= 13'd16;
      columns <= 4'd0;
    end else begin
      if (header_load) begin
        offset <= {5'd0, header_hoff};
      end else if (step_done) begin
        offset <= offset_next;
      end
      if (push & ~push_cancel) begin
        columns <= columns + 4'd1;
      end
    end
    if (header_load) begin
      natts_limit <= header_limit;
      has_null <= header_nulls;
      null_bitmap <= header_bitmap;
      attribute <= first_attribute;
      ahead <= 6'd1;
    end else if (step_done) begin
      attribute <= ahead_attribute;
      ahead <= ahead + 6'd1;
    end
    if (header_load) begin
      first_step <= 1'b1;
    end else if (step_done | decode_load) begin
      first_step <= 1'b0;
    end
    if (decode_load) begin
      header_byte <= read_byte;
      word_kind <= word[1:0];
      word_total <= word[14:2];
      word_large <= |word[31:15];
    end
  end

  // window lines still needed, from the previous cycle's position, and how many follow up to three
  logic [8:0] walk_span;

  assign walk_span = {1'b0, tuple_tail} - {1'b0, line_count};

  always_ff @(posedge clk) begin
    window_low <= start ? start_line : walk_line;
    window_reach <= start ? start_reach : (walk_span[7:2] != 6'd0) ? 2'd3 : walk_span[1:0];
    window_past <= ~start & walk_span[8];
  end

  // reset, because it orders the fetch candidates from the first cycle on
  always_ff @(posedge clk) begin
    if (rst) begin
      window_slot <= 2'd0;
    end else begin
      window_slot <= start ? start_slot : walk_slot;
    end
  end

  assign busy = state != WALK_IDLE;
  assign window_want = (state == WALK_HEADER) | (state == WALK_STEP) | (state == WALK_DECODE);

endmodule
