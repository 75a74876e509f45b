`timescale 1ns/1ps

module r2c_gates_dispatch_tb;
  import r2c_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  real  period_ns = 1.176;

  always #(period_ns / 2.0) clk = ~clk;

  // shared inputs
  logic                     token_valid;
  token_t                   token;
  logic                     read_grant;
  logic [1:0]               line_valid;
  logic [1:0][2:0]          line_reader;
  logic [1:0][TAG_BITS-1:0] line_tag;
  logic [1:0][255:0]        line_data;
  logic [LANES-1:0]         tuple_ready;
  logic [LANES-1:0]         tuple_done;
  logic [LANES-1:0]         tuple_done_buffer;
  logic [LANES-1:0]         row_done;
  logic [LANES-1:0]         row_done_half;
  logic                     half_ready;
  logic [1:0]               half_drained;

  // outputs of the gated and the free dispatcher
  logic [1:0]                   token_ready;
  logic [1:0][1:0]              buffer_release;
  logic [1:0]                   read_valid;
  line_addr_t [1:0]             read_addr;
  logic [1:0][TAG_BITS-1:0]     read_tag;
  logic [1:0][LANES-1:0]        tuple_valid;
  tuple_t [1:0]                 tuple;
  logic [1:0]                   half_valid;
  half_t [1:0]                  half_info;
  logic [1:0]                   idle;
  logic [1:0]                   pointer_malformed;

  localparam int GATED = 0;
  localparam int FREE = 1;

  for (genvar side = 0; side < 2; side++) begin : g_side
    r2c_dispatch #(
      .GATE_CLOCKS (side == GATED)
    ) u_dispatch (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .token_valid       (token_valid),
      .token             (token),
      .token_ready       (token_ready[side]),
      .buffer_release    (buffer_release[side]),
      .read_valid        (read_valid[side]),
      .read_addr         (read_addr[side]),
      .read_tag          (read_tag[side]),
      .read_grant        (read_grant),
      .line_valid        (line_valid),
      .line_reader       (line_reader),
      .line_tag          (line_tag),
      .line_data         (line_data),
      .tuple_valid       (tuple_valid[side]),
      .tuple             (tuple[side]),
      .tuple_ready       (tuple_ready),
      .tuple_done        (tuple_done),
      .tuple_done_buffer (tuple_done_buffer),
      .row_done          (row_done),
      .row_done_half     (row_done_half),
      .half_valid        (half_valid[side]),
      .half_info         (half_info[side]),
      .half_ready        (half_ready),
      .half_drained      (half_drained),
      .idle              (idle[side]),
      .pointer_malformed (pointer_malformed[side])
    );
  end

  logic         line_arrival;
  logic         line_clk;
  logic [255:0] gated_pointer_line;
  logic [255:0] free_pointer_line;

  assign line_arrival = g_side[GATED].u_dispatch.line_arrival;
  assign line_clk = g_side[GATED].u_dispatch.line_clk;
  assign gated_pointer_line = g_side[GATED].u_dispatch.pointer_line;
  assign free_pointer_line = g_side[FREE].u_dispatch.pointer_line;

  int     seed;
  int     errors = 0;
  longint cycle = 0;
  int     tokens = 0;
  int     arrivals = 0;
  int     tuples = 0;
  int     halves = 0;
  int     gated_edges = 0;
  int     stopped = 0;
  int     shift_cycles = 0;
  int     resets = 0;
  int     scan_percent = 0;
  logic   loaded_once = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // line pointers for the token in progress, about two in three live
  logic [13:0] pd_upper;
  logic [13:0] pd_special;

  function automatic logic [255:0] pointer_line_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      logic [14:0] offset;
      logic [14:0] length;
      logic [1:0]  flags;

      flags = ($urandom_range(2) != 0) ? 2'd1 : 2'($urandom);
      offset = 15'(pd_upper) + 15'($urandom_range(400));
      length = 15'(20 + $urandom_range(120));
      value[32 * word +: 32] = {length, flags, offset};
    end
    return value;
  endfunction

  // page store stand-in: the dispatcher's line three cycles after its grant, other readers' lines between
  typedef struct packed {
    logic       valid;
    logic       bank;
    logic [3:0] tag;
  } fetch_t;

  fetch_t [2:0] fetch;

  // lanes: each taken tuple is reported done and its row completed some cycles later
  int tuple_due [LANES][$];
  logic tuple_buffer [LANES][$];
  int row_due [LANES][$];
  logic row_half [LANES][$];
  int drain_due [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (token_valid && token_ready[FREE]) begin
      tokens++;
      pd_upper = token.pd_upper;
      pd_special = token.pd_special;
    end

    fetch[2] <= fetch[1];
    fetch[1] <= fetch[0];
    fetch[0].valid <= read_valid[FREE] && read_grant && !rst;
    fetch[0].bank <= read_addr[FREE].line[0];
    fetch[0].tag <= read_tag[FREE];

    for (int lane = 0; lane < LANES; lane++) begin
      if (tuple_valid[FREE][lane]) begin
        tuples++;
        tuple_due[lane].push_back(int'(cycle) + 4 + $urandom_range(60));
        tuple_buffer[lane].push_back(tuple[FREE].buffer);
        row_due[lane].push_back(int'(cycle) + 6 + $urandom_range(80));
        row_half[lane].push_back(tuple[FREE].half);
      end
    end
    if (half_valid[FREE] && half_ready) begin
      halves++;
      drain_due[half_info[FREE].half] = int'(cycle) + 10 + $urandom_range(60);
    end
  end

  // inputs, just after the edge
  always @(posedge clk) begin
    #(0.2);
    token_valid = $urandom_range(99) < 30;
    token.kind = ($urandom_range(9) < 8) ? TOKEN_PAGE : (($urandom_range(1) != 0) ? TOKEN_REJECT : TOKEN_FLUSH);
    token.buffer = 1'($urandom);
    token.end_of_batch = $urandom_range(9) == 0;
    token.lp_count = 9'($urandom_range(($urandom_range(9) == 0) ? 291 : 30));
    token.pd_upper = 14'(24 + $urandom_range(4000));
    token.pd_special = 14'(6000 + $urandom_range(2192));
    token.page_seq = 14'($urandom);

    read_grant = $urandom_range(99) < 60;

    for (int bank = 0; bank < 2; bank++) begin
      line_data[bank] = pointer_line_data();
      line_tag[bank] = 4'($urandom);
      if (fetch[2].valid && fetch[2].bank == 1'(bank)) begin
        line_valid[bank] = 1'b1;
        line_reader[bank] = 3'(DISPATCH_READER);
        line_tag[bank] = fetch[2].tag;
      end else begin
        line_valid[bank] = $urandom_range(99) < 40;
        line_reader[bank] = ($urandom_range(49) == 0) ? 3'(DISPATCH_READER) : 3'($urandom_range(LANES - 1));
      end
    end

    tuple_ready = 4'($urandom);
    tuple_done = '0;
    row_done = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tuple_due[lane].size() != 0 && tuple_due[lane][0] <= int'(cycle)) begin
        void'(tuple_due[lane].pop_front());
        tuple_done[lane] = 1'b1;
        tuple_done_buffer[lane] = tuple_buffer[lane].pop_front();
      end
      if (row_due[lane].size() != 0 && row_due[lane][0] <= int'(cycle)) begin
        void'(row_due[lane].pop_front());
        row_done[lane] = 1'b1;
        row_done_half[lane] = row_half[lane].pop_front();
      end
    end
    half_ready = $urandom_range(99) < 50;
    half_drained = '0;
    for (int h = 0; h < 2; h++) begin
      if (drain_due[h] != 0 && drain_due[h] <= int'(cycle)) begin
        drain_due[h] = 0;
        half_drained[h] = 1'b1;
      end
    end
  end

  // the pointer line gate pulses exactly in the cycles whose arrival, or scan_en, the latch held
  logic expect_edge;
  logic seen_edge = 1'b0;

  always @(posedge clk) begin
    expect_edge = line_arrival | scan_en;
    if (line_arrival) begin
      arrivals++;
    end
  end

  always @(posedge line_clk) begin
    seen_edge = 1'b1;
  end

  always @(negedge clk) begin
    if (cycle > 2) begin
      if (seen_edge !== expect_edge) begin
        fail($sformatf("pointer line gate: edge %0b, latch enable %0b", seen_edge, expect_edge));
      end
      if (seen_edge) begin
        gated_edges++;
      end else begin
        stopped++;
      end
    end
    seen_edge = 1'b0;

    if (!rst && cycle > 2) begin
      if (token_ready[GATED] !== token_ready[FREE]) fail("token_ready differs");
      if (buffer_release[GATED] !== buffer_release[FREE]) fail("buffer_release differs");
      if (read_valid[GATED] !== read_valid[FREE]) fail("read_valid differs");
      if (read_valid[FREE] && (read_addr[GATED] !== read_addr[FREE] || read_tag[GATED] !== read_tag[FREE])) begin
        fail("read address differs");
      end
      if (tuple_valid[GATED] !== tuple_valid[FREE]) fail("tuple_valid differs");
      if (tuple_valid[FREE] != '0 && tuple[GATED] !== tuple[FREE]) fail("tuple differs");
      if (half_valid[GATED] !== half_valid[FREE]) fail("half_valid differs");
      if (half_valid[FREE] && half_info[GATED] !== half_info[FREE]) fail("half_info differs");
      if (idle[GATED] !== idle[FREE]) fail("idle differs");
      if (pointer_malformed[GATED] !== pointer_malformed[FREE]) fail("pointer_malformed differs");
      if (loaded_once && gated_pointer_line !== free_pointer_line) fail("pointer_line differs");
    end
    if (line_arrival) begin
      loaded_once = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fetch = '0;
    drain_due = '{0, 0};
    pd_upper = 14'd24;
    pd_special = 14'd8192;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // traffic with shift bursts and core resets between stretches of function
    for (int round = 0; round < 400; round++) begin
      repeat (50 + $urandom_range(400)) @(negedge clk);
      case ($urandom_range(3))
        0: begin
          scan_en = 1'b1;
          repeat (1 + $urandom_range(40)) begin
            @(negedge clk);
            shift_cycles++;
          end
          scan_en = 1'b0;
        end
        1: begin
          rst = 1'b1;
          resets++;
          repeat (1 + $urandom_range(3)) @(negedge clk);
          rst = 1'b0;
          fetch = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            tuple_due[lane].delete();
            tuple_buffer[lane].delete();
            row_due[lane].delete();
            row_half[lane].delete();
          end
          drain_due = '{0, 0};
        end
        default: begin
        end
      endcase
    end

    $display("dispatch: %0d tokens, %0d line arrivals, %0d tuples, %0d halves, %0d shift cycles, %0d resets",
             tokens, arrivals, tuples, halves, shift_cycles, resets);
    $display("dispatch: pointer line gate %0d edges, %0d stopped cycles", gated_edges, stopped);
    if (arrivals < 1000 || tuples < 1000 || shift_cycles < 500) begin
      fail("the run covered too little");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
