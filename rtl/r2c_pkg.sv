package r2c_pkg;

  // lanes: 3 or 4
  localparam int LANES = 4;

  // page store readers: the lanes, then the dispatcher
  localparam int READERS = LANES + 1;
  localparam int DISPATCH_READER = LANES;

  localparam int LINE_BITS = 256;
  localparam int ATTRS = 64;
  localparam int COLUMNS = 8;
  localparam int MACROS = 10;
  localparam int VARLEN_MACRO = 8;
  localparam int VALID_MACRO = 9;
  localparam int CHUNK_ROWS = 128;
  localparam int REG_ADDR_BITS = 8;
  localparam int TAG_BITS = 4;
  localparam int STAMP_BITS = 4;

  localparam logic [31:0] CHUNK_MARKER = 32'h3143_3252;
  localparam logic [31:0] BLOCK_ID = 32'h5232_4301;

  typedef struct packed {
    logic       buffer;
    logic [7:0] line;
  } line_addr_t;

  typedef enum logic [1:0] {
    TOKEN_PAGE = 2'd0,
    TOKEN_REJECT = 2'd1,
    TOKEN_FLUSH = 2'd2
  } token_kind_t;

  typedef struct packed {
    token_kind_t kind;
    logic        buffer;
    logic        end_of_batch;
    logic [8:0]  lp_count;
    logic [13:0] pd_upper;
    logic [13:0] pd_special;
    logic [13:0] page_seq;
  } token_t;

  typedef struct packed {
    logic        buffer;
    logic [12:0] offset;
    logic [12:0] length;
    logic [8:0]  slot;
    logic        half;
    logic [6:0]  row;
    logic [13:0] page_seq;
  } tuple_t;

  // one write towards a buffer macro: 0 to 7 column, 8 variable-length, 9 validity
  typedef struct packed {
    logic [3:0]   target;
    logic [7:0]   addr;
    logic [127:0] data;
    logic         row_end;
  } column_write_t;

  typedef struct packed {
    logic       half;
    logic [7:0] rows;
    logic       end_of_batch;
  } half_t;

  // schema descriptor bits
  localparam int DESC_BITS = 6;
  localparam int DESC_ALIGN_LSB = 0;
  localparam int DESC_LENGTH_LSB = 2;
  localparam int DESC_VARLEN = 4;
  localparam int DESC_MISSING = 5;

endpackage
