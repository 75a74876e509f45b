module r2c_page_store_bank
  import r2c_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [STAMP_BITS-1:0]            cycle_stamp,

  input  logic                             write_valid,
  input  logic                             write_urgent,
  input  logic [7:0]                       write_addr,
  input  logic [255:0]                     write_data,
  output logic                             write_ready,

  input  logic [READERS-1:0]               read_valid,
  input  line_addr_t [READERS-1:0]         read_addr,
  input  logic [READERS-1:0][TAG_BITS-1:0] read_tag,
  output logic [READERS-1:0]               read_grant,

  output logic                             line_valid,
  output logic [2:0]                       line_reader,
  output logic [TAG_BITS-1:0]              line_tag,
  output logic [STAMP_BITS-1:0]            line_stamp,
  output logic [255:0]                     line_data,

  output logic                             busy
);

  // requests on this bank
  logic [READERS-1:0] request;
  logic [READERS-1:0] masked;
  logic [READERS-1:0] candidates;
  logic [READERS-1:0] pick;
  logic [READERS-1:0] priority_mask;
  logic [READERS-1:0] priority_next;
  logic               read_any;
  logic               write_wins;
  logic               read_take;
  logic               write_take;

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      request[r] = read_valid[r] & (read_addr[r].line[0] == BANK);
    end
  end

  // round robin, starting after the last reader served
  assign masked = request & priority_mask;
  assign candidates = (|masked) ? masked : request;
  assign pick = candidates & (~candidates + 1'b1);

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      priority_next[r] = 1'b0;
      for (int k = 0; k < r; k++) begin
        priority_next[r] = priority_next[r] | pick[k];
      end
    end
  end

  // a full write queue goes ahead of the reads
  assign read_any = |request;
  assign write_wins = write_valid & write_urgent;
  assign write_ready = write_urgent | ~read_any;
  assign write_take = write_valid & write_ready;
  assign read_take = read_any & ~write_wins;
  assign read_grant = pick & {READERS{~write_wins}};

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (read_take) begin
      priority_mask <= priority_next;
    end
  end

  // granted request
  logic [7:0]            pick_addr;
  logic [2:0]            pick_reader;
  logic [TAG_BITS-1:0]   pick_tag;

  always_comb begin
    pick_addr = '0;
    pick_reader = '0;
    pick_tag = '0;
    for (int r = 0; r < READERS; r++) begin
      if (pick[r]) begin
        pick_addr = pick_addr | {read_addr[r].buffer, read_addr[r].line[7:1]};
        pick_reader = pick_reader | 3'(r);
        pick_tag = pick_tag | read_tag[r];
      end
    end
  end

  // cycle 1, address register to both macros
  logic                  access_valid;
  logic                  access_write;
  logic [7:0]            access_addr;
  logic [255:0]          access_data;
  logic [2:0]            access_reader;
  logic [TAG_BITS-1:0]   access_tag;
  logic [STAMP_BITS-1:0] access_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_take | write_take;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= write_take;
    access_addr <= write_take ? write_addr : pick_addr;
    access_reader <= pick_reader;
    access_tag <= pick_tag;
    access_stamp <= cycle_stamp;
  end

  // The write data register follows the queue head in every cycle, which saves a load enable on
  // 256 bits. The macros use it only in the cycle after a write grant.
  always_ff @(posedge clk) begin
    access_data <= write_data;
  end

  assign busy = access_valid;

  logic [127:0] low_rdata;
  logic [127:0] high_rdata;

  r2c_sram_256x128 u_low (
    .clk    (clk),
    .enable (access_valid),
    .write  (access_write),
    .addr   (access_addr),
    .wdata  (access_data[127:0]),
    .rdata  (low_rdata)
  );

  r2c_sram_256x128 u_high (
    .clk    (clk),
    .enable (access_valid),
    .write  (access_write),
    .addr   (access_addr),
    .wdata  (access_data[255:128]),
    .rdata  (high_rdata)
  );

  // cycle 2, both halves into the line register
  logic                  fetch_valid;
  logic [2:0]            fetch_reader;
  logic [TAG_BITS-1:0]   fetch_tag;
  logic [STAMP_BITS-1:0] fetch_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= access_valid & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    fetch_reader <= access_reader;
    fetch_tag <= access_tag;
    fetch_stamp <= access_stamp;
  end

  // cycle 3, line register to the readers
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_reader <= fetch_reader;
    line_tag <= fetch_tag;
    line_stamp <= fetch_stamp;
    line_data <= {high_rdata, low_rdata};
  end

endmodule
