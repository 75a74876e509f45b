module r2c_lane_tb;
  import r2c_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INDEX = 2;
  localparam int UNITS = 48;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int QUIET_CYCLES = 4000;

  // clock and reset
  logic clk = 1'b0;
  logic rst;

  always #0.588 clk = ~clk;

  // configuration
  logic [ATTRS-1:0][DESC_BITS-1:0] descriptor;
  logic [6:0]                      natts;
  logic [COLUMNS-1:0][5:0]         proj_attr;
  logic [3:0]                      proj_count;

  // lane ports
  logic                       tuple_valid;
  tuple_t                     tuple;
  logic                       tuple_ready;
  logic                       tuple_done;
  logic                       tuple_done_buffer;
  logic                       read_valid;
  line_addr_t                 read_addr;
  logic [TAG_BITS-1:0]        read_tag;
  logic                       read_grant;
  logic [1:0]                 line_valid;
  logic [1:0][2:0]            line_reader;
  logic [1:0][TAG_BITS-1:0]   line_tag;
  logic [1:0][STAMP_BITS-1:0] line_stamp;
  logic [1:0][255:0]          line_data;
  logic [STAMP_BITS-1:0]      cycle_stamp;
  logic                       fetch_done;
  logic [STAMP_BITS-1:0]      fetch_cycles;
  logic                       write_valid;
  column_write_t              write;
  logic                       write_ready;
  logic                       idle;
  logic                       stall;
  logic                       tuple_malformed;
  logic                       row_overflow;

  r2c_lane #(
    .INDEX (INDEX)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .descriptor        (descriptor),
    .natts             (natts),
    .proj_attr         (proj_attr),
    .proj_count        (proj_count),
    .tuple_valid       (tuple_valid),
    .tuple             (tuple),
    .tuple_ready       (tuple_ready),
    .tuple_done        (tuple_done),
    .tuple_done_buffer (tuple_done_buffer),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_tag          (read_tag),
    .read_grant        (read_grant),
    .line_valid        (line_valid),
    .line_reader       (line_reader),
    .line_tag          (line_tag),
    .line_stamp        (line_stamp),
    .line_data         (line_data),
    .cycle_stamp       (cycle_stamp),
    .fetch_done        (fetch_done),
    .fetch_cycles      (fetch_cycles),
    .write_valid       (write_valid),
    .write             (write),
    .write_ready       (write_ready),
    .idle              (idle),
    .stall             (stall),
    .tuple_malformed   (tuple_malformed),
    .row_overflow      (row_overflow)
  );

  // bench state
  bit  trace = 1'b0;
  int  errors = 0;
  int  cycle = 0;
  int  last_progress = 0;
  bit  running = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // schema held in the bench
  int schema_natts;
  int desc_align [64];
  int desc_length [64];
  bit desc_varlen [64];
  bit desc_missing [64];
  int projection [8];
  int projection_count;

  task automatic apply_schema();
    for (int a = 0; a < 64; a++) begin
      descriptor[a] = {desc_missing[a], desc_varlen[a], 2'(desc_length[a]), 2'(desc_align[a])};
    end
    for (int c = 0; c < 8; c++) begin
      proj_attr[c] = (c < projection_count) ? 6'(projection[c]) : 6'd0;
    end
    proj_count = 4'(projection_count);
    natts = 7'(schema_natts);
  endtask

  // page images, one per unit, and the two page buffers
  logic [7:0] images [UNITS][8192];
  logic [7:0] buffers [2][8192];
  int         unit_count = 0;

  function automatic logic [7:0] image_byte(input int unit, input longint address);
    if ((address < 0) || (address > 8191)) begin
      return 8'h00;
    end
    return images[unit][int'(address)];
  endfunction

  function automatic longint align_to(input longint value, input int code);
    longint size;
    size = longint'(1) << code;
    return (value + size - 1) / size * size;
  endfunction

  // cases seen by the reference walk
  localparam int CASES = 24;
  int    case_count [CASES];
  string case_name [CASES] = '{
    "projected null", "missing with MISSING", "missing without MISSING",
    "fixed align 1", "fixed align 2", "fixed align 4", "fixed align 8", "fixed 8 bytes",
    "1-byte copied", "4-byte copied after pad", "4-byte copied aligned", "external",
    "compressed", "8-byte payload copied", "9-byte payload", "slot full",
    "fixed value across lines", "payload across lines", "bad t_hoff", "walk past lp_len",
    "bad 4-byte header", "unaligned lp_off", "long jump", "empty payload copied"
  };

  function automatic void seen(input int index);
    case_count[index]++;
  endfunction

  // reference row from the specification (Walker lane, Values)
  typedef struct {
    logic [63:0]  words [8];
    logic [127:0] slot;
    logic [7:0]   present;
    bit           overflow;
    bit           malformed;
  } row_t;

  function automatic row_t reference_row(input int unit, input int lp_off, input int lp_len);
    row_t   row;
    int     natts_tuple;
    int     limit;
    bit     has_null;
    int     t_hoff;
    longint o;
    longint p;
    int     column;
    int     used;
    int     last_attr;
    bit     jumped;
    jumped = 1'b0;
    for (int c = 0; c < 8; c++) begin
      row.words[c] = 64'd0;
    end
    row.slot = 128'd0;
    row.present = 8'd0;
    row.overflow = 1'b0;
    row.malformed = 1'b0;
    used = 0;
    column = 0;
    last_attr = projection[projection_count - 1];
    natts_tuple = {image_byte(unit, lp_off + 19), image_byte(unit, lp_off + 18)} & 16'h07ff;
    has_null = image_byte(unit, lp_off + 20) & 8'h01;
    t_hoff = image_byte(unit, lp_off + 22);
    limit = (natts_tuple < 64) ? natts_tuple : 64;
    if ((lp_off % 8) != 0) begin
      row.malformed = 1'b1;
      seen(21);
    end else if (((t_hoff % 8) != 0) || (t_hoff < 24) || (t_hoff > lp_len)
                 || (has_null && (t_hoff < 23 + (limit + 7) / 8))) begin
      row.malformed = 1'b1;
      seen(18);
    end else begin
      o = t_hoff;
      for (int a = 0; a <= last_attr; a++) begin
        bit         projected;
        bit         missing;
        bit         is_null;
        logic [7:0] bitmap;
        projected = (column < projection_count) && (projection[column] == a);
        missing = a >= natts_tuple;
        bitmap = image_byte(unit, lp_off + 23 + a / 8);
        is_null = !missing && has_null && !bitmap[a % 8];
        if (missing || is_null) begin
          if (projected) begin
            if (missing && desc_missing[a]) begin
              row.overflow = 1'b1;
            end
            seen(is_null ? 0 : desc_missing[a] ? 1 : 2);
            column++;
          end
        end else if (!desc_varlen[a]) begin
          int size;
          size = 1 << desc_length[a];
          o = align_to(o, desc_align[a]);
          if (o + size > lp_len) begin
            row.malformed = 1'b1;
            seen(19);
            break;
          end
          if (projected) begin
            seen(3 + desc_align[a]);
            if (size == 8) begin
              seen(7);
            end
            if ((lp_off + o) / 32 != (lp_off + o + size - 1) / 32) begin
              seen(16);
            end
            if (jumped) begin
              seen(22);
            end
            for (int k = 0; k < size; k++) begin
              row.words[column][8 * k +: 8] = image_byte(unit, lp_off + o + k);
            end
            row.present[column] = 1'b1;
            column++;
          end
          o = o + size;
        end else begin
          logic [7:0]  h;
          logic [31:0] w;
          longint      total;
          longint      finish;
          longint      start;
          bit          inline_copy;
          bit          bad;
          h = image_byte(unit, lp_off + o);
          p = align_to(o, desc_align[a]);
          w = {image_byte(unit, lp_off + p + 3), image_byte(unit, lp_off + p + 2),
               image_byte(unit, lp_off + p + 1), image_byte(unit, lp_off + p)};
          bad = 1'b0;
          inline_copy = 1'b0;
          start = 0;
          total = 0;
          if (h == 8'h01) begin
            finish = o + 18;
          end else if (h[0]) begin
            total = h >> 1;
            finish = o + total;
            start = o + 1;
            inline_copy = (total - 1) <= 8;
            total = total - 1;
          end else begin
            total = w >> 2;
            bad = w[0] || (total < 4);
            finish = p + total;
            start = p + 4;
            inline_copy = !w[1] && (total - 4 <= 8);
            total = total - 4;
          end
          if (bad || (finish > lp_len)) begin
            row.malformed = 1'b1;
            seen(bad ? 20 : 19);
            break;
          end
          if (!projected && (finish - o >= 512)) begin
            jumped = 1'b1;
          end
          if (projected) begin
            row.present[column] = 1'b1;
            if (h == 8'h01) begin
              seen(11);
            end else if (!h[0] && w[1]) begin
              seen(12);
            end else if (inline_copy && (used + total > 16)) begin
              seen(15);
            end else if (!inline_copy && (total == 9)) begin
              seen(14);
            end
            if (inline_copy && (used + total <= 16)) begin
              seen(h[0] ? 8 : (p > o) ? 9 : 10);
              if (total == 8) begin
                seen(13);
              end
              if (total == 0) begin
                seen(23);
              end
              if ((total > 0) && ((lp_off + start) / 32 != (lp_off + start + total - 1) / 32)) begin
                seen(17);
              end
              row.words[column] = {47'd0, 1'b1, 8'(total), 8'(used)};
              for (int k = 0; k < total; k++) begin
                row.slot[8 * (used + k) +: 8] = image_byte(unit, lp_off + start + k);
              end
              used = used + int'(total);
            end else begin
              row.overflow = 1'b1;
            end
            column++;
          end
          o = finish;
        end
      end
    end
    if (row.malformed) begin
      row.present = 8'd0;
      row.overflow = 1'b1;
    end
    return row;
  endfunction

  // tuple generation
  typedef struct {
    int tuple_natts;
    int has_null_percent;
    int null_percent;
    int short_percent;
    int long_percent;
    int compressed_percent;
    int max_payload;
    int corrupt_percent;
    int corrupt_kind;
    int slack;
  } style_t;

  logic [7:0] scratch [8192];

  function automatic int random_below(input int limit);
    return (limit <= 0) ? 0 : int'($urandom % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // payload size and header form per attribute, -1 for random
  int payload_plan [64];
  int form_plan [64];

  // builds a tuple in the scratch area, returns lp_len
  function automatic int build_tuple(input style_t style, input int limit);
    int  tuple_natts;
    bit  has_null;
    int  bitmap_bytes;
    int  t_hoff;
    int  o;
    int  size;
    bit  null_bits [64];
    int  lp_len;
    int  long_headers [$];
    for (int k = 0; k < 24; k++) begin
      scratch[k] = 8'($urandom);
    end
    tuple_natts = style.tuple_natts;
    has_null = chance(style.has_null_percent);
    bitmap_bytes = has_null ? ((tuple_natts < 64 ? tuple_natts : 64) + 7) / 8 : 0;
    t_hoff = int'(align_to(23 + bitmap_bytes, 3));
    if (t_hoff < 24) begin
      t_hoff = 24;
    end
    scratch[18] = 8'(tuple_natts);
    scratch[19] = {5'(random_below(32)), 3'(tuple_natts >> 8)};
    scratch[20] = {7'(random_below(128)), has_null};
    scratch[21] = 8'($urandom);
    scratch[22] = 8'(t_hoff);
    for (int a = 0; a < 64; a++) begin
      null_bits[a] = has_null && chance(style.null_percent);
    end
    for (int k = 23; k < t_hoff; k++) begin
      scratch[k] = 8'($urandom);
    end
    for (int a = 0; a < 64; a++) begin
      if (23 + a / 8 < t_hoff) begin
        scratch[23 + a / 8][a % 8] = ~null_bits[a];
      end
    end
    o = t_hoff;
    for (int a = 0; a < tuple_natts && a < 64 && a < schema_natts; a++) begin
      if (null_bits[a]) begin
        continue;
      end
      if (o + 1100 > limit) begin
        break;
      end
      if (!desc_varlen[a]) begin
        size = 1 << desc_length[a];
        while (o % (1 << desc_align[a]) != 0) begin
          scratch[o] = 8'd0;
          o++;
        end
        for (int k = 0; k < size; k++) begin
          scratch[o + k] = 8'($urandom);
        end
        o = o + size;
      end else begin
        int form;
        int payload;
        int pick;
        pick = random_below(100);
        form = form_plan[a];
        if (form < 0) begin
          form = (pick < style.short_percent) ? 0
               : (pick < style.short_percent + style.long_percent) ? 1
               : (pick < style.short_percent + style.long_percent + style.compressed_percent) ? 2 : 3;
        end
        payload = payload_plan[a];
        if (payload < 0) begin
          payload = chance(60) ? random_below(10) : random_below(style.max_payload + 1);
        end
        if ((form == 0) && (payload > 126)) begin
          form = 1;
        end
        case (form)
          0: begin
            scratch[o] = 8'(((payload + 1) << 1) | 1);
            for (int k = 0; k < payload; k++) begin
              scratch[o + 1 + k] = 8'($urandom);
            end
            o = o + 1 + payload;
          end
          1, 2: begin
            logic [31:0] header;
            while (o % (1 << desc_align[a]) != 0) begin
              scratch[o] = 8'd0;
              o++;
            end
            header = (32'(payload + 4) << 2) | ((form == 2) ? 32'd2 : 32'd0);
            long_headers.push_back(o);
            for (int k = 0; k < 4; k++) begin
              scratch[o + k] = header[8 * k +: 8];
            end
            for (int k = 0; k < payload; k++) begin
              scratch[o + 4 + k] = 8'($urandom);
            end
            o = o + 4 + payload;
          end
          default: begin
            scratch[o] = 8'h01;
            scratch[o + 1] = 8'd18;
            for (int k = 2; k < 18; k++) begin
              scratch[o + k] = 8'($urandom);
            end
            o = o + 18;
          end
        endcase
      end
    end
    lp_len = o + random_below(style.slack + 1);
    if (lp_len < 24) begin
      lp_len = 24;
    end
    for (int k = o; k < lp_len; k++) begin
      scratch[k] = 8'($urandom);
    end
    if (chance(style.corrupt_percent)) begin
      case ((style.corrupt_kind >= 0) ? style.corrupt_kind : random_below(8))
        0: scratch[22] = 8'(t_hoff + 1 + random_below(7));
        1: scratch[22] = 8'(8 * random_below(3));
        2: scratch[22] = 8'(align_to(lp_len + 1, 3));
        3: begin
          if (has_null && (bitmap_bytes > 1)) begin
            scratch[22] = 8'd24;
          end else begin
            scratch[22] = 8'd17;
          end
        end
        4: lp_len = 24 + random_below(lp_len - 23);
        5: lp_len = (o > t_hoff + 2) ? o - 1 - random_below(3) : lp_len;
        6: begin
          if (long_headers.size() != 0) begin
            int k;
            k = long_headers[random_below(long_headers.size())];
            if (chance(50)) begin
              scratch[k][1:0] = 2'(1 + 2 * random_below(2));
            end else begin
              scratch[k] = {6'(random_below(4)), scratch[k][1:0]};
              scratch[k + 1] = 8'd0;
              scratch[k + 2] = 8'd0;
              scratch[k + 3] = 8'd0;
            end
          end
        end
        default: begin
          int k;
          k = t_hoff + random_below((o > t_hoff) ? o - t_hoff : 1);
          scratch[k] = 8'($urandom);
        end
      endcase
    end
    return lp_len;
  endfunction

  // tuples to feed, with their expected rows
  typedef struct {
    int   unit;
    int   offset;
    int   length;
    int   slot;
    int   half;
    int   row;
    row_t result;
  } feed_t;

  feed_t feed [$];
  int    row_counter = 0;
  int    half_counter = 0;

  task automatic add_tuple(input int unit, input int lp_off, input int lp_len, input int slot_number);
    feed_t item;
    item.unit = unit;
    item.offset = lp_off;
    item.length = lp_len;
    item.slot = slot_number;
    item.half = half_counter;
    item.row = row_counter;
    item.result = reference_row(unit, lp_off, lp_len);
    feed.push_back(item);
    row_counter++;
    if (row_counter == 128) begin
      row_counter = 0;
      half_counter ^= 1;
    end
  endtask

  // new page image filled with noise
  function automatic int new_unit();
    int unit;
    unit = unit_count % UNITS;
    unit_count++;
    for (int k = 0; k < 8192; k++) begin
      images[unit][k] = 8'($urandom);
    end
    return unit;
  endfunction

  task automatic place(input int unit, input int lp_off, input int lp_len);
    if ((lp_off < 24) || (lp_off + lp_len > 8192)) begin
      $display("ERROR bench: tuple at %0d of %0d bytes does not fit the page", lp_off, lp_len);
      $display("BENCH FAIL");
      $finish;
    end
    for (int k = 0; k < lp_len; k++) begin
      images[unit][lp_off + k] = scratch[k];
    end
  endtask

  // page store model with per-bank grants, other readers and the three-cycle line return
  int grant_percent [2];
  int other_percent [2];
  int ready_percent;
  int tuple_gap_percent;
  logic [1:0] bank_open;
  logic [1:0] bank_other;

  typedef struct packed {
    logic         valid;
    logic [2:0]   reader;
    logic [3:0]   tag;
    logic [3:0]   stamp;
    logic         buffer;
    logic [7:0]   line;
    logic [255:0] data;
  } stage_t;

  stage_t stage_address [2];
  stage_t stage_macro [2];
  stage_t stage_line [2];
  int     outstanding [2];
  int     live [2];
  int     fetches = 0;

  assign read_grant = read_valid & bank_open[read_addr.line[0]];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign line_valid[bank] = stage_line[bank].valid;
    assign line_reader[bank] = stage_line[bank].reader;
    assign line_tag[bank] = stage_line[bank].tag;
    assign line_stamp[bank] = stage_line[bank].stamp;
    assign line_data[bank] = stage_line[bank].data;
  end

  function automatic logic [255:0] buffer_line(input logic buffer, input logic [7:0] line);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      data[8 * k +: 8] = buffers[buffer][32 * int'(line) + k];
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cycle_stamp <= 4'd0;
      bank_open <= 2'b00;
      bank_other <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        stage_address[b].valid <= 1'b0;
        stage_macro[b].valid <= 1'b0;
        stage_line[b].valid <= 1'b0;
      end
    end else begin
      cycle_stamp <= cycle_stamp + 4'd1;
      for (int b = 0; b < 2; b++) begin
        stage_t next;
        bit     other;
        stage_line[b] <= stage_macro[b];
        next = stage_address[b];
        if (next.valid) begin
          next.data = buffer_line(next.buffer, next.line);
        end
        stage_macro[b] <= next;
        next = '0;
        if (read_valid & read_grant & (read_addr.line[0] == 1'(b))) begin
          next.valid = 1'b1;
          next.reader = 3'(INDEX);
          next.tag = read_tag;
          next.stamp = cycle_stamp;
          next.buffer = read_addr.buffer;
          next.line = read_addr.line;
        end else if (bank_other[b]) begin
          next.valid = 1'b1;
          next.reader = 3'((INDEX + 1 + random_below(4)) % 5);
          next.tag = 4'($urandom);
          next.stamp = cycle_stamp;
          next.buffer = 1'($urandom);
          next.line = 8'($urandom);
        end
        stage_address[b] <= next;
        other = chance(other_percent[b]);
        bank_other[b] <= other;
        bank_open[b] <= ~other & chance(grant_percent[b]);
      end
    end
  end

  // crossbar model
  always @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= chance(ready_percent);
    end
  end

  // expected writes
  typedef struct {
    logic [3:0]   target;
    logic [7:0]   addr;
    logic [127:0] data;
    logic         row_end;
    int           row;
  } write_t;

  write_t expected [$];
  int     overflow_expected = 0;
  int     malformed_expected = 0;
  int     overflow_seen = 0;
  int     malformed_seen = 0;
  bit     done_expected [$];
  int     rows_written = 0;
  int     row_end_cycle [$];
  int     accept_cycle [$];

  task automatic expect_row(input feed_t item);
    write_t entry;
    for (int c = 0; c < projection_count; c++) begin
      entry.target = 4'((c + item.row) % 8);
      entry.addr = {1'(item.half), 7'(item.row)};
      entry.data = {64'd0, item.result.words[c]};
      entry.row_end = 1'b0;
      entry.row = item.row;
      expected.push_back(entry);
    end
    entry.target = 4'(VARLEN_MACRO);
    entry.data = item.result.slot;
    expected.push_back(entry);
    entry.target = 4'(VALID_MACRO);
    entry.data = {96'd0, 14'(item.unit), 9'(item.slot), item.result.overflow, item.result.present};
    entry.row_end = 1'b1;
    expected.push_back(entry);
    if (item.result.overflow) begin
      overflow_expected++;
    end
    if (item.result.malformed) begin
      malformed_expected++;
    end
  endtask

  // the feeder loads a unit's image into its buffer once the buffer is free
  int  buffer_unit [2];
  int  feed_done = 0;
  bit  feeding = 1'b0;

  initial begin
    tuple_valid = 1'b0;
    tuple = '0;
    buffer_unit[0] = -1;
    buffer_unit[1] = -1;
    forever begin
      @(posedge clk);
      if (tuple_valid && tuple_ready) begin
        tuple_valid <= 1'b0;
      end
      if (feeding && (feed.size() != 0) && (!tuple_valid || tuple_ready)) begin
        feed_t item;
        logic  buffer;
        item = feed[0];
        buffer = 1'(item.unit % 2);
        if (buffer_unit[buffer] != item.unit) begin
          if ((live[buffer] == 0) && (outstanding[buffer] == 0)) begin
            for (int k = 0; k < 8192; k++) begin
              buffers[buffer][k] = images[item.unit][k];
            end
            buffer_unit[buffer] = item.unit;
          end
        end else if (!chance(tuple_gap_percent)) begin
          void'(feed.pop_front());
          tuple_valid <= 1'b1;
          tuple.buffer <= buffer;
          tuple.offset <= 13'(item.offset);
          tuple.length <= 13'(item.length);
          tuple.slot <= 9'(item.slot);
          tuple.half <= 1'(item.half);
          tuple.row <= 7'(item.row);
          tuple.page_seq <= 14'(item.unit);
          expect_row(item);
          done_expected.push_back(buffer);
        end
      end
    end
  end

  // checks at every clock
  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      if ($isunknown({write_valid, read_valid, tuple_ready, idle, tuple_done, fetch_done, stall})) begin
        fail($sformatf("control output unknown: write_valid %b read_valid %b tuple_ready %b idle %b tuple_done %b fetch_done %b stall %b",
                       write_valid, read_valid, tuple_ready, idle, tuple_done, fetch_done, stall));
      end
      if (stall !== (write_valid & ~write_ready)) begin
        fail("stall differs from write_valid and not write_ready");
      end

      if (((live[0] + live[1]) != 0) && idle) begin
        fail("idle while holding a tuple");
      end

      // tuples taken
      if (tuple_valid && tuple_ready) begin
        live[tuple.buffer]++;
        accept_cycle.push_back(cycle);
      end

      // tuple done, ahead of the line returns of the same cycle, as a fetch is outstanding until its window write
      if (tuple_done) begin
        if (done_expected.size() == 0) begin
          fail("tuple_done with no tuple");
        end else begin
          if (tuple_done_buffer != done_expected[0]) begin
            fail("tuple_done buffer out of order");
          end
          void'(done_expected.pop_front());
        end
        live[tuple_done_buffer]--;
        if ((live[tuple_done_buffer] == 0) && (outstanding[tuple_done_buffer] != 0)) begin
          fail($sformatf("tuple_done with %0d fetches outstanding", outstanding[tuple_done_buffer]));
        end
      end
      // line fetches
      for (int b = 0; b < 2; b++) begin
        if (line_valid[b] && (line_reader[b] == 3'(INDEX))) begin
          outstanding[stage_line[b].buffer]--;
          if (!fetch_done || (fetch_cycles != 4'd3)) begin
            fail($sformatf("window write without fetch_done of 3 (done %0b cycles %0d)", fetch_done, fetch_cycles));
          end
        end
      end
      if (fetch_done && !((line_valid[0] && (line_reader[0] == 3'(INDEX))) || (line_valid[1] && (line_reader[1] == 3'(INDEX))))) begin
        fail("fetch_done without a line return");
      end
      if (read_valid && read_grant) begin
        fetches++;
        outstanding[read_addr.buffer]++;
        if (live[read_addr.buffer] == 0) begin
          fail($sformatf("fetch of buffer %0d line %0d with no live tuple", read_addr.buffer, read_addr.line));
        end
      end

      // writes
      if (write_valid && write_ready) begin
        last_progress = cycle;
        if (expected.size() == 0) begin
          fail("unexpected write");
        end else begin
          write_t entry;
          entry = expected.pop_front();
          if ((write.target != entry.target) || (write.addr != entry.addr) || (write.data != entry.data)
              || (write.row_end != entry.row_end)) begin
            fail($sformatf("row %0d write: target %0d addr %0h data %h end %0b, expected target %0d addr %0h data %h end %0b",
                           entry.row, write.target, write.addr, write.data, write.row_end,
                           entry.target, entry.addr, entry.data, entry.row_end));
          end
          if (write.row_end) begin
            rows_written++;
            row_end_cycle.push_back(cycle);
          end
        end
      end
      if (row_overflow) begin
        overflow_seen++;
      end
      if (tuple_malformed) begin
        malformed_seen++;
      end
    end
  end

  // port trace, with +trace
  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && !rst) begin
      if (tuple_valid && tuple_ready) begin
        $display("%0d tuple buffer %0d offset %0d length %0d row %0d", cycle, tuple.buffer, tuple.offset, tuple.length, tuple.row);
      end
      if (read_valid && read_grant) begin
        $display("%0d grant buffer %0d line %0d tag %0d", cycle, read_addr.buffer, read_addr.line, read_tag);
      end
      for (int b = 0; b < 2; b++) begin
        if (line_valid[b] && (line_reader[b] == 3'(INDEX))) begin
          $display("%0d line bank %0d tag %0d line %0d", cycle, b, line_tag[b], stage_line[b].line);
        end
      end
      if (write_valid && write_ready) begin
        $display("%0d write target %0d addr %h data %h end %0d", cycle, write.target, write.addr, write.data, write.row_end);
      end
      if (tuple_done) begin
        $display("%0d done buffer %0d", cycle, tuple_done_buffer);
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (running && (cycle > WATCHDOG_CYCLES)) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (running && (expected.size() != 0) && (cycle - last_progress > QUIET_CYCLES)) begin
      $display("ERROR watchdog: no write for %0d cycles, %0d writes expected", QUIET_CYCLES, expected.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // runs the queued tuples to the end
  int phase_start;

  task automatic drain(input string name);
    int start;
    start = phase_start;
    feeding = 1'b1;
    last_progress = cycle;
    while ((feed.size() != 0) || tuple_valid) begin
      @(posedge clk);
    end
    while ((expected.size() != 0) || (done_expected.size() != 0)) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (!idle) begin
      fail($sformatf("%s: lane not idle at the end", name));
    end
    feeding = 1'b0;
    $display("phase %-10s rows %5d  cycles %7d  fetches %6d  errors %0d", name, rows_written, cycle - start, fetches, errors);
  endtask

  // cycles between row ends in steady state
  task automatic report_rate(input string name, input int skip, input bit each, input real bound);
    int count;
    int sum;
    int low;
    int high;
    string line;
    count = 0;
    sum = 0;
    low = 1 << 30;
    high = 0;
    line = "";
    for (int k = skip + 1; k < row_end_cycle.size() - 2; k++) begin
      int step;
      step = row_end_cycle[k] - row_end_cycle[k - 1];
      sum += step;
      count++;
      low = (step < low) ? step : low;
      high = (step > high) ? step : high;
      if (each) begin
        line = {line, $sformatf(" %0d", step)};
      end
    end
    if (each) begin
      $display("%s cycles per tuple:%s", name, line);
    end
    if (count != 0) begin
      $display("%s tuple period: mean %0.2f, min %0d, max %0d cycles over %0d tuples", name, real'(sum) / count, low, high, count);
      if (real'(sum) / count > bound) begin
        fail($sformatf("%s: mean tuple period above %0.1f cycles", name, bound));
      end
    end
  endtask

  task automatic reset_stats();
    phase_start = cycle;
    row_end_cycle.delete();
    accept_cycle.delete();
    rows_written = 0;
    fetches = 0;
  endtask

  // schemas
  task automatic clear_plans();
    for (int a = 0; a < 64; a++) begin
      payload_plan[a] = -1;
      form_plan[a] = -1;
      desc_missing[a] = 1'b0;
      desc_varlen[a] = 1'b0;
      desc_align[a] = 0;
      desc_length[a] = 0;
    end
  endtask

  task automatic fixed_attr(input int a, input int length_code, input int align_code);
    desc_varlen[a] = 1'b0;
    desc_length[a] = length_code;
    desc_align[a] = align_code;
  endtask

  task automatic varlen_attr(input int a, input int align_code);
    desc_varlen[a] = 1'b1;
    desc_length[a] = 0;
    desc_align[a] = align_code;
  endtask

  // 12 attributes, 8 fixed and 4 variable length, 8 projected
  task automatic workload_schema();
    clear_plans();
    schema_natts = 12;
    fixed_attr(0, 2, 2);
    fixed_attr(1, 3, 3);
    varlen_attr(2, 2);
    fixed_attr(3, 2, 2);
    fixed_attr(4, 1, 1);
    varlen_attr(5, 2);
    fixed_attr(6, 3, 3);
    varlen_attr(7, 2);
    fixed_attr(8, 2, 2);
    fixed_attr(9, 3, 3);
    varlen_attr(10, 2);
    fixed_attr(11, 2, 2);
    projection_count = 8;
    projection = '{0, 1, 2, 4, 6, 7, 9, 11};
    apply_schema();
  endtask

  function automatic style_t plain_style(input int tuple_natts);
    style_t style;
    style.tuple_natts = tuple_natts;
    style.has_null_percent = 0;
    style.null_percent = 0;
    style.short_percent = 100;
    style.long_percent = 0;
    style.compressed_percent = 0;
    style.max_payload = 8;
    style.corrupt_percent = 0;
    style.corrupt_kind = -1;
    style.slack = 0;
    return style;
  endfunction

  // workload tuple of low to high bytes
  function automatic int workload_tuple(input int low, input int high);
    int lp_len;
    style_t style;
    style = plain_style(12);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      payload_plan[2] = 1 + random_below(8);
      payload_plan[5] = 6 + random_below(14);
      payload_plan[7] = 1 + random_below(8);
      payload_plan[10] = 8 + random_below(20);
      lp_len = build_tuple(style, 8192);
      if ((lp_len >= low) && (lp_len <= high)) begin
        return lp_len;
      end
    end
    return lp_len;
  endfunction

  task automatic phase_workload(input string name, input int grant, input int other, input real bound);
    int unit;
    int cursor;
    int lp_len;
    workload_schema();
    grant_percent = '{grant, grant};
    other_percent = '{other, other};
    ready_percent = 100;
    tuple_gap_percent = 0;
    reset_stats();
    unit = new_unit();
    cursor = 8192;
    for (int t = 0; t < 60; t++) begin
      lp_len = workload_tuple(100, 128);
      cursor = (cursor - lp_len) & ~7;
      place(unit, cursor, lp_len);
      add_tuple(unit, cursor, lp_len, t + 1);
    end
    drain(name);
    report_rate(name, 4, 1'b0, bound);
  endtask

  // tuples of 104 bytes packed from the page end, every step-th one from position first
  task automatic phase_packed(input string name, input int step, input int first);
    int unit;
    int count;
    workload_schema();
    grant_percent = '{90, 90};
    other_percent = '{10, 10};
    ready_percent = 100;
    tuple_gap_percent = 0;
    reset_stats();
    unit = new_unit();
    count = 0;
    for (int k = first; 8192 - 104 * (k + 1) >= 64; k += step) begin
      void'(workload_tuple(88, 104));
      place(unit, 8192 - 104 * (k + 1), 104);
      add_tuple(unit, 8192 - 104 * (k + 1), 104, k + 1);
      count++;
    end
    drain(name);
    report_rate(name, 3, 1'b1, 20.0);
  endtask

  // a random schema with every attribute form
  task automatic random_schema();
    int pick [$];
    clear_plans();
    schema_natts = chance(30) ? 1 + random_below(64) : 4 + random_below(20);
    for (int a = 0; a < 64; a++) begin
      desc_varlen[a] = chance(35);
      desc_align[a] = random_below(4);
      desc_length[a] = random_below(4);
      desc_missing[a] = chance(40);
    end
    for (int a = 0; a < schema_natts; a++) begin
      pick.push_back(a);
    end
    pick.shuffle();
    projection_count = 1 + random_below((schema_natts < 8) ? schema_natts : 8);
    for (int c = 0; c < projection_count; c++) begin
      projection[c] = pick[c];
    end
    for (int c = 0; c < projection_count; c++) begin
      for (int d = c + 1; d < projection_count; d++) begin
        if (projection[d] < projection[c]) begin
          int swap;
          swap = projection[c];
          projection[c] = projection[d];
          projection[d] = swap;
        end
      end
    end
    apply_schema();
  endtask

  function automatic style_t random_style();
    style_t style;
    style.tuple_natts = chance(70) ? schema_natts : chance(50) ? random_below(schema_natts + 1) : schema_natts + random_below(2000);
    style.has_null_percent = 50;
    style.null_percent = random_below(50);
    style.short_percent = 50;
    style.long_percent = 30;
    style.compressed_percent = 10;
    style.max_payload = chance(20) ? 200 : 16;
    style.corrupt_percent = 15;
    style.corrupt_kind = -1;
    style.slack = chance(50) ? 0 : 40;
    return style;
  endfunction

  task automatic phase_random(input string name, input int schemas, input int units_per_schema, input int tuples_per_unit);
    reset_stats();
    for (int s = 0; s < schemas; s++) begin
      while ((feed.size() != 0) || tuple_valid) begin
        @(posedge clk);
      end
      feeding = 1'b0;
      while ((expected.size() != 0) || (done_expected.size() != 0)) begin
        @(posedge clk);
      end
      repeat (4) @(posedge clk);
      random_schema();
      grant_percent = '{10 + random_below(91), 10 + random_below(91)};
      other_percent = '{random_below(40), random_below(40)};
      ready_percent = 20 + random_below(81);
      tuple_gap_percent = random_below(30);
      for (int u = 0; u < units_per_schema; u++) begin
        int unit;
        int cursor;
        unit = new_unit();
        cursor = 8192;
        for (int t = 0; t < tuples_per_unit; t++) begin
          int lp_len;
          int lp_off;
          lp_len = build_tuple(random_style(), cursor - 64);
          if (cursor - lp_len - 16 < 64) begin
            break;
          end
          lp_off = (cursor - lp_len - 8 * random_below(3)) & ~7;
          if (chance(3)) begin
            lp_off = lp_off + 1 + random_below(7);
            if (lp_off + lp_len > cursor) begin
              lp_off = lp_off - 8;
            end
          end
          place(unit, lp_off, lp_len);
          add_tuple(unit, lp_off, lp_len, 1 + random_below(291));
          cursor = lp_off & ~7;
        end
      end
      feeding = 1'b1;
    end
    drain(name);
  endtask

  // slot overflow, header forms and bad 4-byte headers, in every alignment
  task automatic phase_forms();
    clear_plans();
    schema_natts = 9;
    varlen_attr(0, 0);
    varlen_attr(1, 2);
    varlen_attr(2, 3);
    varlen_attr(3, 1);
    fixed_attr(4, 3, 3);
    fixed_attr(5, 2, 0);
    fixed_attr(6, 1, 1);
    varlen_attr(7, 2);
    fixed_attr(8, 0, 0);
    desc_missing[6] = 1'b1;
    projection_count = 8;
    projection = '{0, 1, 2, 3, 4, 5, 6, 7};
    apply_schema();
    grant_percent = '{60, 60};
    other_percent = '{20, 20};
    ready_percent = 70;
    tuple_gap_percent = 10;
    reset_stats();
    for (int u = 0; u < 4; u++) begin
      int unit;
      int cursor;
      unit = new_unit();
      cursor = 8192;
      for (int t = 0; t < 12; t++) begin
        style_t style;
        int     lp_len;
        style = plain_style(chance(25) ? 6 : 9);
        style.slack = random_below(16);
        for (int a = 0; a < 4; a++) begin
          form_plan[a] = random_below(4);
          payload_plan[a] = 7 + random_below(3);
        end
        form_plan[7] = 1;
        payload_plan[7] = random_below(3);
        if (t % 3 == 2) begin
          style.corrupt_percent = 100;
          style.corrupt_kind = 6;
          form_plan[1] = 1;
        end
        lp_len = build_tuple(style, 8192);
        cursor = (cursor - lp_len - 8 * random_below(2)) & ~7;
        place(unit, cursor, lp_len);
        add_tuple(unit, cursor, lp_len, t + 1);
      end
    end
    drain("forms");
  endtask

  // an unprojected 1,000-byte value followed by a projected int8
  task automatic phase_jump();
    clear_plans();
    schema_natts = 6;
    fixed_attr(0, 2, 2);
    varlen_attr(1, 2);
    fixed_attr(2, 3, 3);
    varlen_attr(3, 0);
    varlen_attr(4, 3);
    fixed_attr(5, 1, 1);
    projection_count = 3;
    projection = '{0, 2, 5, 0, 0, 0, 0, 0};
    apply_schema();
    grant_percent = '{70, 70};
    other_percent = '{20, 20};
    ready_percent = 80;
    tuple_gap_percent = 0;
    reset_stats();
    for (int u = 0; u < 6; u++) begin
      int unit;
      int cursor;
      unit = new_unit();
      cursor = 8192;
      for (int t = 0; t < 3; t++) begin
        int lp_len;
        style_t style;
        style = plain_style(6);
        style.slack = 16;
        form_plan[1] = 1;
        payload_plan[1] = 990 + random_below(20);
        form_plan[3] = random_below(2);
        payload_plan[3] = 600 + random_below(300);
        form_plan[4] = 1;
        payload_plan[4] = random_below(12);
        if (t == 2) begin
          payload_plan[1] = random_below(40);
          payload_plan[3] = random_below(40);
        end
        lp_len = build_tuple(style, 8192);
        cursor = (cursor - lp_len - 8) & ~7;
        place(unit, cursor, lp_len);
        add_tuple(unit, cursor, lp_len, t + 1);
      end
    end
    drain("jump");
  endtask

  // the walk ends early in a long tuple, then a tuple of the other line parity follows
  task automatic phase_early(input string name, input bit swing);
    clear_plans();
    schema_natts = 40;
    fixed_attr(0, 3, 3);
    fixed_attr(1, 2, 2);
    for (int a = 2; a < 40; a++) begin
      fixed_attr(a, 3, 3);
    end
    projection_count = 2;
    projection = '{0, 1, 0, 0, 0, 0, 0, 0};
    apply_schema();
    other_percent = '{30, 30};
    ready_percent = 90;
    tuple_gap_percent = 0;
    reset_stats();
    for (int u = 0; u < 24; u++) begin
      int unit;
      int lp_off;
      int lp_len;
      unit = new_unit();
      lp_len = build_tuple(plain_style(40), 8192);
      lp_off = 32 * (40 + random_below(100)) + 32 * (u % 2) + 8 * random_below(4);
      place(unit, lp_off, lp_len);
      add_tuple(unit, lp_off, lp_len, 1);
      if (chance(50)) begin
        lp_len = build_tuple(plain_style(40), 8192);
        lp_off = 32 * (200 - 10 + random_below(10)) + 32 * ((u + 1) % 2) + 8 * random_below(4);
        place(unit, lp_off, lp_len);
        add_tuple(unit, lp_off, lp_len, 2);
      end
    end
    grant_percent = '{40, 40};
    fork
      begin
        while (swing && (feed.size() != 0 || expected.size() != 0)) begin
          bit slow;
          slow = 1'(random_below(2));
          grant_percent[slow] = 5;
          grant_percent[~slow] = 95;
          repeat (2 + random_below(12)) @(posedge clk);
        end
      end
      drain(name);
    join
  endtask

  // main sequence
  int    seed;
  string only;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int b = 0; b < 2; b++) begin
      live[b] = 0;
      outstanding[b] = 0;
      for (int k = 0; k < 8192; k++) begin
        buffers[b][k] = 8'($urandom);
      end
    end
    grant_percent = '{100, 100};
    other_percent = '{0, 0};
    ready_percent = 100;
    tuple_gap_percent = 0;
    workload_schema();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    running = 1'b1;
    @(posedge clk);

    if (!$value$plusargs("phase=%s", only)) begin
      only = "all";
    end
    if ((only == "all") || (only == "workload")) begin
      phase_workload("workload", 90, 10, 20.0);
      phase_workload("grant50", 50, 0, 20.0);
      phase_workload("grant34", 34, 0, 21.0);
      phase_workload("busy", 50, 40, 24.0);
    end
    if ((only == "all") || (only == "packed")) begin
      phase_packed("packed104", 1, 0);
      phase_packed("lane2of4", 4, 2);
      phase_packed("lane3of4", 4, 3);
    end
    if ((only == "all") || (only == "forms")) begin
      phase_forms();
    end
    if ((only == "all") || (only == "jump")) begin
      phase_jump();
    end
    if ((only == "all") || (only == "early")) begin
      phase_early("early", 1'b1);
      phase_early("early40", 1'b0);
    end
    if ((only == "all") || (only == "random")) begin
      phase_random("random", 30, 2, 12);
    end

    if (overflow_seen != overflow_expected) begin
      fail($sformatf("row_overflow pulses %0d, expected %0d", overflow_seen, overflow_expected));
    end
    if (malformed_seen != malformed_expected) begin
      fail($sformatf("tuple_malformed pulses %0d, expected %0d", malformed_seen, malformed_expected));
    end
    $display("rows with overflow %0d, malformed %0d", overflow_seen, malformed_seen);
    if (only == "all") begin
      for (int k = 0; k < CASES; k++) begin
        $display("case %-26s %6d", case_name[k], case_count[k]);
        if (case_count[k] == 0) begin
          fail($sformatf("case not reached: %s", case_name[k]));
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
