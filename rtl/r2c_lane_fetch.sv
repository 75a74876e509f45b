module r2c_lane_fetch
  import r2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // tuple under the walk
  input  logic                walk_want,
  input  logic                walk_id,
  input  logic                walk_buffer,
  input  logic [1:0]          walk_slot,
  input  logic [7:0]          walk_low,
  input  logic [1:0]          walk_reach,
  input  logic                walk_past,

  // tuple waiting for the walk
  input  logic                next_want,
  input  logic                next_id,
  input  logic                next_buffer,
  input  logic [1:0]          next_slot,
  input  logic [7:0]          next_first,
  input  logic [1:0]          next_reach,

  // oldest extraction job
  input  logic                job_want,
  input  logic                job_id,
  input  logic                job_buffer,
  input  logic [1:0]          job_slot,
  input  logic [7:0]          job_line,
  input  logic                job_spans,
  input  logic [3:0]          job_lock,

  // row end
  input  logic                drop_valid,
  input  logic                drop_id,
  input  logic                drop_buffer,
  output logic                drop_busy,
  output logic                tuple_done,
  output logic                tuple_done_buffer,

  // page store
  output logic                read_valid,
  output line_addr_t          read_addr,
  output logic [TAG_BITS-1:0] read_tag,
  input  logic                read_grant,
  input  logic                fill_valid,
  input  logic [1:0]          fill_slot,

  // slot tags
  output logic [3:0]          tag_valid,
  output logic [3:0]          tag_owner,
  output logic [3:0][7:0]     tag_line,
  output logic                busy
);

  logic [3:0]       tag_pending;
  logic [3:0]       tag_keep;
  logic [1:0]       request_slot;
  logic             request_owner;
  logic             granted;
  logic [3:0]       grant_mask;
  logic [3:0]       fill_mask;
  logic [3:0]       drop_mask;

  assign granted = read_valid & read_grant;
  assign grant_mask = granted ? 4'(1 << request_slot) : 4'd0;
  assign fill_mask = fill_valid ? 4'(1 << fill_slot) : 4'd0;

  // lines of the oldest job
  logic       job_hold;
  logic       job_after_hold;
  logic [1:0] job_slot_after;
  logic [7:0] job_line_after;
  logic       job_free;
  logic       job_after_free;

  assign job_slot_after = job_slot + 2'd1;
  assign job_line_after = job_line + 8'd1;
  assign job_hold = (tag_valid[job_slot] | tag_pending[job_slot])
                  & (tag_owner[job_slot] == job_id)
                  & (tag_line[job_slot] == job_line);
  assign job_after_hold = (tag_valid[job_slot_after] | tag_pending[job_slot_after])
                        & (tag_owner[job_slot_after] == job_id)
                        & (tag_line[job_slot_after] == job_line_after);
  assign job_free = job_want & ~job_hold & ~tag_pending[job_slot];
  assign job_after_free = job_want & job_spans & ~job_after_hold & ~tag_pending[job_slot_after];

  // walk and next-tuple lines, compared slot by slot
  // Slot s holds line low + (s - slot of low) of a tuple, so each tag is compared in place and only
  // the results are turned into line order.
  logic [3:0][1:0] walk_step;
  logic [3:0][1:0] next_step;
  logic [3:0]      walk_on;
  logic [3:0]      next_on;
  logic [3:0]      walk_free;
  logic [3:0]      next_free;
  logic [3:0]      walk_order;
  logic [3:0]      next_order;
  logic [3:0][7:0] walk_lines;
  logic [3:0][7:0] next_lines;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      walk_lines[k] = walk_low + 8'(k);
      next_lines[k] = next_first + 8'(k);
    end
    for (int slot = 0; slot < 4; slot++) begin
      walk_step[slot] = 2'(slot) - walk_slot;
      next_step[slot] = 2'(slot) - next_slot;
      walk_on[slot] = walk_want & ~walk_past & (walk_reach >= walk_step[slot]);
      next_on[slot] = next_want & (next_reach >= next_step[slot]);
      walk_free[slot] = walk_on[slot] & ~tag_pending[slot] & ~job_lock[slot]
                      & ~((tag_valid[slot] | tag_pending[slot])
                          & (tag_owner[slot] == walk_id)
                          & (tag_line[slot] == walk_lines[walk_step[slot]]));
      next_free[slot] = next_on[slot] & ~walk_on[slot] & ~tag_pending[slot] & ~job_lock[slot]
                      & ~((tag_valid[slot] | tag_pending[slot])
                          & (tag_owner[slot] == next_id)
                          & (tag_line[slot] == next_lines[next_step[slot]]));
    end
    for (int k = 0; k < 4; k++) begin
      walk_order[k] = walk_free[walk_slot + 2'(k)];
      next_order[k] = next_free[next_slot + 2'(k)];
    end
  end

  // job lines go first, then the walk's and then the next tuple's, nearest line first
  logic       pick_valid;
  logic [1:0] pick_slot;
  logic [7:0] pick_line;
  logic       pick_owner;
  logic       pick_buffer;
  logic [1:0] walk_pick;
  logic [1:0] next_pick;

  always_comb begin
    walk_pick = 2'd3;
    next_pick = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (walk_order[k]) begin
        walk_pick = 2'(k);
      end
      if (next_order[k]) begin
        next_pick = 2'(k);
      end
    end
  end

  always_comb begin
    pick_valid = 1'b1;
    if (job_free) begin
      pick_slot = job_slot;
      pick_line = job_line;
      pick_owner = job_id;
      pick_buffer = job_buffer;
    end else if (job_after_free) begin
      pick_slot = job_slot_after;
      pick_line = job_line_after;
      pick_owner = job_id;
      pick_buffer = job_buffer;
    end else if (|walk_order) begin
      pick_slot = walk_slot + walk_pick;
      pick_line = walk_lines[walk_pick];
      pick_owner = walk_id;
      pick_buffer = walk_buffer;
    end else begin
      pick_valid = |next_order;
      pick_slot = next_slot + next_pick;
      pick_line = next_lines[next_pick];
      pick_owner = next_id;
      pick_buffer = next_buffer;
    end
  end

  // request register
  // After a grant the lane waits one cycle, so that the next pick sees the slot pending and the late
  // grant only clears the valid bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid & ~granted;
    end
  end

  always_ff @(posedge clk) begin
    read_addr.buffer <= pick_buffer;
    read_addr.line <= pick_line;
    request_slot <= pick_slot;
    request_owner <= pick_owner;
  end

  assign read_tag = {2'b00, request_slot};

  // slot tags
  assign drop_mask = {4{drop_valid}} & ~(tag_owner ^ {4{drop_id}});

  for (genvar slot = 0; slot < 4; slot++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid[slot] <= 1'b0;
        tag_pending[slot] <= 1'b0;
        tag_keep[slot] <= 1'b0;
      end else if (grant_mask[slot]) begin
        tag_valid[slot] <= 1'b0;
        tag_pending[slot] <= 1'b1;
        tag_keep[slot] <= 1'b1;
      end else begin
        if (fill_mask[slot]) begin
          tag_pending[slot] <= 1'b0;
          tag_valid[slot] <= tag_keep[slot] & ~drop_mask[slot];
        end else if (drop_mask[slot]) begin
          tag_valid[slot] <= 1'b0;
        end
        if (drop_mask[slot]) begin
          tag_keep[slot] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (grant_mask[slot]) begin
        tag_owner[slot] <= request_owner;
        tag_line[slot] <= read_addr.line;
      end
    end
  end

  // tuple done once its own fetches are back
  logic       wait_valid;
  logic       wait_buffer;
  logic [3:0] wait_mask;
  logic [3:0] owned_pending;

  assign owned_pending = (tag_pending & ~(tag_owner ^ {4{drop_id}}) | grant_mask & {4{request_owner == drop_id}}) & ~fill_mask;
  assign drop_busy = wait_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      tuple_done <= 1'b0;
      tuple_done_buffer <= 1'b0;
    end else begin
      tuple_done <= 1'b0;
      if (drop_valid) begin
        wait_valid <= owned_pending != 4'd0;
        tuple_done <= owned_pending == 4'd0;
        tuple_done_buffer <= drop_buffer;
      end else if (wait_valid & ((wait_mask & ~fill_mask) == 4'd0)) begin
        wait_valid <= 1'b0;
        tuple_done <= 1'b1;
        tuple_done_buffer <= wait_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      wait_mask <= owned_pending;
      wait_buffer <= drop_buffer;
    end else begin
      wait_mask <= wait_mask & ~fill_mask;
    end
  end

  assign busy = read_valid | (|tag_pending) | wait_valid | tuple_done;

endmodule
