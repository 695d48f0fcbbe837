// Lane operation control

module lane_ctrl
  import vlsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic [2:0]             lane_number,

  // operation broadcast
  input  logic                   seq_valid,
  input  logic [OPN_W-1:0]       seq_opn,
  input  logic [1:0]             seq_kind,
  input  logic                   seq_store,
  input  logic [1:0]             seq_eew,
  input  logic                   seq_cap_elem,
  input  logic                   seq_masked,
  input  logic [ELEM_W-1:0]      seq_vl,
  input  logic [63:0]            seq_base,
  input  logic [63:0]            seq_stride,
  input  logic [63:0]            seq_lo,
  input  logic [64:0]            seq_top,
  input  logic [3:0]             seq_cause,
  input  logic                   seq_load_cap,
  input  logic                   seq_store_cap,
  input  logic [ELEM_W-1:0]      seq_us_first,
  input  logic [ELEM_W-1:0]      seq_us_end,
  input  logic [3:0]             seq_us_cause,
  input  logic [3:0]             seq_req_done,
  input  logic [3:0]             seq_op_done,
  input  logic [3:0]             seq_overlap,
  input  logic                   seq_apart_valid,
  input  logic [OPN_W-1:0]       seq_apart_opn,
  input  logic [3:0]             seq_apart,
  input  logic [3:0]             seq_lines_known,
  input  logic [3:0][LINE_SETS-1:0] seq_lines,

  // lane reports
  output logic                   seq_lane_req,
  output logic [OPN_W-1:0]       seq_lane_req_opn,
  output logic                   seq_lane_done,
  output logic [OPN_W-1:0]       seq_lane_done_opn,
  output logic                   seq_lane_lines,
  output logic [OPN_W-1:0]       seq_lane_lines_opn,
  output logic [LINE_SETS-1:0]   seq_lane_lines_set,
  output logic                   flt_valid,
  output logic [OPN_W-1:0]       flt_opn,
  output logic [ELEM_W-1:0]      flt_elem,
  output logic [3:0]             flt_cause,

  // operation table
  output logic [3:0][1:0]        op_kind,
  output logic [3:0]             op_store,
  output logic [3:0][1:0]        op_eew,
  output logic [3:0]             op_capability,
  output logic [3:0]             op_masked,
  output logic [3:0][ELEM_W-1:0] op_vl,
  output logic [3:0][3:0]        op_cause,
  output logic [3:0]             op_load_cap,
  output logic [3:0]             op_store_cap,
  output logic [3:0][ELEM_W-1:0] op_us_first,
  output logic [3:0][ELEM_W-1:0] op_us_end,
  output logic [3:0][3:0]        op_us_cause,
  output logic [3:0][63:0]       op_base,
  output logic [3:0][63:0]       op_stride,
  output logic [3:0][63:0]       op_jump,
  output logic [3:0][53:0]       op_lo,
  output logic [3:0][53:0]       op_limit,
  output logic [3:0]             op_limit_low,

  // element counters toward the slots
  input  logic                   room,
  input  logic [1:0]             beat_valid,
  output logic [1:0]             issue,
  output logic [1:0]             issue_pop,
  output logic [OPN_W-1:0]       issue_opn,
  output logic [1:0][ELEM_W-1:0] issue_elem,
  output logic [1:0]             issue_pass,
  output logic [1:0][2:0]        issue_step,

  // units before and in E2
  input  logic [1:0][3:0]        front_ops,
  input  logic [1:0]             e2_valid,
  input  logic [1:0][OPN_W-1:0]  e2_opn,
  input  logic [1:0][7:0]        e2_line,

  // earlier stores that hold a store's elements, and their lines, and the
  // capability stores whose elements can meet on one granule
  output logic [3:0][3:0]        store_wait,
  output logic [3:0]             lines_known,
  output logic [3:0][LINE_SETS-1:0] lines,
  output logic [3:0]             serial,

  // fault records leaving E2
  input  logic [1:0]             fault_valid,
  input  logic [1:0][OPN_W-1:0]  fault_opn,
  input  logic [1:0][ELEM_W-1:0] fault_elem,
  input  logic [1:0][3:0]        fault_cause,

  // progress of units
  input  logic [1:0]             drop_valid,
  input  logic [1:0][OPN_W-1:0]  drop_opn,
  input  logic [1:0]             accept_valid,
  input  logic [1:0][OPN_W-1:0]  accept_opn,
  input  logic [1:0]             store_done,
  input  logic [1:0][OPN_W-1:0]  store_opn,
  input  logic [1:0]             beat_done,
  input  logic [1:0][OPN_W-1:0]  beat_opn,
  input  logic                   tag_idle
);

  // Step codes, as decoded in the slots
  localparam logic [2:0] STEP_START = 3'd0;
  localparam logic [2:0] STEP_UNIT = 3'd1;
  localparam logic [2:0] STEP_SECOND = 3'd2;
  localparam logic [2:0] STEP_STRIDE = 3'd3;
  localparam logic [2:0] STEP_JUMP = 3'd4;
  localparam logic [2:0] STEP_8 = 3'd5;
  localparam logic [2:0] STEP_120 = 3'd6;
  localparam logic [2:0] STEP_128 = 3'd7;

  // Register the broadcast as it arrives
  logic                   capture_valid;
  logic [OPN_W-1:0]       capture_opn;
  logic [1:0]             capture_kind;
  logic                   capture_store;
  logic [1:0]             capture_eew;
  logic                   capture_capability;
  logic                   capture_masked;
  logic [ELEM_W-1:0]      capture_vl;
  logic [63:0]            capture_base;
  logic [63:0]            capture_stride;
  logic [63:0]            capture_lo;
  logic [64:0]            capture_top;
  logic [3:0]             capture_cause;
  logic                   capture_load_cap;
  logic                   capture_store_cap;
  logic [ELEM_W-1:0]      capture_us_first;
  logic [ELEM_W-1:0]      capture_us_end;
  logic [3:0]             capture_us_cause;
  logic [3:0]             capture_overlap;
  logic                   apart_valid;
  logic [OPN_W-1:0]       apart_opn;
  logic [3:0]             apart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      apart_valid <= 1'b0;
    end else begin
      capture_valid <= seq_valid;
      apart_valid <= seq_apart_valid;
    end
  end

  // Take every field each cycle, so the ports see only a flop
  always_ff @(posedge clk) begin
    capture_opn <= seq_opn;
    capture_kind <= seq_kind;
    capture_store <= seq_store;
    capture_eew <= seq_eew;
    capture_capability <= seq_cap_elem;
    capture_masked <= seq_masked;
    capture_vl <= seq_vl;
    capture_base <= seq_base;
    capture_stride <= seq_stride;
    capture_lo <= seq_lo;
    capture_top <= seq_top;
    capture_cause <= seq_cause;
    capture_load_cap <= seq_load_cap;
    capture_store_cap <= seq_store_cap;
    capture_us_first <= seq_us_first;
    capture_us_end <= seq_us_end;
    capture_us_cause <= seq_us_cause;
    capture_overlap <= seq_overlap;
    apart_opn <= seq_apart_opn;
    apart <= seq_apart;
  end

  // Set up the strided start address and row jump over two cycles
  logic [63:0]      stride_unit;
  logic [63:0]      jump_minuend;
  logic [63:0]      jump_subtrahend;
  logic [63:0]      jump_addend;
  logic [64:0]      width_bytes;

  logic             setup_valid;
  logic [OPN_W-1:0] setup_opn;
  logic             setup_strided;
  logic [63:0]      setup_product;

  logic [3:0]       ready;

  // Lane l starts at element 2l*(8/w), or at l for capability elements
  assign stride_unit = capture_capability ? capture_stride : capture_stride << (3'd4 - {1'b0, capture_eew});
  assign width_bytes = capture_capability ? 65'd16 : 65'd1 << capture_eew;

  // Elements of a slot jump from the end of one word to the start of its next row
  always_comb begin
    jump_minuend = capture_stride << 3;
    jump_subtrahend = '0;
    jump_addend = '0;
    if (!capture_capability) begin
      case (capture_eew)
        2'd0: begin
          jump_minuend = capture_stride << 7;
          jump_subtrahend = capture_stride << 3;
          jump_addend = capture_stride;
        end
        2'd1: begin
          jump_minuend = capture_stride << 6;
          jump_subtrahend = capture_stride << 2;
          jump_addend = capture_stride;
        end
        2'd2: begin
          jump_minuend = capture_stride << 5;
          jump_subtrahend = capture_stride;
        end
        default: begin
          jump_minuend = capture_stride << 4;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    setup_opn <= capture_opn;
    setup_strided <= capture_kind == KIND_STRIDED;
    setup_product <= (lane_number[0] ? stride_unit : '0) + (lane_number[1] ? stride_unit << 1 : '0) +
                     (lane_number[2] ? stride_unit << 2 : '0);
  end

  // Bounds kept below 2^53, one above the highest address that passes the
  // range check, because the range check comes first
  logic [64:0] limit;

  assign limit = capture_top - width_bytes;

  // Operation table
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      op_kind[capture_opn] <= capture_kind;
      op_store[capture_opn] <= capture_store;
      op_eew[capture_opn] <= capture_eew;
      op_capability[capture_opn] <= capture_capability;
      op_masked[capture_opn] <= capture_masked;
      op_vl[capture_opn] <= capture_vl;
      op_cause[capture_opn] <= capture_cause;
      op_load_cap[capture_opn] <= capture_load_cap;
      op_store_cap[capture_opn] <= capture_store_cap;
      op_us_first[capture_opn] <= capture_us_first;
      op_us_end[capture_opn] <= capture_us_end;
      op_us_cause[capture_opn] <= capture_us_cause;
      op_stride[capture_opn] <= capture_stride;
      op_lo[capture_opn] <= capture_lo[63:53] != '0 ? 54'd1 << 53 : {1'b0, capture_lo[52:0]};
      op_limit[capture_opn] <= limit[64:53] != '0 ? 54'd1 << 53 : {1'b0, limit[52:0]};
    end
    if (capture_valid) begin
      op_jump[capture_opn] <= jump_minuend - jump_subtrahend + jump_addend;
    end
    if (capture_valid) begin
      op_base[capture_opn] <= capture_base;
    end
    if (setup_valid && setup_strided) begin
      op_base[setup_opn] <= op_base[setup_opn] + setup_product;
    end
  end

  // A top below the element width fails every element
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      op_limit_low[capture_opn] <= capture_top < width_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (capture_valid && capture_opn == n[1:0]) begin
          ready[n] <= capture_kind != KIND_STRIDED;
        end else if (setup_valid && setup_opn == n[1:0]) begin
          ready[n] <= 1'b1;
        end
      end
    end
  end

  // Capability stores whose elements can meet on one granule in different lanes
  // Their elements change tags only with the spine's token. Without
  // PERMIT_STORE_CAP no element sets a tag, so they need none. Unit-stride
  // elements never share a granule. Strided ones can only when the stride is
  // a multiple of 2^55 (0 included), because otherwise an address comes
  // round again only after more than 1024 elements.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      serial[capture_opn] <= capture_store && capture_capability && capture_store_cap &&
                             (capture_kind == KIND_INDEXED ||
                              (capture_kind == KIND_STRIDED && capture_stride[54:0] == '0));
    end
  end

  // Order of operations and what the spine has reported for them
  logic [3:0]      live;
  logic [3:0]      earlier [4];
  logic [3:0]      shared [4];
  logic [3:0]      req_seen;
  logic [3:0]      done_seen;
  logic [3:0]      req_done_now;
  logic [3:0]      op_done_now;
  logic [3:0]      req_done_last;
  logic [3:0]      op_done_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_done_now <= '0;
      op_done_now <= '0;
      req_done_last <= '0;
      op_done_last <= '0;
    end else begin
      req_done_now <= seq_req_done;
      op_done_now <= seq_op_done;
      req_done_last <= req_done_now;
      op_done_last <= op_done_now;
    end
  end

  // Take rising edges, so a report left high for a previous user of a number counts once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      for (int n = 0; n < 4; n++) begin
        earlier[n] <= '0;
      end
      req_seen <= '0;
      done_seen <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (capture_valid && capture_opn != n[1:0]) begin
          earlier[n][capture_opn] <= 1'b0;
        end
        if (capture_valid && capture_opn == n[1:0]) begin
          live[n] <= 1'b1;
          earlier[n] <= live & ~(4'b1 << n);
          shared[n] <= capture_overlap;
          req_seen[n] <= 1'b0;
          done_seen[n] <= 1'b0;
        end else begin
          // a later strided data store drops the earlier ones that it
          // writes no common byte with, as the spine finds after capture
          if (apart_valid && apart_opn == n[1:0]) begin
            shared[n] <= shared[n] & ~apart;
          end
          if (req_done_now[n] && !req_done_last[n]) begin
            req_seen[n] <= 1'b1;
          end
          if (op_done_now[n] && !op_done_last[n]) begin
            done_seen[n] <= 1'b1;
            live[n] <= 1'b0;
          end
        end
      end
    end
  end

  // Operations in broadcast order, head is being issued
  logic [3:0][OPN_W-1:0] order;
  logic [2:0]            order_count;
  logic                  head_valid;
  logic [OPN_W-1:0]      head;
  logic                  head_clear;
  logic                  head_finish;

  assign head_valid = order_count != 3'd0;
  assign head = order[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + 3'(capture_valid) - 3'(head_finish);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (head_finish) begin
        if (capture_valid && 3'(position) == order_count - 3'd1) begin
          order[position] <= capture_opn;
        end else if (position < 3) begin
          order[position] <= order[position + 1];
        end
      end else if (capture_valid && 3'(position) == order_count) begin
        order[position] <= capture_opn;
      end
    end
  end

  // Wait only for earlier operations that can share a granule with the head
  // Loads wait for such stores' requests, and stores for such loads to
  // complete, because a replayed capability load reads again. A capability
  // store sets its tags after its data, so a capability load starts only
  // once such capability stores have completed and its lookups see their
  // tags. A store is held element by element in E4 instead (store_wait).
  always_comb begin
    head_clear = ready[head];
    for (int n = 0; n < 4; n++) begin
      if (earlier[head][n] && shared[head][n] && live[n]) begin
        if (!op_store[head] && op_store[n] && !req_seen[n]) begin
          head_clear = 1'b0;
        end
        if (op_store[head] && !op_store[n] && !done_seen[n]) begin
          head_clear = 1'b0;
        end
        if (!op_store[head] && op_capability[head] && op_store[n] && op_capability[n] && !done_seen[n]) begin
          head_clear = 1'b0;
        end
      end
    end
  end

  // Earlier stores that hold a store's elements in E4 on their lines
  // A data store's tag clears come before its data, so it holds them until
  // its requests are accepted in every lane, and a capability store sets tags
  // after its data, so until it completes. An entry rises only when the later
  // store is captured, cycles before its first element reaches E4, so the
  // copy may be a register. The spine can broadcast a number again before the
  // lane sees its old operation done, so the capture of a number clears its
  // column at once rather than a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int n = 0; n < 4; n++) begin
          store_wait[b][n] <= earlier[b][n] && shared[b][n] && live[n] && op_store[n] &&
                              (op_capability[n] ? !done_seen[n] : !req_seen[n]) &&
                              !(capture_valid && capture_opn == n[1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_known <= '0;
    end else begin
      lines_known <= seq_lines_known;
    end
  end

  always_ff @(posedge clk) begin
    lines <= seq_lines;
  end

  // Element counters per slot
  // The first unit of an operation issues in the cycle the operation becomes clear.
  logic             started;
  logic             head_active;
  logic [1:0]       unit_valid;
  logic [1:0][ELEM_W-1:0] unit_elem;
  logic [1:0][2:0]  unit_step;
  logic [1:0]       unit_pass;
  logic [1:0][2:0]  unit_position;
  logic [1:0]       current_valid;
  logic [1:0][ELEM_W-1:0] current_elem;
  logic [1:0][2:0]  current_step;
  logic [1:0]       current_pass;
  logic [1:0][2:0]  current_position;
  logic [1:0][ELEM_W-1:0] first_elem;
  logic [1:0]       first_valid;
  logic [1:0][2:0]  first_step;
  logic [1:0][ELEM_W-1:0] next_elem;
  logic [1:0][2:0]  next_step;
  logic [1:0]       next_pass;
  logic [1:0][2:0]  next_position;
  logic [1:0]       next_valid;
  logic [1:0]       row_last;
  logic [1:0]       can_issue;
  logic [1:0]       slot_finish;
  logic             head_beats;
  logic             head_capability;
  logic [1:0]       head_kind;
  logic [1:0]       head_eew;
  logic [ELEM_W-1:0] head_vl;
  logic [63:0]      head_base;
  logic [2:0]       head_offset;
  logic [ELEM_W-1:0] row_elements;
  logic [ELEM_W-1:0] second_pass_elements;
  logic [2:0]       word_last;

  assign head_kind = op_kind[head];
  assign head_eew = op_eew[head];
  assign head_capability = op_capability[head];
  assign head_vl = op_vl[head];
  assign head_base = op_base[head];
  assign head_offset = head_base[2:0];
  assign head_beats = op_store[head] || op_masked[head] || head_kind == KIND_INDEXED;
  assign row_elements = ELEM_W'(128) >> head_eew;
  assign second_pass_elements = ELEM_W'(4'd8 - {1'b0, head_offset}) >> head_eew;
  assign word_last = 3'((4'd8 >> head_eew) - 4'd1);
  assign head_active = head_valid && (started || head_clear);

  for (genvar slot = 0; slot < 2; slot++) begin : g_counter

    // First unit of the slot
    always_comb begin
      if (head_capability) begin
        first_elem[slot] = ELEM_W'(lane_number);
      end else begin
        first_elem[slot] = ELEM_W'({lane_number, 1'(slot), 3'b000}) >> head_eew;
      end
      first_valid[slot] = head_kind != KIND_RESERVED && first_elem[slot] < head_vl;
      if (head_kind == KIND_UNIT) begin
        first_step[slot] = STEP_UNIT;
      end else if (slot == 1) begin
        first_step[slot] = STEP_SECOND;
      end else begin
        first_step[slot] = STEP_START;
      end
    end

    // Current unit
    always_comb begin
      if (started) begin
        current_valid[slot] = unit_valid[slot];
        current_elem[slot] = unit_elem[slot];
        current_step[slot] = unit_step[slot];
        current_pass[slot] = unit_pass[slot];
        current_position[slot] = unit_position[slot];
      end else begin
        current_valid[slot] = head_active && first_valid[slot];
        current_elem[slot] = first_elem[slot];
        current_step[slot] = first_step[slot];
        current_pass[slot] = 1'b0;
        current_position[slot] = '0;
      end
    end

    // Following unit
    always_comb begin
      next_pass[slot] = 1'b0;
      next_position[slot] = '0;
      row_last[slot] = 1'b1;
      if (head_capability) begin
        next_elem[slot] = current_elem[slot] + ELEM_W'(8);
        next_step[slot] = head_kind == KIND_UNIT ? STEP_128 : STEP_JUMP;
      end else if (head_kind == KIND_UNIT && head_offset != 3'd0 && !current_pass[slot] &&
                   current_elem[slot] + second_pass_elements < head_vl) begin
        next_elem[slot] = current_elem[slot];
        next_pass[slot] = 1'b1;
        next_step[slot] = STEP_8;
        row_last[slot] = 1'b0;
      end else if (head_kind == KIND_UNIT) begin
        next_elem[slot] = current_elem[slot] + row_elements;
        next_step[slot] = head_offset != 3'd0 ? STEP_120 : STEP_128;
      end else if (current_position[slot] != word_last) begin
        next_elem[slot] = current_elem[slot] + ELEM_W'(1);
        next_position[slot] = current_position[slot] + 3'd1;
        next_step[slot] = STEP_STRIDE;
      end else begin
        next_elem[slot] = current_elem[slot] + row_elements - ELEM_W'(word_last);
        next_step[slot] = STEP_JUMP;
      end
      next_valid[slot] = next_elem[slot] < head_vl;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_valid[slot] <= 1'b0;
      end else if (head_active) begin
        unit_valid[slot] <= issue[slot] ? next_valid[slot] : current_valid[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (head_active) begin
        unit_elem[slot] <= issue[slot] ? next_elem[slot] : current_elem[slot];
        unit_step[slot] <= issue[slot] ? next_step[slot] : current_step[slot];
        unit_pass[slot] <= issue[slot] ? next_pass[slot] : current_pass[slot];
        unit_position[slot] <= issue[slot] ? next_position[slot] : current_position[slot];
      end
    end

    assign can_issue[slot] = current_valid[slot] && (!head_beats || beat_valid[slot]);
    assign slot_finish[slot] = !current_valid[slot] || (issue[slot] && !next_valid[slot]);
    assign issue_elem[slot] = current_elem[slot];
    assign issue_pass[slot] = current_pass[slot];
    assign issue_step[slot] = head_kind == KIND_INDEXED ? STEP_START : current_step[slot];
    assign issue_pop[slot] = head_beats && row_last[slot];
  end

  // Both halves of a capability element issue together
  always_comb begin
    issue = '0;
    if (head_active && room) begin
      if (head_capability) begin
        issue = {2{can_issue[0] && can_issue[1]}};
      end else begin
        issue = can_issue;
      end
    end
  end

  assign issue_opn = head;
  assign head_finish = head_active && slot_finish == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= head_active && !head_finish;
    end
  end

  // Units of each operation still to be requested and completed
  logic [3:0][7:0] pending_request;
  logic [3:0][7:0] pending_done;
  logic [3:0]      issued;
  logic [3:0]      req_reported;
  logic [3:0]      done_reported;
  logic [1:0]      fault_pending [4];
  logic [1:0]      fault_taken [4];
  logic [1:0][ELEM_W-1:0] fault_record_elem [4];
  logic [1:0][3:0]        fault_record_cause [4];

  // Count every change a cycle late, from registers, because issue settles
  // late and the others come from the L1 ports. The operation's issued flag
  // waits with its units, and every other change comes at least four cycles
  // after a unit's issue.
  logic [1:0]             counted_issue;
  logic                   counted_finish;
  logic [OPN_W-1:0]       counted_opn;
  logic [1:0]             counted_drop;
  logic [1:0]             counted_accept;
  logic [1:0]             counted_store;
  logic [1:0]             counted_beat;
  logic [1:0][OPN_W-1:0]  counted_drop_opn;
  logic [1:0][OPN_W-1:0]  counted_accept_opn;
  logic [1:0][OPN_W-1:0]  counted_store_opn;
  logic [1:0][OPN_W-1:0]  counted_beat_opn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_issue <= '0;
      counted_finish <= 1'b0;
      counted_drop <= '0;
      counted_accept <= '0;
      counted_store <= '0;
      counted_beat <= '0;
    end else begin
      counted_issue <= issue;
      counted_finish <= head_finish;
      counted_drop <= drop_valid;
      counted_accept <= accept_valid;
      counted_store <= store_done;
      counted_beat <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    counted_opn <= issue_opn;
    counted_drop_opn <= drop_opn;
    counted_accept_opn <= accept_opn;
    counted_store_opn <= store_opn;
    counted_beat_opn <= beat_opn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_request <= '0;
      pending_done <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        logic [7:0] request_change;
        logic [7:0] done_change;
        request_change = '0;
        done_change = '0;
        for (int slot = 0; slot < 2; slot++) begin
          if (counted_issue[slot] && counted_opn == n[1:0]) begin
            request_change = request_change + 8'd1;
            done_change = done_change + 8'd1;
          end
          if (counted_drop[slot] && counted_drop_opn[slot] == n[1:0]) begin
            request_change = request_change - 8'd1;
            done_change = done_change - 8'd1;
          end
          if (counted_accept[slot] && counted_accept_opn[slot] == n[1:0]) begin
            request_change = request_change - 8'd1;
          end
          if (counted_store[slot] && counted_store_opn[slot] == n[1:0]) begin
            done_change = done_change - 8'd1;
          end
          if (counted_beat[slot] && counted_beat_opn[slot] == n[1:0]) begin
            done_change = done_change - 8'd1;
          end
        end
        pending_request[n] <= pending_request[n] + request_change;
        pending_done[n] <= pending_done[n] + done_change;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (capture_valid && capture_opn == n[1:0]) begin
          issued[n] <= 1'b0;
        end else if (counted_finish && counted_opn == n[1:0]) begin
          issued[n] <= 1'b1;
        end
      end
    end
  end

  // Keep the first fault of each slot in each operation, since later ones are higher
  logic                   pick_valid;
  logic [OPN_W-1:0]       pick_opn;
  logic                   pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        fault_pending[n] <= '0;
        fault_taken[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (capture_valid && capture_opn == n[1:0]) begin
            fault_pending[n][slot] <= 1'b0;
            fault_taken[n][slot] <= 1'b0;
          end else if (fault_valid[slot] && fault_opn[slot] == n[1:0] && !fault_taken[n][slot]) begin
            fault_pending[n][slot] <= 1'b1;
            fault_taken[n][slot] <= 1'b1;
          end else if (pick_valid && pick_opn == n[1:0] && pick_slot == 1'(slot)) begin
            fault_pending[n][slot] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fault_valid[slot] && !fault_taken[fault_opn[slot]][slot]) begin
        fault_record_elem[fault_opn[slot]][slot] <= fault_elem[slot];
        fault_record_cause[fault_opn[slot]][slot] <= fault_cause[slot];
      end
    end
  end

  // Oldest operation first, then the lower element
  always_comb begin
    pick_valid = 1'b0;
    pick_opn = '0;
    pick_slot = 1'b0;
    for (int n = 0; n < 4; n++) begin
      logic oldest;
      oldest = |fault_pending[n];
      for (int m = 0; m < 4; m++) begin
        if (m != n && |fault_pending[m] && earlier[n][m]) begin
          oldest = 1'b0;
        end
      end
      if (oldest && !pick_valid) begin
        pick_valid = 1'b1;
        pick_opn = n[1:0];
        if (fault_pending[n] == 2'b10) begin
          pick_slot = 1'b1;
        end else if (fault_pending[n] == 2'b11) begin
          pick_slot = fault_record_elem[n][1] < fault_record_elem[n][0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      flt_valid <= 1'b0;
    end else begin
      flt_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      flt_opn <= pick_opn;
      flt_elem <= fault_record_elem[pick_opn][pick_slot];
      flt_cause <= fault_record_cause[pick_opn][pick_slot];
    end
  end

  // Collect the lines of each operation's units as they pass E2
  // A unit stays in E2 while the pipeline stalls, so adding it again each
  // cycle changes nothing.
  logic [3:0][LINE_SETS-1:0] lines_taken;
  logic [3:0][LINE_SETS-1:0] lines_next;
  logic [3:0]                lines_reported;
  logic                      lines_pick_valid;
  logic [OPN_W-1:0]          lines_pick;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lines_next[n] = lines_taken[n];
      for (int slot = 0; slot < 2; slot++) begin
        if (e2_valid[slot] && e2_opn[slot] == n[1:0]) begin
          lines_next[n][e2_line[slot][7:4]] = 1'b1;
          lines_next[n][16 + e2_line[slot][3:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (capture_valid && capture_opn == n[1:0]) begin
        lines_taken[n] <= '0;
      end else begin
        lines_taken[n] <= lines_next[n];
      end
    end
  end

  // Report requests, lines and completion, one operation per cycle each
  // An operation's lines go once it has issued and no unit of it is left
  // before E2.
  logic             req_pick_valid;
  logic [OPN_W-1:0] req_pick;
  logic             done_pick_valid;
  logic [OPN_W-1:0] done_pick;

  always_comb begin
    req_pick_valid = 1'b0;
    req_pick = '0;
    done_pick_valid = 1'b0;
    done_pick = '0;
    lines_pick_valid = 1'b0;
    lines_pick = '0;
    for (int n = 3; n >= 0; n--) begin
      if (issued[n] && !lines_reported[n] && !front_ops[0][n] && !front_ops[1][n]) begin
        lines_pick_valid = 1'b1;
        lines_pick = n[1:0];
      end
      if (issued[n] && !req_reported[n] && pending_request[n] == 8'd0) begin
        req_pick_valid = 1'b1;
        req_pick = n[1:0];
      end
      if (issued[n] && req_reported[n] && lines_reported[n] && !done_reported[n] && pending_done[n] == 8'd0 &&
          fault_pending[n] == 2'b00 && !(op_store[n] && !tag_idle)) begin
        done_pick_valid = 1'b1;
        done_pick = n[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      seq_lane_req <= 1'b0;
      seq_lane_done <= 1'b0;
      seq_lane_lines <= 1'b0;
    end else begin
      seq_lane_req <= req_pick_valid;
      seq_lane_done <= done_pick_valid;
      seq_lane_lines <= lines_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_reported <= '0;
      done_reported <= '0;
      lines_reported <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (capture_valid && capture_opn == n[1:0]) begin
          req_reported[n] <= 1'b0;
          done_reported[n] <= 1'b0;
          lines_reported[n] <= 1'b0;
        end else begin
          if (req_pick_valid && req_pick == n[1:0]) begin
            req_reported[n] <= 1'b1;
          end
          if (lines_pick_valid && lines_pick == n[1:0]) begin
            lines_reported[n] <= 1'b1;
          end
          if (done_pick_valid && done_pick == n[1:0]) begin
            done_reported[n] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_pick_valid) begin
      seq_lane_req_opn <= req_pick;
    end
    if (done_pick_valid) begin
      seq_lane_done_opn <= done_pick;
    end
    if (lines_pick_valid) begin
      seq_lane_lines_opn <= lines_pick;
      seq_lane_lines_set <= lines_next[lines_pick];
    end
  end

endmodule
