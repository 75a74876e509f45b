`timescale 1ns/1ps

module r2c_dispatch_tb;
  import r2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  logic                     token_valid;
  token_t                   token;
  logic                     token_ready;
  logic [1:0]               buffer_release;
  logic                     read_valid;
  line_addr_t               read_addr;
  logic [TAG_BITS-1:0]      read_tag;
  logic                     read_grant;
  logic [1:0]               line_valid;
  logic [1:0][2:0]          line_reader;
  logic [1:0][TAG_BITS-1:0] line_tag;
  logic [1:0][255:0]        line_data;
  logic [LANES-1:0]         tuple_valid;
  tuple_t                   tuple;
  logic [LANES-1:0]         tuple_ready;
  logic [LANES-1:0]         tuple_done;
  logic [LANES-1:0]         tuple_done_buffer;
  logic [LANES-1:0]         row_done;
  logic [LANES-1:0]         row_done_half;
  logic                     half_valid;
  half_t                    half_info;
  logic                     half_ready;
  logic [1:0]               half_drained;
  logic                     idle;
  logic                     pointer_malformed;

  r2c_dispatch dut (
    .clk               (clk),
    .rst               (rst),
    .token_valid       (token_valid),
    .token             (token),
    .token_ready       (token_ready),
    .buffer_release    (buffer_release),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_tag          (read_tag),
    .read_grant        (read_grant),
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
    .idle              (idle),
    .pointer_malformed (pointer_malformed)
  );

  // run settings
  string  test_name;
  int     seed;
  int     pages_to_send;
  int     token_percent;
  int     grant_percent;
  int     walk_min;
  int     walk_max;
  int     row_delay_max;
  int     half_ready_percent;
  int     drain_min;
  int     drain_max;
  int     noise_percent;
  int     release_bound;
  int     errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // page buffers as the page store holds them
  logic [255:0] page_line [2][256];

  // token list, built ahead of the run
  typedef struct {
    token_kind_t kind;
    logic        end_of_batch;
    int          pointers;
    int          live;
    int          malformed;
    logic [13:0] upper;
    logic [13:0] special;
  } plan_t;

  typedef struct {
    logic        buffer;
    logic [12:0] offset;
    logic [12:0] length;
    logic [8:0]  slot;
    logic        half;
    logic [6:0]  row;
    logic [13:0] page_seq;
    int          token_number;
  } expected_tuple_t;

  typedef struct {
    logic       half;
    logic [7:0] rows;
    logic       end_of_batch;
  } expected_half_t;

  plan_t           plan [$];
  logic [31:0]     plan_pointer [$][$];
  expected_tuple_t expected_tuples [$];
  expected_half_t  expected_halves [$];
  expected_half_t  directed_halves [$];
  int              malformed_expected = 0;

  // reference row numbering of the chunk halves
  logic reference_half = 1'b0;
  int   reference_rows = 0;

  task automatic close_reference(logic flag);
    expected_half_t entry;
    entry.half = reference_half;
    entry.rows = 8'(reference_rows);
    entry.end_of_batch = flag;
    expected_halves.push_back(entry);
    reference_half = ~reference_half;
    reference_rows = 0;
  endtask

  function automatic logic [31:0] make_pointer(int kind, logic [13:0] upper, logic [13:0] special);
    int offset;
    int length;
    int flags;
    flags = 1;
    offset = int'(upper) + 8 * $urandom_range(20);
    length = 24 + $urandom_range(80);
    if (offset + length > int'(special)) begin
      offset = int'(upper);
      length = int'(special) - offset;
    end
    case (kind)
      1: flags = 0;
      2: flags = 2;
      3: flags = 3;
      4: length = $urandom_range(23);
      5: offset = (int'(upper) > 0) ? $urandom_range(int'(upper) - 1) : 0;
      6: begin
        offset = int'(special) - 20 + $urandom_range(10);
        length = 24 + $urandom_range(30);
      end
      7: begin
        offset = int'(special) - 24;
        length = 24;
      end
      default: begin
      end
    endcase
    if (kind == 1 || kind == 2 || kind == 3) begin
      offset = $urandom_range(32767);
      length = $urandom_range(32767);
    end
    return {15'(length), 2'(flags), 15'(offset)};
  endfunction

  function automatic logic pointer_is_live(logic [31:0] word, logic [13:0] upper, logic [13:0] special,
                                           output logic bad);
    int offset;
    int length;
    offset = int'(word[14:0]);
    length = int'(word[31:17]);
    bad = 1'b0;
    if (word[16:15] != 2'd1) begin
      return 1'b0;
    end
    if (length >= 24 && offset >= int'(upper) && offset + length <= int'(special)) begin
      return 1'b1;
    end
    bad = 1'b1;
    return 1'b0;
  endfunction

  // kinds: 0 page, 1 rejected page, 2 flush
  task automatic plan_token(int kind, logic end_of_batch, int pointers, int bad_percent);
    plan_t       entry;
    logic [31:0] words [$];
    int          upper;
    int          special;
    entry.kind = (kind == 0) ? TOKEN_PAGE : (kind == 1) ? TOKEN_REJECT : TOKEN_FLUSH;
    entry.end_of_batch = (kind == 2) ? 1'b0 : end_of_batch;
    entry.pointers = (kind == 0) ? pointers : 0;
    entry.live = 0;
    entry.malformed = 0;
    upper = 24 + 4 * entry.pointers + 8 * $urandom_range(300);
    special = upper + 24 + $urandom_range(8192 - upper - 24);
    if ($urandom_range(3) == 0) begin
      special = 8192;
    end
    entry.upper = 14'(upper);
    entry.special = 14'(special);
    for (int i = 0; i < entry.pointers; i++) begin
      int          pointer_kind;
      logic [31:0] word;
      logic        bad;
      pointer_kind = 0;
      if ($urandom_range(99) < bad_percent) begin
        pointer_kind = $urandom_range(6, 1);
      end else if ($urandom_range(9) == 0) begin
        pointer_kind = 7;
      end
      word = make_pointer(pointer_kind, entry.upper, entry.special);
      words.push_back(word);
      if (pointer_is_live(word, entry.upper, entry.special, bad)) begin
        expected_tuple_t expected;
        expected.offset = word[12:0];
        expected.length = word[29:17];
        expected.slot = 9'(i + 1);
        expected.half = reference_half;
        expected.row = 7'(reference_rows);
        expected.page_seq = 14'(plan.size());
        expected.token_number = plan.size();
        expected_tuples.push_back(expected);
        entry.live++;
        reference_rows++;
        if (reference_rows == 128) begin
          close_reference(1'b0);
        end
      end
      if (bad) begin
        entry.malformed++;
        malformed_expected++;
      end
    end
    if (entry.end_of_batch) begin
      close_reference(1'b1);
    end else if (kind == 2 && reference_rows != 0) begin
      close_reference(1'b1);
    end
    plan.push_back(entry);
    plan_pointer.push_back(words);
  endtask

  // token source with the buffer rule of ingress
  int   next_token = 0;
  logic [1:0] buffer_held = '0;
  int   buffer_token [2];
  logic token_buffer [int];
  longint token_settled [int];
  logic token_offered = 1'b0;
  logic token_accepted = 1'b0;

  task automatic fill_buffer(int number, logic buffer);
    for (int line = 0; line < 256; line++) begin
      for (int word = 0; word < 8; word++) begin
        page_line[buffer][line][32 * word +: 32] = $urandom;
      end
    end
    page_line[buffer][0][111:96] = 16'(24 + 4 * plan[number].pointers);
    for (int i = 0; i < plan[number].pointers; i++) begin
      page_line[buffer][(6 + i) / 8][32 * ((6 + i) % 8) +: 32] = plan_pointer[number][i];
    end
  endtask

  task automatic offer_token();
    plan_t entry;
    logic  buffer;
    entry = plan[next_token];
    buffer = 1'b0;
    if (entry.kind != TOKEN_FLUSH) begin
      if (buffer_held == 2'b11) begin
        return;
      end
      buffer = buffer_held[0] ? 1'b1 : 1'b0;
      buffer_held[buffer] = 1'b1;
      buffer_token[buffer] = next_token;
      fill_buffer(next_token, buffer);
    end
    token_buffer[next_token] = buffer;
    token.kind = entry.kind;
    token.buffer = buffer;
    token.end_of_batch = entry.end_of_batch;
    token.lp_count = 9'(entry.pointers);
    token.pd_upper = entry.upper;
    token.pd_special = entry.special;
    token.page_seq = 14'(next_token);
    token_valid = 1'b1;
    token_offered = 1'b1;
  endtask

  // page store model, with the line three cycles after the grant and lines for the lanes as noise
  typedef struct {
    longint       due;
    logic         bank;
    logic [3:0]   tag;
    logic [255:0] data;
  } fetch_t;

  fetch_t fetches [$];
  longint last_grant = -10;
  logic   read_buffer_ok;

  // lanes with two tuple slots each, a walk of random length, then tuple_done and later row_done
  typedef struct {
    logic buffer;
    logic half;
    int   token_number;
  } lane_tuple_t;

  typedef struct {
    int     lane;
    longint due;
    logic   half;
  } row_event_t;

  // plain arrays per lane: Verilator mishandles arrays of queues whose size is not a power of two
  lane_tuple_t lane_slot [LANES][2];
  int          lane_count [LANES];
  int          lane_walk [LANES];
  longint      lane_last_row [LANES];
  row_event_t  row_events [$];
  int          last_lane = -1;

  // drain model
  int     drain_timer [2];
  logic   half_draining [2];
  int     rows_assigned [2];
  int     rows_completed [2];
  expected_half_t observed_halves [$];

  // statistics
  int     tuples_seen = 0;
  int     malformed_seen = 0;
  int     releases_seen = 0;
  int     tuples_done_total [2];
  int     tuples_sent_total [2];
  longint page_start [$];
  int     lane_starved = 0;

  always @(negedge clk) begin
    if (token_accepted) begin
      token_valid = 1'b0;
      token_accepted = 1'b0;
      next_token++;
    end
    tuple_done = '0;
    row_done = '0;
    half_drained = '0;
    line_valid = '0;
    if (!rst) begin
      // tokens
      if (!token_valid && next_token < plan.size() && $urandom_range(99) < token_percent) begin
        offer_token();
      end

      // read grants and returned lines
      read_grant = read_valid & ($urandom_range(99) < grant_percent);
      for (int b = 0; b < 2; b++) begin
        line_reader[b] = 3'($urandom_range(LANES - 1));
        line_tag[b] = 4'($urandom);
        for (int word = 0; word < 8; word++) begin
          line_data[b][32 * word +: 32] = $urandom;
        end
        line_valid[b] = ($urandom_range(99) < noise_percent);
      end
      while (fetches.size() > 0 && fetches[0].due == cycle) begin
        fetch_t fetch;
        fetch = fetches.pop_front();
        line_valid[fetch.bank] = 1'b1;
        line_reader[fetch.bank] = 3'(DISPATCH_READER);
        line_tag[fetch.bank] = fetch.tag;
        line_data[fetch.bank] = fetch.data;
      end

      // lanes
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_count[lane] > 0) begin
          if (lane_walk[lane] > 0) begin
            lane_walk[lane]--;
          end
          if (lane_walk[lane] == 0) begin
            row_event_t event_entry;
            tuple_done[lane] = 1'b1;
            tuple_done_buffer[lane] = lane_slot[lane][0].buffer;
            token_settled[lane_slot[lane][0].token_number] = cycle;
            event_entry.lane = lane;
            event_entry.half = lane_slot[lane][0].half;
            event_entry.due = cycle + 1 + $urandom_range(row_delay_max);
            if (event_entry.due <= lane_last_row[lane]) begin
              event_entry.due = lane_last_row[lane] + 1;
            end
            lane_last_row[lane] = event_entry.due;
            row_events.push_back(event_entry);
            lane_slot[lane][0] = lane_slot[lane][1];
            lane_count[lane]--;
            if (lane_count[lane] > 0) begin
              lane_walk[lane] = $urandom_range(walk_max, walk_min);
            end
          end
        end
        tuple_ready[lane] = lane_count[lane] < 2;
      end
      for (int k = row_events.size() - 1; k >= 0; k--) begin
        if (row_events[k].due == cycle) begin
          row_done[row_events[k].lane] = 1'b1;
          row_done_half[row_events[k].lane] = row_events[k].half;
          row_events.delete(k);
        end
      end

      // drain
      half_ready = ($urandom_range(99) < half_ready_percent);
      for (int h = 0; h < 2; h++) begin
        if (drain_timer[h] > 0) begin
          drain_timer[h]--;
          if (drain_timer[h] == 0) begin
            half_drained[h] = 1'b1;
          end
        end
      end
    end
  end

  // checks on the rising edge
  always @(posedge clk) begin
    if (!rst) begin
      int  chosen;
      int  ready_count;

      // token handshake
      if (token_valid && token_ready) begin
        token_accepted = 1'b1;
        token_offered = 1'b0;
        token_settled[next_token] = cycle;
      end

      // pointer reads only into a buffer held by a token
      if (read_valid) begin
        if (!buffer_held[read_addr.buffer]) begin
          fail($sformatf("line read of buffer %0d, which is free", read_addr.buffer));
        end
        if (read_grant) begin
          fetch_t fetch;
          fetch.due = cycle + 3;
          fetch.bank = read_addr.line[0];
          fetch.tag = read_tag;
          fetch.data = page_line[read_addr.buffer][read_addr.line];
          fetches.push_back(fetch);
        end
      end

      // lane choice, at most one and only a ready lane, round robin over the ready lanes
      ready_count = 0;
      chosen = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tuple_valid[lane]) begin
          ready_count++;
          chosen = lane;
          if (!tuple_ready[lane]) begin
            fail($sformatf("tuple_valid to lane %0d, which is not ready", lane));
          end
        end
      end
      if (ready_count > 1) begin
        fail("more than one tuple_valid bit");
      end
      if (chosen >= 0) begin
        int expected_lane;
        expected_lane = -1;
        for (int k = 1; k <= LANES; k++) begin
          int lane;
          lane = (last_lane + k + LANES) % LANES;
          if (last_lane < 0) begin
            lane = k - 1;
          end
          if (expected_lane < 0 && tuple_ready[lane]) begin
            expected_lane = lane;
          end
        end
        if (chosen != expected_lane) begin
          fail($sformatf("tuple went to lane %0d, round robin gives %0d", chosen, expected_lane));
        end
        last_lane = chosen;
      end

      // tuple contents
      if (chosen >= 0) begin
        lane_tuple_t entry;
        tuples_seen++;
        if (expected_tuples.size() == 0) begin
          fail("tuple beyond the expected list");
        end else begin
          expected_tuple_t expected;
          expected = expected_tuples.pop_front();
          expected.buffer = token_buffer[expected.token_number];
          if (tuple.buffer != expected.buffer || tuple.offset != expected.offset
              || tuple.length != expected.length || tuple.slot != expected.slot
              || tuple.page_seq != expected.page_seq) begin
            fail($sformatf("tuple buffer %0d offset %0d length %0d slot %0d sequence %0d, expected %0d %0d %0d %0d %0d",
                           tuple.buffer, tuple.offset, tuple.length, tuple.slot, tuple.page_seq,
                           expected.buffer, expected.offset, expected.length, expected.slot,
                           expected.page_seq));
          end
          if (tuple.half != expected.half || tuple.row != expected.row) begin
            fail($sformatf("tuple in half %0d row %0d, expected half %0d row %0d", tuple.half, tuple.row,
                           expected.half, expected.row));
          end
          if (half_draining[tuple.half]) begin
            fail($sformatf("row given to half %0d while it drains", tuple.half));
          end
          if (expected.slot == 1 || tuples_seen == 1) begin
            page_start.push_back(cycle);
          end
          entry.token_number = expected.token_number;
        end
        entry.buffer = tuple.buffer;
        entry.half = tuple.half;
        tuples_sent_total[tuple.buffer]++;
        rows_assigned[tuple.half]++;
        if (lane_count[chosen] == 0) begin
          lane_walk[chosen] = $urandom_range(walk_max, walk_min);
        end
        lane_slot[chosen][lane_count[chosen]] = entry;
        lane_count[chosen]++;
      end

      // lanes left without work while tuples wait
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_count[lane] == 0 && expected_tuples.size() > 0 && cycle > 200) begin
          lane_starved++;
        end
      end

      // completions
      for (int lane = 0; lane < LANES; lane++) begin
        if (tuple_done[lane]) begin
          tuples_done_total[tuple_done_buffer[lane]]++;
        end
        if (row_done[lane]) begin
          rows_completed[row_done_half[lane]]++;
        end
      end

      // buffer release only after every tuple of the token is done
      for (int b = 0; b < 2; b++) begin
        if (buffer_release[b]) begin
          plan_t entry;
          releases_seen++;
          if (!buffer_held[b]) begin
            fail($sformatf("release of buffer %0d, which is not held", b));
          end else begin
            entry = plan[buffer_token[b]];
            if (tuples_done_total[b] != tuples_sent_total[b]) begin
              fail($sformatf("buffer %0d released with %0d tuples not done", b,
                             tuples_sent_total[b] - tuples_done_total[b]));
            end
            if (expected_tuples.size() > 0 && expected_tuples[0].token_number == buffer_token[b]) begin
              fail($sformatf("buffer %0d released before all its tuples were assigned", b));
            end
            // a released buffer need not wait for the chunk half that its batch end closes
            if (release_bound > 0 && cycle - token_settled[buffer_token[b]] > release_bound) begin
              fail($sformatf("buffer %0d released %0d cycles after its last tuple", b,
                             cycle - token_settled[buffer_token[b]]));
            end
          end
          buffer_held[b] = 1'b0;
          // the buffer is refilled at once, so a late read returns other pointers
          for (int line = 0; line < 256; line++) begin
            page_line[b][line] = '1;
          end
        end
      end

      // halves
      if (half_valid) begin
        if (rows_completed[half_info.half] != int'(half_info.rows)
            || rows_assigned[half_info.half] != int'(half_info.rows)) begin
          fail($sformatf("half %0d offered with %0d rows, %0d assigned and %0d complete", half_info.half,
                         half_info.rows, rows_assigned[half_info.half], rows_completed[half_info.half]));
        end
        if (half_draining[half_info.half]) begin
          fail($sformatf("half %0d offered while it drains", half_info.half));
        end
      end
      if (half_valid && half_ready) begin
        expected_half_t observed;
        observed.half = half_info.half;
        observed.rows = half_info.rows;
        observed.end_of_batch = half_info.end_of_batch;
        observed_halves.push_back(observed);
        if (expected_halves.size() == 0) begin
          fail("half beyond the expected list");
        end else begin
          expected_half_t expected;
          expected = expected_halves.pop_front();
          if (observed.half != expected.half || observed.rows != expected.rows
              || observed.end_of_batch != expected.end_of_batch) begin
            fail($sformatf("half %0d rows %0d flag %0d, expected half %0d rows %0d flag %0d", observed.half,
                           observed.rows, observed.end_of_batch, expected.half, expected.rows,
                           expected.end_of_batch));
          end
        end
        half_draining[half_info.half] = 1'b1;
        drain_timer[half_info.half] = $urandom_range(drain_max, drain_min);
      end
      for (int h = 0; h < 2; h++) begin
        if (half_drained[h]) begin
          half_draining[h] = 1'b0;
          rows_assigned[h] = 0;
          rows_completed[h] = 0;
        end
      end

      if (pointer_malformed) begin
        malformed_seen++;
      end
      cycle++;
    end
  end

  // token lists
  task automatic plan_random();
    for (int page = 0; page < pages_to_send; page++) begin
      int choice;
      int pointers;
      choice = $urandom_range(99);
      pointers = $urandom_range(80);
      if ($urandom_range(9) == 0) begin
        pointers = 291 - $urandom_range(3);
      end
      if ($urandom_range(9) == 0) begin
        pointers = 0;
      end
      if (choice < 10) begin
        plan_token(1, $urandom_range(3) == 0, 0, 0);
      end else if (choice < 18) begin
        plan_token(2, 1'b0, 0, 0);
      end else begin
        plan_token(0, $urandom_range(4) == 0, pointers, 20);
      end
    end
    plan_token(2, 1'b0, 0, 0);
  endtask

  task automatic expect_directed(logic half, int rows, logic flag);
    expected_half_t entry;
    entry.half = half;
    entry.rows = 8'(rows);
    entry.end_of_batch = flag;
    directed_halves.push_back(entry);
  endtask

  task automatic plan_halves();
    // a batch that ends on a full half while the other half still drains
    plan_token(0, 1'b0, 7, 0);
    plan_token(2, 1'b0, 0, 0);
    expect_directed(1'b0, 7, 1'b1);
    plan_token(0, 1'b0, 64, 0);
    plan_token(0, 1'b0, 64, 0);
    // pointers that are all skipped or dropped, read while the open half still drains
    plan_token(0, 1'b0, 40, 100);
    plan_token(1, 1'b1, 0, 0);
    expect_directed(1'b1, 128, 1'b0);
    expect_directed(1'b0, 0, 1'b1);
    // 2 x 64 rows ending a batch give one full chunk, then a header-only chunk
    plan_token(0, 1'b0, 64, 0);
    plan_token(0, 1'b1, 64, 0);
    expect_directed(1'b1, 128, 1'b0);
    expect_directed(1'b0, 0, 1'b1);
    // an end of batch on an empty half gives a header-only chunk
    plan_token(1, 1'b1, 0, 0);
    expect_directed(1'b1, 0, 1'b1);
    // a flush on an empty half does nothing
    plan_token(2, 1'b0, 0, 0);
    // a flush closes a half with rows, with the flag
    plan_token(0, 1'b0, 10, 0);
    plan_token(2, 1'b0, 0, 0);
    expect_directed(1'b0, 10, 1'b1);
    // rows across the 128 boundary, then an empty page ending the batch
    plan_token(0, 1'b0, 100, 0);
    plan_token(0, 1'b0, 100, 0);
    plan_token(0, 1'b1, 0, 0);
    expect_directed(1'b1, 128, 1'b0);
    expect_directed(1'b0, 72, 1'b1);
    // a batch end that lands on a rejected page after rows
    plan_token(0, 1'b0, 5, 0);
    plan_token(1, 1'b1, 0, 0);
    expect_directed(1'b1, 5, 1'b1);
    // pointers all skipped or malformed
    plan_token(0, 1'b0, 40, 100);
    plan_token(2, 1'b0, 0, 0);
  endtask

  task automatic plan_workload();
    for (int page = 0; page < pages_to_send; page++) begin
      plan_token(0, 1'b0, 64, 0);
    end
    plan_token(2, 1'b0, 0, 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    pages_to_send = 60;
    token_percent = 50;
    grant_percent = 50;
    walk_min = 4;
    walk_max = 30;
    row_delay_max = 12;
    half_ready_percent = 50;
    drain_min = 1;
    drain_max = 300;
    noise_percent = 30;
    release_bound = 0;
    case (test_name)
      "random": begin
        plan_random();
      end
      "halves": begin
        drain_min = 800;
        drain_max = 1500;
        release_bound = 600;
        plan_halves();
      end
      "slow": begin
        pages_to_send = 30;
        token_percent = 30;
        grant_percent = 20;
        walk_min = 20;
        walk_max = 60;
        half_ready_percent = 20;
        drain_min = 400;
        drain_max = 1200;
        plan_random();
      end
      "workload": begin
        pages_to_send = 24;
        token_percent = 100;
        grant_percent = 50;
        walk_min = 20;
        walk_max = 20;
        row_delay_max = 8;
        half_ready_percent = 100;
        drain_min = 565;
        drain_max = 565;
        plan_workload();
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    token_valid = 1'b0;
    token = '0;
    read_grant = 1'b0;
    line_valid = '0;
    line_reader = '0;
    line_tag = '0;
    line_data = '0;
    tuple_ready = '0;
    tuple_done = '0;
    tuple_done_buffer = '0;
    row_done = '0;
    row_done_half = '0;
    half_ready = 1'b0;
    half_drained = '0;
    for (int b = 0; b < 2; b++) begin
      drain_timer[b] = 0;
      half_draining[b] = 1'b0;
      rows_assigned[b] = 0;
      rows_completed[b] = 0;
      tuples_done_total[b] = 0;
      tuples_sent_total[b] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] = 0;
      lane_walk[lane] = 0;
      lane_last_row[lane] = 0;
    end

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // run until the plan is used up and everything has drained
    while (!(next_token == plan.size() && expected_tuples.size() == 0 && expected_halves.size() == 0
             && buffer_held == 2'b00 && !token_valid && idle && cycle > 10)) begin
      @(posedge clk);
      #0.1;
    end
    repeat (20) @(posedge clk);
    #0.1;

    if (malformed_seen != malformed_expected) begin
      fail($sformatf("%0d malformed pointer pulses, expected %0d", malformed_seen, malformed_expected));
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    if (test_name == "halves") begin
      if (observed_halves.size() != directed_halves.size()) begin
        fail($sformatf("%0d halves, expected %0d", observed_halves.size(), directed_halves.size()));
      end else begin
        foreach (directed_halves[k]) begin
          if (observed_halves[k].half != directed_halves[k].half || observed_halves[k].rows != directed_halves[k].rows
              || observed_halves[k].end_of_batch != directed_halves[k].end_of_batch) begin
            fail($sformatf("half %0d differs from the directed list", k));
          end
        end
      end
    end
    $display("tokens %0d tuples %0d halves %0d malformed %0d releases %0d cycles %0d", plan.size(), tuples_seen,
             observed_halves.size(), malformed_seen, releases_seen, cycle);
    if (test_name == "workload") begin
      longint span;
      int     page_budget;
      // 64 tuples of 20 cycles each, shared by the lanes, take 320 cycles at 4 lanes and 427 at 3
      page_budget = (64 * 20 + LANES - 1) / LANES;
      span = page_start[pages_to_send - 4] - page_start[4];
      $display("FIGURE dispatch_page_cycles %0d", span / (pages_to_send - 8));
      $display("lane cycles without a tuple while tuples waited: %0d", lane_starved);
      // page starts are taken at tuple transfers, which jitter by up to one tuple time
      if (span > longint'(page_budget * (pages_to_send - 8) + 20)) begin
        fail($sformatf("pages take longer than %0d cycles", page_budget));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 400000);
    $display("BENCH FAIL watchdog: %0d tuples and %0d halves outstanding", expected_tuples.size(),
             expected_halves.size());
    $finish;
  end

endmodule
