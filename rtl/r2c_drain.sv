module r2c_drain
  import r2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [3:0]                 proj_count,
  input  logic [COLUMNS-1:0]         column_varlen,

  // closed chunk halves
  input  logic                       half_valid,
  input  half_t                      half_info,
  output logic                       half_ready,
  output logic [1:0]                 half_drained,

  // buffer macro reads
  output logic [MACROS-1:0]          read_valid,
  output logic [MACROS-1:0][7:0]     read_addr,
  input  logic [MACROS-1:0]          read_grant,
  input  logic [MACROS-1:0][127:0]   read_data,

  // chunk stream, straight to the ports
  output logic [255:0]               chunk_tdata,
  output logic                       chunk_tvalid,
  output logic                       chunk_tlast,
  input  logic                       chunk_tready,

  output logic                       idle,
  output logic                       stall,
  output logic                       chunk_sent,
  output logic                       batch_end_sent
);

  // the header beat is issued in the cycle that takes the half
  typedef enum logic [1:0] {
    SECTION_IDLE,
    SECTION_COLUMN,
    SECTION_VARLEN,
    SECTION_VALIDITY
  } section_t;

  section_t          section;
  logic              half;
  logic [7:0]        rows;
  logic              end_of_batch;
  logic [3:0]        column;
  logic [7:0]        row;
  logic [7:0]        remaining;
  logic [2:0]        base;
  logic [MACROS-1:0] want;
  logic [31:0]       chunk_number;

  // read issue
  // a beat's first read needs a free buffer entry; later reads of the beat already own one
  logic continuing;
  logic room;
  logic issue;
  logic granted;
  logic advance;
  logic allocate;
  logic last_row;

  assign half_ready = (section == SECTION_IDLE) & room;
  assign issue = (section == SECTION_IDLE) ? half_valid & room : room | continuing;
  assign read_valid = want & {MACROS{room | continuing}};
  assign granted = &(read_grant | ~want);
  assign advance = issue & granted;
  assign allocate = advance & ~continuing;
  assign stall = |(read_valid & ~read_grant);
  assign last_row = remaining == 8'd1;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro < COLUMNS) begin
        read_addr[macro] = {half, row[6:2], 2'(macro) - column[1:0]};
      end else begin
        read_addr[macro] = {half, row[6:0]};
      end
    end
  end

  // next read
  section_t          next_section;
  logic [3:0]        next_column;
  logic [7:0]        next_row;
  logic [7:0]        next_remaining;
  logic [2:0]        next_base;
  logic [MACROS-1:0] next_want;
  logic              next_continuing;
  logic              finished;

  function automatic logic [MACROS-1:0] column_want(input logic [2:0] first, input logic [7:0] left);
    logic [COLUMNS-1:0] mask;
    mask = '0;
    for (int word = 0; word < 4; word++) begin
      if (left > 8'(word)) begin
        mask[first + 3'(word)] = 1'b1;
      end
    end
    return MACROS'(mask);
  endfunction

  always_comb begin
    next_section = section;
    next_column = column;
    next_row = row;
    next_remaining = remaining;
    next_base = base;
    next_want = want;
    finished = 1'b0;

    case (section)
      SECTION_IDLE: begin
        next_row = '0;
        next_remaining = half_info.rows;
        next_column = '0;
        next_base = '0;
        if (half_info.rows == 8'd0) begin
          finished = 1'b1;
        end else if (proj_count != 4'd0) begin
          next_section = SECTION_COLUMN;
          next_want = column_want(3'd0, half_info.rows);
        end else begin
          next_section = SECTION_VARLEN;
          next_want[VARLEN_MACRO] = 1'b1;
        end
      end

      SECTION_COLUMN: begin
        if (remaining > 8'd4) begin
          next_row = row + 8'd4;
          next_remaining = remaining - 8'd4;
          next_base = base + 3'd4;
        end else if (column + 4'd1 < proj_count) begin
          next_column = column + 4'd1;
          next_row = '0;
          next_remaining = rows;
          next_base = 3'(column + 4'd1);
        end else begin
          next_section = SECTION_VARLEN;
          next_row = '0;
          next_remaining = rows;
        end
        if (next_section == SECTION_COLUMN) begin
          next_want = column_want(next_base, next_remaining);
        end else begin
          next_want = '0;
          next_want[VARLEN_MACRO] = 1'b1;
        end
      end

      SECTION_VARLEN: begin
        if (last_row) begin
          next_section = SECTION_VALIDITY;
          next_row = '0;
          next_remaining = rows;
          next_want = '0;
          next_want[VALID_MACRO] = 1'b1;
        end else begin
          next_row = row + 8'd1;
          next_remaining = remaining - 8'd1;
        end
      end

      SECTION_VALIDITY: begin
        if (last_row) begin
          next_section = SECTION_IDLE;
          next_want = '0;
          finished = 1'b1;
        end else begin
          next_row = row + 8'd1;
          next_remaining = remaining - 8'd1;
        end
      end

      default: begin
      end
    endcase

    case (next_section)
      SECTION_VARLEN:   next_continuing = next_row[0];
      SECTION_VALIDITY: next_continuing = next_row[2:0] != 3'd0;
      default:          next_continuing = 1'b0;
    endcase
  end

  // sequencer
  logic drained_half;

  assign drained_half = (section == SECTION_IDLE) ? half_info.half : half;

  always_ff @(posedge clk) begin
    if (rst) begin
      section <= SECTION_IDLE;
      want <= '0;
      continuing <= 1'b0;
      half_drained <= '0;
    end else begin
      half_drained <= '0;
      if (advance) begin
        section <= next_section;
        want <= next_want;
        continuing <= next_continuing;
        half_drained[drained_half] <= finished;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
      column <= '0;
      row <= '0;
    end else if (advance) begin
      column <= next_column;
      row <= next_row;
      if (section == SECTION_IDLE) begin
        half <= half_info.half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid & half_ready) begin
      rows <= half_info.rows;
      end_of_batch <= half_info.end_of_batch;
    end
    if (advance) begin
      remaining <= next_remaining;
      base <= next_base;
    end
  end

  // capture control, one cycle behind the read
  logic                    capture_valid;
  logic                    capture_header;
  logic [3:0][COLUMNS-1:0] capture_column_select;
  logic [1:0]              capture_varlen_select;
  logic [7:0]              capture_valid_select;
  logic [7:0]              capture_enable;
  logic                    capture_complete;
  logic                    capture_last;
  logic                    capture_batch_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      capture_header <= section == SECTION_IDLE;
      capture_column_select <= '0;
      capture_varlen_select <= '0;
      capture_valid_select <= '0;
      capture_enable <= '0;
      capture_complete <= 1'b0;
      capture_last <= 1'b0;
      case (section)
        SECTION_IDLE: begin
          capture_enable <= '1;
          capture_complete <= 1'b1;
          capture_last <= half_info.rows == 8'd0;
        end
        SECTION_COLUMN: begin
          for (int word = 0; word < 4; word++) begin
            if (remaining > 8'(word)) begin
              capture_column_select[word][3'(base + 3'(word))] <= 1'b1;
            end
          end
          capture_enable <= '1;
          capture_complete <= 1'b1;
        end
        SECTION_VARLEN: begin
          capture_varlen_select[row[0]] <= 1'b1;
          if (row[0]) begin
            capture_enable <= 8'hf0;
          end else if (last_row) begin
            capture_enable <= 8'hff;
          end else begin
            capture_enable <= 8'h0f;
          end
          capture_complete <= row[0] | last_row;
        end
        SECTION_VALIDITY: begin
          capture_valid_select[row[2:0]] <= 1'b1;
          if (last_row) begin
            capture_enable <= 8'hff << row[2:0];
          end else begin
            capture_enable <= 8'h01 << row[2:0];
          end
          capture_complete <= (row[2:0] == 3'd7) | last_row;
          capture_last <= last_row;
        end
        default: begin
        end
      endcase
    end
  end

  assign capture_batch_end = capture_last & end_of_batch;

  // beat data
  logic [255:0] header_beat;
  logic [255:0] capture_data;

  assign header_beat = {128'b0, 24'b0, 7'b0, end_of_batch, column_varlen, 4'b0, proj_count, 8'b0, rows, chunk_number, CHUNK_MARKER};

  always_comb begin
    capture_data = capture_header ? header_beat : '0;
    for (int word = 0; word < 4; word++) begin
      for (int macro = 0; macro < COLUMNS; macro++) begin
        if (capture_column_select[word][macro]) begin
          capture_data[64*word +: 64] = capture_data[64*word +: 64] | read_data[macro][63:0];
        end
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (capture_varlen_select[slot]) begin
        capture_data[128*slot +: 128] = capture_data[128*slot +: 128] | read_data[VARLEN_MACRO];
      end
    end
    for (int word = 0; word < 8; word++) begin
      if (capture_valid_select[word]) begin
        capture_data[32*word +: 32] = capture_data[32*word +: 32] | read_data[VALID_MACRO][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_number <= '0;
    end else if (capture_valid & capture_header) begin
      chunk_number <= chunk_number + 32'd1;
    end
  end

  // beat buffer and output slice
  logic buffer_empty;

  r2c_drain_buffer u_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .allocate          (allocate),
    .room              (room),
    .capture_valid     (capture_valid),
    .capture_enable    (capture_enable),
    .capture_data      (capture_data),
    .capture_complete  (capture_complete),
    .capture_last      (capture_last),
    .capture_batch_end (capture_batch_end),
    .chunk_tdata       (chunk_tdata),
    .chunk_tvalid      (chunk_tvalid),
    .chunk_tlast       (chunk_tlast),
    .chunk_tready      (chunk_tready),
    .empty             (buffer_empty),
    .chunk_sent        (chunk_sent),
    .batch_end_sent    (batch_end_sent)
  );

  assign idle = (section == SECTION_IDLE) & buffer_empty & ~chunk_tvalid;

endmodule
