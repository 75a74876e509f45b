`timescale 1ns/1ps

module r2c_ingress_tb;
  import r2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  logic              enable;
  logic [255:0]      page_tdata;
  logic              page_tvalid;
  logic              page_tlast;
  logic              page_tuser;
  logic              page_tready;
  logic [1:0]        store_write_valid;
  logic [1:0]        store_write_urgent;
  logic [1:0][7:0]   store_write_addr;
  logic [1:0][255:0] store_write_data;
  logic [1:0]        store_write_ready;
  logic              token_valid;
  token_t            token;
  logic              token_ready;
  logic [1:0]        buffer_release;
  logic              idle;
  logic              page_accepted;
  logic              page_rejected;

  r2c_ingress dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enable             (enable),
    .page_tdata         (page_tdata),
    .page_tvalid        (page_tvalid),
    .page_tlast         (page_tlast),
    .page_tuser         (page_tuser),
    .page_tready        (page_tready),
    .store_write_valid  (store_write_valid),
    .store_write_urgent (store_write_urgent),
    .store_write_addr   (store_write_addr),
    .store_write_data   (store_write_data),
    .store_write_ready  (store_write_ready),
    .token_valid        (token_valid),
    .token              (token),
    .token_ready        (token_ready),
    .buffer_release     (buffer_release),
    .idle               (idle),
    .page_accepted      (page_accepted),
    .page_rejected      (page_rejected)
  );

  // run settings
  string test_name;
  int    seed;
  int    units_to_send;
  int    valid_percent;
  int    write_percent;
  int    token_percent;
  int    release_delay_max;
  int    short_percent;
  int    long_percent;
  int    bad_header_percent;
  int    toggle_per_mille;
  int    reset_per_mille;
  int    errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reference framing at the port
  typedef struct {
    token_kind_t kind;
    logic        buffer;
    logic        end_of_batch;
    logic [8:0]  lp_count;
    logic [13:0] pd_upper;
    logic [13:0] pd_special;
    logic [13:0] page_seq;
  } expected_token_t;

  typedef struct {
    logic [7:0]   line;
    logic         buffer;
    logic [13:0]  page_seq;
    logic [255:0] data;
  } expected_write_t;

  expected_token_t expected_tokens [$];
  expected_write_t expected_writes [2][$];

  logic        unit_started;
  logic        unit_discarding;
  int          unit_beats;
  logic        unit_buffer;
  logic        unit_header_good;
  logic [8:0]  unit_lp_count;
  logic [13:0] unit_upper;
  logic [13:0] unit_special;
  logic [13:0] sequence_model;
  logic [1:0]  buffer_held;
  logic        flush_waiting;
  logic        flush_after_unit;
  logic        enable_seen;
  logic        start_permitted;

  int accepted_expected = 0;
  int rejected_expected = 0;
  int accepted_seen = 0;
  int rejected_seen = 0;
  int tokens_seen = 0;
  int flushes_seen = 0;
  int beats_taken = 0;
  int writes_seen = 0;
  int stall_cycles = 0;
  int resets_applied = 0;
  logic reset_seen = 1'b0;

  function automatic logic header_check(logic [255:0] data, output logic [8:0] lp_count,
                                        output logic [13:0] upper, output logic [13:0] special);
    logic [15:0] lower;
    logic [15:0] upper_field;
    logic [15:0] special_field;
    logic [15:0] size;
    lower = data[111:96];
    upper_field = data[127:112];
    special_field = data[143:128];
    size = data[159:144];
    lp_count = 9'((int'(lower) - 24) / 4);
    upper = upper_field[13:0];
    special = special_field[13:0];
    return size == 16'h2004 && lower >= 24 && lower <= upper_field && upper_field <= special_field
           && special_field <= 8192 && lower % 4 == 0 && (int'(lower) - 24) / 4 <= 291;
  endfunction

  task automatic reference_reset();
    expected_tokens.delete();
    expected_writes[0].delete();
    expected_writes[1].delete();
    unit_started = 1'b0;
    unit_discarding = 1'b0;
    unit_beats = 0;
    sequence_model = '0;
    buffer_held = '0;
    flush_waiting = 1'b0;
    flush_after_unit = 1'b0;
    enable_seen = 1'b0;
    start_permitted = 1'b0;
  endtask

  task automatic push_flush();
    expected_token_t entry;
    entry.kind = TOKEN_FLUSH;
    entry.buffer = 1'b0;
    entry.end_of_batch = 1'b0;
    entry.lp_count = '0;
    entry.pd_upper = '0;
    entry.pd_special = '0;
    entry.page_seq = '0;
    expected_tokens.push_back(entry);
  endtask

  task automatic end_unit(token_kind_t kind, logic end_of_batch);
    expected_token_t entry;
    entry.kind = kind;
    entry.buffer = unit_buffer;
    entry.end_of_batch = end_of_batch;
    entry.lp_count = unit_lp_count;
    entry.pd_upper = unit_upper;
    entry.pd_special = unit_special;
    entry.page_seq = sequence_model;
    expected_tokens.push_back(entry);
    if (kind == TOKEN_PAGE) begin
      accepted_expected++;
    end else begin
      rejected_expected++;
    end
    sequence_model++;
    unit_started = 1'b0;
    unit_discarding = 1'b0;
    unit_beats = 0;
    if (flush_after_unit) begin
      flush_after_unit = 1'b0;
      push_flush();
    end
  endtask

  task automatic reference_beat(logic [255:0] data, logic last, logic user);
    if (!unit_started) begin
      if (!start_permitted) begin
        fail("a page started while no start was permitted");
      end
      if (buffer_held == 2'b11) begin
        fail("a page started with both buffers held");
      end
      unit_started = 1'b1;
      unit_buffer = buffer_held[0] ? 1'b1 : 1'b0;
      buffer_held[unit_buffer] = 1'b1;
      unit_header_good = header_check(data, unit_lp_count, unit_upper, unit_special);
    end
    if (unit_discarding) begin
      if (last) begin
        end_unit(TOKEN_REJECT, user);
      end
    end else begin
      expected_write_t write;
      write.line = 8'(unit_beats);
      write.buffer = unit_buffer;
      write.page_seq = sequence_model;
      write.data = data;
      expected_writes[unit_beats % 2].push_back(write);
      if (last) begin
        end_unit((unit_beats == 255 && unit_header_good) ? TOKEN_PAGE : TOKEN_REJECT, user);
      end else if (unit_beats == 255) begin
        unit_discarding = 1'b1;
      end else begin
        unit_beats++;
      end
    end
  endtask

  // page store and dispatcher models
  logic [255:0] store [2][256];
  int           release_timer [2];

  // host with units of random framing and header
  int           host_beat;
  int           host_length;
  logic         host_user;
  int           host_units;
  logic [255:0] host_header;

  function automatic logic [255:0] random_line();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [255:0] make_header();
    logic [255:0] value;
    int lower;
    int upper;
    int special;
    int size;
    int flaw;
    value = random_line();
    lower = 24 + 4 * $urandom_range(291);
    if ($urandom_range(9) == 0) begin
      lower = 24;
    end
    upper = $urandom_range(8192, lower);
    special = $urandom_range(8192, upper);
    size = 16'h2004;
    if ($urandom_range(99) < bad_header_percent) begin
      flaw = $urandom_range(6);
      case (flaw)
        0: size = 16'h2000;
        1: lower = $urandom_range(23);
        2: begin
          lower = 1192;
          upper = $urandom_range(8192, lower);
          special = upper;
        end
        3: lower = 26;
        4: upper = lower - 4;
        5: special = 8193 + $urandom_range(100);
        default: special = upper - 1;
      endcase
    end
    value[111:96] = 16'(lower);
    value[127:112] = 16'(upper);
    value[143:128] = 16'(special);
    value[159:144] = 16'(size);
    return value;
  endfunction

  task automatic next_unit();
    int choice;
    choice = $urandom_range(99);
    host_beat = 0;
    host_length = 256;
    if (choice < short_percent) begin
      host_length = $urandom_range(255, 1);
    end else if (choice < short_percent + long_percent) begin
      host_length = 256 + $urandom_range(40, 1);
    end
    host_user = ($urandom_range(3) == 0);
    host_header = make_header();
  endtask

  task automatic offer_beat();
    page_tdata = (host_beat == 0) ? host_header : random_line();
    page_tlast = (host_beat == host_length - 1);
    page_tuser = page_tlast ? host_user : 1'($urandom);
  endtask

  // stimulus on the falling edge
  logic beat_accepted = 1'b0;
  logic in_reset_window;

  // inputs change only here, so that the rising edge never races the design
  always @(negedge clk) begin
    if (beat_accepted) begin
      page_tvalid = 1'b0;
      beat_accepted = 1'b0;
    end
    if (!rst && !in_reset_window) begin
      if (!page_tvalid) begin
        if (host_units < units_to_send && $urandom_range(99) < valid_percent) begin
          page_tvalid = 1'b1;
          offer_beat();
        end
      end
      for (int b = 0; b < 2; b++) begin
        store_write_ready[b] = ($urandom_range(99) < write_percent) | (store_write_urgent[b] & urgent_honoured);
      end
      token_ready = ($urandom_range(99) < token_percent);
      if (toggle_per_mille > 0 && $urandom_range(999) < toggle_per_mille) begin
        enable = ~enable;
      end
    end
  end

  // the store model answers an urgent write in the same cycle, as the page store does, except in
  // the backpressure test, which holds urgent writes too so that the line queues refuse beats
  logic urgent_honoured = 1'b1;

  always @(*) begin
    for (int b = 0; b < 2; b++) begin
      if (store_write_urgent[b] && urgent_honoured) begin
        store_write_ready[b] = 1'b1;
      end
    end
  end

  // checks and reference on the rising edge
  always @(posedge clk) begin
    if (rst) begin
      if (reset_seen && page_tready !== 1'b0) begin
        fail("page_tready high in reset");
      end
      reset_seen = 1'b1;
    end else begin
      logic enable_fell;

      reset_seen = 1'b0;
      if (page_tvalid && !page_tready) begin
        stall_cycles++;
      end

      // stream transfer
      if (page_tvalid && page_tready) begin
        beats_taken++;
        reference_beat(page_tdata, page_tlast, page_tuser);
        if (page_tlast) begin
          host_units++;
          next_unit();
        end else begin
          host_beat++;
        end
        beat_accepted = 1'b1;
      end

      // page store writes
      for (int b = 0; b < 2; b++) begin
        if (store_write_valid[b] && store_write_ready[b]) begin
          writes_seen++;
          if (expected_writes[b].size() == 0) begin
            fail($sformatf("unexpected write on bank %0d", b));
          end else begin
            expected_write_t write;
            write = expected_writes[b].pop_front();
            if (store_write_addr[b] != {write.buffer, write.line[7:1]} || write.line[0] != 1'(b)) begin
              fail($sformatf("bank %0d write address %0h, expected line %0d of buffer %0d", b,
                             store_write_addr[b], write.line, write.buffer));
            end
            if (store_write_data[b] !== write.data) begin
              fail($sformatf("bank %0d write data of line %0d differs", b, write.line));
            end
            store[write.buffer][write.line] = store_write_data[b];
          end
        end
      end

      // tokens
      if (token_valid && token_ready) begin
        tokens_seen++;
        if (expected_tokens.size() == 0) begin
          fail($sformatf("unexpected token of kind %0d", token.kind));
        end else begin
          expected_token_t entry;
          entry = expected_tokens.pop_front();
          if (token.kind != entry.kind) begin
            fail($sformatf("token kind %0d, expected %0d (sequence %0d)", token.kind, entry.kind, entry.page_seq));
          end else if (entry.kind == TOKEN_FLUSH) begin
            flushes_seen++;
            flush_waiting = 1'b0;
          end else begin
            if (token.buffer != entry.buffer || token.end_of_batch != entry.end_of_batch
                || token.page_seq != entry.page_seq) begin
              fail($sformatf("token buffer %0d batch end %0d sequence %0d, expected %0d %0d %0d",
                             token.buffer, token.end_of_batch, token.page_seq, entry.buffer,
                             entry.end_of_batch, entry.page_seq));
            end
            if (entry.kind == TOKEN_PAGE && (token.lp_count != entry.lp_count
                || token.pd_upper != entry.pd_upper || token.pd_special != entry.pd_special)) begin
              fail($sformatf("token header fields %0d %0d %0d, expected %0d %0d %0d", token.lp_count,
                             token.pd_upper, token.pd_special, entry.lp_count, entry.pd_upper,
                             entry.pd_special));
            end
            for (int b = 0; b < 2; b++) begin
              foreach (expected_writes[b][k]) begin
                if (expected_writes[b][k].page_seq == entry.page_seq) begin
                  fail($sformatf("token of sequence %0d before its writes were taken", entry.page_seq));
                  break;
                end
              end
            end
            release_timer[entry.buffer] = 1 + $urandom_range(release_delay_max);
          end
        end
      end

      // buffer releases from the dispatcher model
      for (int b = 0; b < 2; b++) begin
        if (buffer_release[b]) begin
          buffer_held[b] = 1'b0;
        end
      end

      // enable falls
      enable_fell = enable_seen & ~enable;
      enable_seen = enable;
      if (enable_fell) begin
        if (!flush_waiting) begin
          flush_waiting = 1'b1;
          if (unit_started) begin
            flush_after_unit = 1'b1;
          end else begin
            push_flush();
          end
        end
      end
      start_permitted = enable & ~flush_waiting & (buffer_held != 2'b11);

      if (page_accepted) begin
        accepted_seen++;
      end
      if (page_rejected) begin
        rejected_seen++;
      end
      cycle++;
    end
  end

  // release pulses, driven on the falling edge
  always @(negedge clk) begin
    buffer_release = '0;
    if (!rst && !in_reset_window) begin
      for (int b = 0; b < 2; b++) begin
        if (release_timer[b] > 0) begin
          release_timer[b]--;
          if (release_timer[b] == 0) begin
            buffer_release[b] = 1'b1;
          end
        end
      end
    end
  end

  task automatic apply_reset(int length);
    in_reset_window = 1'b1;
    resets_applied++;
    @(negedge clk);
    rst = 1'b1;
    release_timer[0] = 0;
    release_timer[1] = 0;
    repeat (length) @(posedge clk);
    #0.1;
    reference_reset();
    // a page whose last beats were still in the register slice ends with no pulse
    accepted_expected = accepted_seen;
    rejected_expected = rejected_seen;
    rst = 1'b0;
    in_reset_window = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    units_to_send = 60;
    valid_percent = 80;
    write_percent = 70;
    token_percent = 60;
    release_delay_max = 200;
    short_percent = 15;
    long_percent = 15;
    bad_header_percent = 25;
    toggle_per_mille = 0;
    reset_per_mille = 0;
    case (test_name)
      "random": begin
      end
      "stream": begin
        units_to_send = 24;
        valid_percent = 100;
        write_percent = 100;
        token_percent = 100;
        release_delay_max = 20;
        short_percent = 0;
        long_percent = 0;
        bad_header_percent = 0;
      end
      "pressure": begin
        valid_percent = 95;
        write_percent = 35;
        token_percent = 20;
        release_delay_max = 900;
      end
      "backpressure": begin
        valid_percent = 95;
        write_percent = 30;
        urgent_honoured = 1'b0;
      end
      "disable": begin
        toggle_per_mille = 4;
      end
      "reset": begin
        reset_per_mille = 1;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    enable = 1'b1;
    page_tvalid = 1'b0;
    page_tdata = '0;
    page_tlast = 1'b0;
    page_tuser = 1'b0;
    store_write_ready = '0;
    token_ready = 1'b0;
    buffer_release = '0;
    release_timer[0] = 0;
    release_timer[1] = 0;
    in_reset_window = 1'b0;
    host_units = 0;
    reference_reset();
    next_unit();

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // traffic, with resets in the middle of it for the reset test
    while (host_units < units_to_send) begin
      @(posedge clk);
      #0.1;
      if (reset_per_mille > 0 && $urandom_range(999) < reset_per_mille) begin
        apply_reset(4);
      end
    end

    // settle with the converter enabled, tokens taken and buffers released
    toggle_per_mille = 0;
    @(negedge clk);
    enable = 1'b1;
    token_percent = 100;
    write_percent = 100;
    urgent_honoured = 1'b1;
    repeat (2000) @(posedge clk);
    #0.1;

    if (expected_tokens.size() != 0) begin
      fail($sformatf("%0d tokens missing", expected_tokens.size()));
    end
    if (expected_writes[0].size() + expected_writes[1].size() != 0) begin
      fail("writes missing");
    end
    if (accepted_seen != accepted_expected || rejected_seen != rejected_expected) begin
      fail($sformatf("pulses: %0d accepted %0d rejected, expected %0d and %0d", accepted_seen,
                     rejected_seen, accepted_expected, rejected_expected));
    end
    if (!idle) begin
      fail("not idle at the end");
    end

    // one flush at the final disable
    @(negedge clk);
    enable = 1'b0;
    repeat (20) @(posedge clk);
    #0.1;
    if (expected_tokens.size() != 0) begin
      fail("no flush token after the last disable");
    end
    if (!idle) begin
      fail("not idle after the flush");
    end

    $display("units %0d beats %0d writes %0d tokens %0d flushes %0d accepted %0d rejected %0d", host_units,
             beats_taken, writes_seen, tokens_seen, flushes_seen, accepted_seen, rejected_seen);
    $display("page_tvalid held against a low page_tready in %0d of %0d cycles, %0d resets", stall_cycles,
             cycle, resets_applied);
    if (test_name == "stream" && stall_cycles > 4) begin
      fail("page_tready fell while streaming without back-pressure");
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
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
