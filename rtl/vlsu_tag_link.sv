// Tag-controller link

module vlsu_tag_link
  import vlsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_run,
  input  logic                              generation,

  input  logic [NUM_LANES-1:0]              lane_req_valid,
  output logic [NUM_LANES-1:0]              lane_req_ready,
  input  logic [NUM_LANES-1:0][1:0]         lane_req_kind,
  input  logic [NUM_LANES-1:0][LINE_W-1:0]  lane_req_line,
  input  logic [NUM_LANES-1:0][63:0]        lane_req_mask,
  input  logic [NUM_LANES-1:0][63:0]        lane_req_value,
  output logic                              lane_rsp_valid,
  input  logic [NUM_LANES-1:0]              lane_rsp_ready,
  output logic [1:0]                        lane_rsp_kind,
  output logic [LINE_W-1:0]                 lane_rsp_line,
  output logic [63:0]                       lane_rsp_data,
  output logic [NUM_LANES-1:0]              lane_rsp_ack,

  output logic                              tc_req_valid,
  input  logic                              tc_req_ready,
  output logic [1:0]                        tc_req_kind,
  output logic [LINE_W-1:0]                 tc_req_line,
  output logic [63:0]                       tc_req_mask,
  output logic [63:0]                       tc_req_value,
  output logic                              tc_req_gen,
  input  logic                              tc_rsp_valid,
  output logic                              tc_rsp_ready,
  input  logic [1:0]                        tc_rsp_kind,
  input  logic [LINE_W-1:0]                 tc_rsp_line,
  input  logic [63:0]                       tc_rsp_data,
  input  logic                              tc_rsp_gen,

  output logic [31:0]                       tag_misses
);

  localparam int MISS_ENTRIES = 8;
  localparam int ACK_ENTRIES = 8;
  localparam int INVALIDATE_ENTRIES = 4;

  // Grants of each lane's chain stage
  logic [NUM_LANES-1:0]                stage_granted;

  // Messages passed lane to lane toward the centre
  logic [NUM_LANES-1:0]                hop_valid;
  logic [NUM_LANES-1:0][1:0]           hop_kind;
  logic [NUM_LANES-1:0][LINE_W-1:0]    hop_line;
  logic [NUM_LANES-1:0][63:0]          hop_mask;
  logic [NUM_LANES-1:0][63:0]          hop_value;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] hop_group;
  logic [NUM_LANES-1:0]                hop_take;

  // Invalidation acknowledgements, seen at the centre
  logic [NUM_LANES-1:0]                ack_seen;
  logic [NUM_LANES-1:0]                ack_granted;
  logic [NUM_LANES-1:0]                acknowledge_candidate;

  // The two chains' heads at the centre
  localparam int WEST_HEAD = NUM_LANES / 2 - 1;
  localparam int EAST_HEAD = NUM_LANES / 2;
  logic [1:0]                          head_candidate;
  logic                                heads_same;
  logic                                head_pointer;
  logic [1:0]                          head_chosen;
  logic                                write_room;

  // Merged message
  logic                                merge_valid;
  logic [1:0]                          merge_kind;
  logic [NUM_LANES-1:0]                merge_group;
  logic [LINE_W-1:0]                   merge_line;
  logic [63:0]                         merge_mask;
  logic [63:0]                         merge_value;
  logic                                merge_load;
  logic                                merge_move;
  logic                                merge_duplicate;
  logic [1:0]                          group_kind;
  logic [NUM_LANES-1:0]                group_lanes;
  logic [LINE_W-1:0]                   group_line;
  logic [63:0]                         group_mask;
  logic [63:0]                         group_value;

  // Outstanding misses
  logic [MISS_ENTRIES-1:0]             miss_valid;
  logic [MISS_ENTRIES-1:0][LINE_W-1:0] miss_line;
  logic [MISS_ENTRIES-1:0]             miss_free;
  logic [MISS_ENTRIES-1:0]             miss_insert;
  logic [MISS_ENTRIES-1:0]             miss_filled;

  // Invalidation acknowledgements
  logic [NUM_LANES-1:0][2:0]           acknowledge_count;
  logic                                acknowledge_all;
  logic [INVALIDATE_ENTRIES-1:0][LINE_W-1:0] invalidate_line;
  logic [1:0]                          invalidate_read;
  logic [1:0]                          invalidate_write;
  logic [2:0]                          invalidate_count;
  logic [2:0]                          invalidate_count_next;
  (* keep *) logic [2:0]               invalidate_count_taken;
  (* keep *) logic [2:0]               invalidate_count_kept;
  logic [2:0]                          invalidate_count_bound;
  logic                                invalidate_push;
  logic                                invalidate_pop;

  // Write acknowledgement lane masks
  logic [ACK_ENTRIES-1:0][NUM_LANES-1:0] ack_group;
  logic [2:0]                          ack_read;
  logic [2:0]                          ack_write;
  logic [3:0]                          ack_count;
  logic                                ack_push;
  logic                                ack_pop;

  // Request queue toward the controller
  logic [1:0]                          head_kind;
  logic [LINE_W-1:0]                   head_line;
  logic [63:0]                         head_mask;
  logic [63:0]                         head_value;
  logic                                head_gen;
  logic [1:0]                          spare_kind;
  logic [LINE_W-1:0]                   spare_line;
  logic [63:0]                         spare_mask;
  logic [63:0]                         spare_value;
  logic                                spare_gen;
  logic                                head_from_push;
  logic                                spare_load;
  logic [1:0]                          pop_kind;
  logic [LINE_W-1:0]                   pop_line;
  logic [63:0]                         pop_mask;
  logic [63:0]                         pop_value;
  logic                                pop_gen;
  logic [1:0]                          ready_kind;
  logic [LINE_W-1:0]                   ready_line;
  logic [63:0]                         ready_mask;
  logic [63:0]                         ready_value;
  logic                                ready_gen;
  // Keep the head's value for no pop apart from the ready's multiplexer
  // Left whole, synthesis folds the ready back into the queue's selects:
  // on r28 three gates and the select tree lay between the port and the
  // head registers, and tc_req_mask missed setup by 69.8 ps at placement.
  (* keep *) logic [1:0]               stay_kind;
  (* keep *) logic [LINE_W-1:0]        stay_line;
  (* keep *) logic [63:0]              stay_mask;
  (* keep *) logic [63:0]              stay_value;
  (* keep *) logic                     stay_gen;
  logic [1:0]                          request_count;
  logic                                request_room;
  logic                                request_push;
  logic                                request_pop;
  logic                                miss_sent;
  logic [1:0]                          push_kind;
  logic [LINE_W-1:0]                   push_line;
  logic [63:0]                         push_mask;
  logic [63:0]                         push_value;

  // Response queue from the controller
  logic [1:0][1:0]                     response_kind;
  logic [1:0][LINE_W-1:0]              response_line;
  logic [1:0][63:0]                    response_data;
  logic                                response_read;
  logic                                response_write;
  logic [1:0]                          response_count;
  logic [1:0]                          response_count_next;
  (* keep *) logic [1:0]               response_count_taken;
  (* keep *) logic [1:0]               response_count_kept;
  logic [1:0]                          response_count_bound;
  logic                                response_ready;
  logic                                response_take;
  logic                                response_stale;
  logic                                response_push;
  logic                                response_pop;

  // Broadcast toward the lanes
  logic                                lanes_ready;
  logic                                broadcast_valid;
  logic [1:0]                          broadcast_kind;
  logic [LINE_W-1:0]                   broadcast_line;
  logic [63:0]                         broadcast_data;
  logic [NUM_LANES-1:0]                broadcast_ack;

  // Chain the lanes' misses and writes toward the centre
  // Lanes 0 to 3 pass their messages east and lanes 7 to 4 west, one stage
  // under each lane, so that one request bus a side crosses the spine's
  // centre instead of four (runs/top_route_9.rst). A stage sits beside its
  // lane's request registers and takes the request from the lane's ports.
  // It merges the request into the outer lane's message when kind and line
  // are equal, and otherwise alternates between the two. It loads only while
  // its own register is empty, which keeps every ready within one stage at
  // the cost of passing a message every second cycle.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_stage
    logic                 outer_valid;
    logic [1:0]           outer_kind;
    logic [LINE_W-1:0]    outer_line;
    logic [63:0]          outer_mask;
    logic [63:0]          outer_value;
    logic [NUM_LANES-1:0] outer_group;
    logic                 local_candidate;
    logic                 same;
    logic                 prefer_local;
    logic                 take_local;
    logic                 take_outer;
    logic                 valid_q;
    logic                 granted_q;
    logic [1:0]           kind_q;
    logic [LINE_W-1:0]    line_q;
    logic [63:0]          mask_q;
    logic [63:0]          value_q;
    logic [NUM_LANES-1:0] group_q;

    if (lane == 0 || lane == NUM_LANES - 1) begin : g_end
      assign outer_valid = 1'b0;
      assign outer_kind = '0;
      assign outer_line = '0;
      assign outer_mask = '0;
      assign outer_value = '0;
      assign outer_group = '0;
    end else begin : g_inner
      localparam int OUTER = lane < NUM_LANES / 2 ? lane - 1 : lane + 1;

      assign outer_valid = hop_valid[OUTER];
      assign outer_kind = hop_kind[OUTER];
      assign outer_line = hop_line[OUTER];
      assign outer_mask = hop_mask[OUTER];
      assign outer_value = hop_value[OUTER];
      assign outer_group = hop_group[OUTER];
      assign hop_take[OUTER] = take_outer;
    end

    // Choose the lane, the outer message or both
    // A lane's request stays valid and unchanged until the registered grant
    // reaches it, so the request is left out in that cycle.
    assign local_candidate = lane_req_valid[lane] && !stage_granted[lane]
                             && (lane_req_kind[lane] == TREQ_MISS || lane_req_kind[lane] == TREQ_WRITE);
    assign same = outer_kind == lane_req_kind[lane] && outer_line == lane_req_line[lane];
    assign take_local = !valid_q && local_candidate && (!outer_valid || same || prefer_local);
    assign take_outer = !valid_q && outer_valid && (!local_candidate || same || !prefer_local);

    always_ff @(posedge clk) begin
      if (!core_run) begin
        prefer_local <= 1'b0;
        valid_q <= 1'b0;
        granted_q <= 1'b0;
      end else begin
        if (take_local != take_outer) begin
          prefer_local <= take_outer;
        end
        if (take_local || take_outer) begin
          valid_q <= 1'b1;
        end else if (hop_take[lane]) begin
          valid_q <= 1'b0;
        end
        granted_q <= take_local;
      end
    end

    // Merge the payloads
    // Merged messages hold the same line, so an OR selects it.
    always_ff @(posedge clk) begin
      if (take_local || take_outer) begin
        kind_q <= take_local ? lane_req_kind[lane] : outer_kind;
        line_q <= take_local ? lane_req_line[lane] : outer_line;
        mask_q <= ({64{take_local}} & lane_req_mask[lane]) | ({64{take_outer}} & outer_mask);
        value_q <= ({64{take_local}} & lane_req_value[lane] & lane_req_mask[lane])
                   | ({64{take_outer}} & outer_value);
        group_q <= (NUM_LANES'(take_local) << lane) | ({NUM_LANES{take_outer}} & outer_group);
      end
    end

    assign hop_valid[lane] = valid_q;
    assign hop_kind[lane] = kind_q;
    assign hop_line[lane] = line_q;
    assign hop_mask[lane] = mask_q;
    assign hop_value[lane] = value_q;
    assign hop_group[lane] = group_q;
    assign stage_granted[lane] = granted_q;
  end

  // Take invalidation acknowledgements at the centre
  // They bypass the chains, since the controller waits on them before it
  // changes any tag. Only a lane's valid and kind come to the centre.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (!core_run) begin
        ack_seen[lane] <= 1'b0;
      end else begin
        ack_seen[lane] <= lane_req_valid[lane] && lane_req_kind[lane] == TREQ_INV_ACK
                          && !ack_granted[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      acknowledge_candidate[lane] = ack_seen[lane] && !ack_granted[lane]
                                    && acknowledge_count[lane] != 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      ack_granted <= '0;
    end else begin
      ack_granted <= acknowledge_candidate;
    end
  end

  assign lane_req_ready = stage_granted | ack_granted;

  // Choose between the chains' heads
  // A write waits for room in the acknowledgement queue. Heads of one kind
  // and line merge; otherwise the sides alternate.
  assign write_room = 4'(ack_count) + 4'(merge_valid && merge_kind == TREQ_WRITE) < 4'(ACK_ENTRIES);
  assign head_candidate[0] = hop_valid[WEST_HEAD] && (hop_kind[WEST_HEAD] == TREQ_MISS || write_room);
  assign head_candidate[1] = hop_valid[EAST_HEAD] && (hop_kind[EAST_HEAD] == TREQ_MISS || write_room);
  assign heads_same = hop_kind[WEST_HEAD] == hop_kind[EAST_HEAD] && hop_line[WEST_HEAD] == hop_line[EAST_HEAD];
  assign head_chosen[0] = head_candidate[0] && (!head_candidate[1] || heads_same || !head_pointer);
  assign head_chosen[1] = head_candidate[1] && (!head_candidate[0] || heads_same || head_pointer);
  assign merge_load = (|head_candidate) & (~merge_valid | merge_move);
  assign hop_take[WEST_HEAD] = merge_load & head_chosen[0];
  assign hop_take[EAST_HEAD] = merge_load & head_chosen[1];

  always_ff @(posedge clk) begin
    if (!core_run) begin
      head_pointer <= 1'b0;
    end else if (merge_load && head_chosen != 2'b11) begin
      head_pointer <= head_chosen[0];
    end
  end

  // Merge the chosen heads
  always_comb begin
    group_kind = head_chosen[0] ? hop_kind[WEST_HEAD] : hop_kind[EAST_HEAD];
    group_line = head_chosen[0] ? hop_line[WEST_HEAD] : hop_line[EAST_HEAD];
    group_mask = ({64{head_chosen[0]}} & hop_mask[WEST_HEAD]) | ({64{head_chosen[1]}} & hop_mask[EAST_HEAD]);
    group_value = ({64{head_chosen[0]}} & hop_value[WEST_HEAD]) | ({64{head_chosen[1]}} & hop_value[EAST_HEAD]);
    group_lanes = ({NUM_LANES{head_chosen[0]}} & hop_group[WEST_HEAD])
                  | ({NUM_LANES{head_chosen[1]}} & hop_group[EAST_HEAD]);
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      merge_valid <= 1'b0;
    end else if (merge_load) begin
      merge_valid <= 1'b1;
    end else if (merge_move) begin
      merge_valid <= 1'b0;
    end
  end

  // The kind is reset, since a pop that empties the request queue loads
  // the push bus into the head, whose kind must stay known
  always_ff @(posedge clk) begin
    if (!core_run) begin
      merge_kind <= TREQ_MISS;
    end else if (merge_load) begin
      merge_kind <= group_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_group <= group_lanes;
      merge_line <= group_line;
      merge_mask <= group_mask;
      merge_value <= group_value;
    end
  end

  // Decide this cycle's message
  // A collected invalidation acknowledgement goes first, since the
  // controller waits on it before it changes any tag.
  always_comb begin
    acknowledge_all = invalidate_count != 3'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (acknowledge_count[lane] == 3'd0) begin
        acknowledge_all = 1'b0;
      end
    end
  end

  assign request_room = request_count != 2'd2;
  assign invalidate_pop = acknowledge_all & request_room;
  assign merge_move = merge_valid & request_room & ~acknowledge_all;
  assign request_push = invalidate_pop | (merge_move & ~merge_duplicate);
  assign ack_push = merge_move && merge_kind == TREQ_WRITE;
  assign push_kind = acknowledge_all ? TREQ_INV_ACK : merge_kind;
  assign push_line = acknowledge_all ? invalidate_line[invalidate_read] : merge_line;
  assign push_mask = acknowledge_all ? '0 : merge_mask;
  assign push_value = acknowledge_all ? '0 : merge_value;

  // Count acknowledgements of each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (!core_run) begin
        acknowledge_count[lane] <= '0;
      end else begin
        acknowledge_count[lane] <= acknowledge_count[lane] + 3'(acknowledge_candidate[lane])
                                   - 3'(invalidate_pop);
      end
    end
  end

  // Record misses as they enter the queue
  // A miss for a line already outstanding is dropped, and its lanes wait
  // for the fill of the first one.
  always_comb begin
    merge_duplicate = 1'b0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (miss_valid[entry] && miss_line[entry] == merge_line) begin
        merge_duplicate = merge_kind == TREQ_MISS;
      end
    end
  end

  always_comb begin
    miss_insert = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      miss_free[entry] = ~miss_valid[entry];
      for (int other = 0; other < MISS_ENTRIES; other++) begin
        if (other < entry) begin
          miss_free[entry] = miss_free[entry] & miss_valid[other];
        end
      end
      if (merge_move && !merge_duplicate && merge_kind == TREQ_MISS) begin
        miss_insert[entry] = miss_free[entry];
      end
      miss_filled[entry] = miss_valid[entry] && lane_rsp_valid
                           && lane_rsp_kind == TRSP_FILL && lane_rsp_line == miss_line[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      miss_valid <= '0;
    end else begin
      miss_valid <= (miss_valid & ~miss_filled) | miss_insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (miss_insert[entry]) begin
        miss_line[entry] <= merge_line;
      end
    end
  end

  // Request queue
  // Two entries, first in first out. The oldest request sits in the head
  // registers, which drive the controller's bus with no logic after them,
  // since the north ports leave 535 ps of the cycle to a path that crosses
  // the lane row (runs/top_route_2.rst). The spare entry holds a second
  // request. The controller sees the same requests in the same cycles as
  // from a two-entry queue read through a multiplexer.
  assign tc_req_valid = request_count != 2'd0 && core_run;
  assign request_pop = tc_req_valid & tc_req_ready;
  assign tc_req_kind = head_kind;
  assign tc_req_line = head_line;
  assign tc_req_mask = head_mask;
  assign tc_req_value = head_value;
  assign tc_req_gen = head_gen;

  // Prepare the head's next value for a pop and for no pop
  // The controller's ready arrives late, so it selects between two values
  // that are ready before it, and reaches only the last multiplexer of each
  // head bit (runs/top_route_3.rst). After a pop the head takes the spare
  // entry of a full queue, or else this cycle's push if there is one.
  // Without a pop a push goes to the head of an empty queue only. The spare
  // entry takes every push into a queue that is not empty, whether the head
  // leaves or not, since it is read only when two requests wait.
  // A pop that empties the queue loads the push bus into the head, which
  // nothing reads until the next push: a pop value that held the head
  // instead let synthesis turn the ready into the head registers' enable,
  // three gates ahead of their select tree.
  assign head_from_push = request_push && request_count == 2'd0;
  assign spare_load = request_push && request_count != 2'd0;
  assign pop_kind = request_count == 2'd2 ? spare_kind : push_kind;
  assign pop_line = request_count == 2'd2 ? spare_line : push_line;
  assign pop_mask = request_count == 2'd2 ? spare_mask : push_mask;
  assign pop_value = request_count == 2'd2 ? spare_value : push_value;
  assign pop_gen = request_count == 2'd2 ? spare_gen : generation;
  assign stay_kind = head_from_push ? push_kind : head_kind;
  assign stay_line = head_from_push ? push_line : head_line;
  assign stay_mask = head_from_push ? push_mask : head_mask;
  assign stay_value = head_from_push ? push_value : head_value;
  assign stay_gen = head_from_push ? generation : head_gen;

  // The head's value if the controller is ready
  // The valid is known early, so it picks between the two values before the
  // ready arrives; the ready then drives only the select of the last
  // multiplexer. Through the pop, which ANDs the ready with the valid, three
  // gates lay between the north port and the 170 selects' buffer tree, and
  // the path missed by 87 ps at placement (run r15).
  assign ready_kind = tc_req_valid ? pop_kind : stay_kind;
  assign ready_line = tc_req_valid ? pop_line : stay_line;
  assign ready_mask = tc_req_valid ? pop_mask : stay_mask;
  assign ready_value = tc_req_valid ? pop_value : stay_value;
  assign ready_gen = tc_req_valid ? pop_gen : stay_gen;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      request_count <= '0;
    end else begin
      request_count <= request_count + 2'(request_push) - 2'(request_pop);
    end
  end

  // Keep kind and generation known while the queue is empty
  always_ff @(posedge clk) begin
    if (!core_run) begin
      head_kind <= '0;
      head_gen <= '0;
      spare_kind <= '0;
      spare_gen <= '0;
    end else begin
      head_kind <= tc_req_ready ? ready_kind : stay_kind;
      head_gen <= tc_req_ready ? ready_gen : stay_gen;
      if (spare_load) begin
        spare_kind <= push_kind;
        spare_gen <= generation;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_line <= tc_req_ready ? ready_line : stay_line;
    head_mask <= tc_req_ready ? ready_mask : stay_mask;
    head_value <= tc_req_ready ? ready_value : stay_value;
    if (spare_load) begin
      spare_line <= push_line;
      spare_mask <= push_mask;
      spare_value <= push_value;
    end
  end

  // Count misses sent
  // The count follows the handshake by a cycle, to keep the controller's
  // ready off the counter's carry.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      miss_sent <= 1'b0;
    end else begin
      miss_sent <= request_pop && tc_req_kind == TREQ_MISS;
    end
  end

  vlsu_counter u_misses (
    .clk  (clk),
    .clear(!core_run),
    .count(miss_sent),
    .value(tag_misses)
  );

  // Write acknowledgement queue
  always_ff @(posedge clk) begin
    if (!core_run) begin
      ack_read <= '0;
      ack_write <= '0;
      ack_count <= '0;
    end else begin
      ack_read <= ack_read + 3'(ack_pop);
      ack_write <= ack_write + 3'(ack_push);
      ack_count <= ack_count + 4'(ack_push) - 4'(ack_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ack_push) begin
      ack_group[ack_write] <= merge_group;
    end
  end

  // Response queue
  // Ready is a register. It is set only when the queues could take one more
  // response after this cycle's, counting this cycle's as taken whenever
  // ready is high, so that the controller's valid, kind and generation,
  // which arrive late from the north edge, reach no more than the pointers
  // and counts (runs/top_route_2.rst). An idle offer can thus hold ready low
  // for one cycle. The free entries take every offer.
  assign tc_rsp_ready = response_ready & core_run;
  assign response_take = tc_rsp_valid & tc_rsp_ready;
  assign response_stale = tc_rsp_kind != TRSP_INVALIDATE && tc_rsp_gen != generation;
  assign response_push = response_take & ~response_stale;
  assign invalidate_push = response_push & (tc_rsp_kind == TRSP_INVALIDATE);
  // Each count's next value is ready for either outcome of this cycle's
  // offer, so that the offer reaches only the last multiplexer: added up
  // after it, tc_rsp_kind took six gates into invalidate_count and missed
  // setup by 104.4 ps at placement (run r29). The kept names hold synthesis
  // to that order.
  assign response_count_taken = response_count + 2'd1 - 2'(response_pop);
  assign response_count_kept = response_count - 2'(response_pop);
  assign response_count_next = response_push ? response_count_taken : response_count_kept;
  assign invalidate_count_taken = invalidate_count + 3'd1 - 3'(invalidate_pop);
  assign invalidate_count_kept = invalidate_count - 3'(invalidate_pop);
  assign invalidate_count_next = invalidate_push ? invalidate_count_taken : invalidate_count_kept;
  assign response_count_bound = response_count + 2'(tc_rsp_ready) - 2'(response_pop);
  assign invalidate_count_bound = invalidate_count + 3'(tc_rsp_ready) - 3'(invalidate_pop);

  always_ff @(posedge clk) begin
    if (!core_run) begin
      response_read <= 1'b0;
      response_write <= 1'b0;
      response_count <= '0;
      response_ready <= 1'b0;
      invalidate_read <= '0;
      invalidate_write <= '0;
      invalidate_count <= '0;
    end else begin
      response_read <= response_read ^ response_pop;
      response_write <= response_write ^ response_push;
      response_count <= response_count_next;
      response_ready <= response_count_bound != 2'd2
                        && invalidate_count_bound != 3'(INVALIDATE_ENTRIES);
      invalidate_read <= invalidate_read + 2'(invalidate_pop);
      invalidate_write <= invalidate_write + 2'(invalidate_push);
      invalidate_count <= invalidate_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (response_ready) begin
      response_kind[response_write] <= tc_rsp_kind;
      response_line[response_write] <= tc_rsp_line;
      response_data[response_write] <= tc_rsp_data;
      invalidate_line[invalidate_write] <= tc_rsp_line;
    end
  end

  // Register the lanes' readies
  // Each lane registers its ready, and the link registers their AND again,
  // so a lane may still receive broadcasts in the two cycles after it
  // lowers its ready.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= &lane_rsp_ready;
    end
  end

  // Broadcast to the lanes from registers
  assign response_pop = response_count != 2'd0 && lanes_ready;
  assign ack_pop = response_pop && response_kind[response_read] == TRSP_WRITE_ACK && ack_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= response_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (response_pop) begin
      broadcast_kind <= response_kind[response_read];
      broadcast_line <= response_line[response_read];
      broadcast_data <= response_data[response_read];
      broadcast_ack <= ack_pop ? ack_group[ack_read] : '0;
    end
  end

  assign lane_rsp_valid = broadcast_valid;
  assign lane_rsp_kind = broadcast_kind;
  assign lane_rsp_line = broadcast_line;
  assign lane_rsp_data = broadcast_data;
  assign lane_rsp_ack = broadcast_ack;

endmodule
