// VLSU lane partition

module vlsu_lane
  import vlsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  lane_number,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // operation broadcast
  input  logic                        seq_valid,
  input  logic [OPN_W-1:0]            seq_opn,
  input  logic [1:0]                  seq_kind,
  input  logic                        seq_store,
  input  logic [1:0]                  seq_eew,
  input  logic                        seq_cap_elem,
  input  logic                        seq_masked,
  input  logic [ELEM_W-1:0]           seq_vl,
  input  logic [63:0]                 seq_base,
  input  logic [63:0]                 seq_stride,
  input  logic [63:0]                 seq_lo,
  input  logic [64:0]                 seq_top,
  input  logic [3:0]                  seq_cause,
  input  logic                        seq_load_cap,
  input  logic                        seq_store_cap,
  input  logic [ELEM_W-1:0]           seq_us_first,
  input  logic [ELEM_W-1:0]           seq_us_end,
  input  logic [3:0]                  seq_us_cause,
  input  logic                        seq_gen,
  input  logic                        seq_flush,
  input  logic [3:0]                  seq_req_done,
  input  logic [3:0]                  seq_op_done,
  input  logic [3:0]                  seq_overlap,
  input  logic                        seq_apart_valid,
  input  logic [OPN_W-1:0]            seq_apart_opn,
  input  logic [3:0]                  seq_apart,
  input  logic [3:0]                  seq_lines_known,
  input  logic [3:0][LINE_SETS-1:0]   seq_lines,
  output logic                        seq_lane_req,
  output logic [OPN_W-1:0]            seq_lane_req_opn,
  output logic                        seq_lane_done,
  output logic [OPN_W-1:0]            seq_lane_done_opn,
  output logic                        seq_lane_lines,
  output logic [OPN_W-1:0]            seq_lane_lines_opn,
  output logic [LINE_SETS-1:0]        seq_lane_lines_set,
  input  logic                        seq_token,
  input  logic [OPN_W-1:0]            seq_token_opn,
  input  logic                        seq_token_grant,
  output logic                        seq_lane_token,
  output logic [OPN_W-1:0]            seq_lane_token_opn,
  output logic                        seq_lane_quiet,

  // fault record
  output logic                        flt_valid,
  output logic [OPN_W-1:0]            flt_opn,
  output logic [ELEM_W-1:0]           flt_elem,
  output logic [3:0]                  flt_cause,

  // tag link
  output logic                        tag_req_valid,
  input  logic                        tag_req_ready,
  output logic [1:0]                  tag_req_kind,
  output logic [LINE_W-1:0]           tag_req_line,
  output logic [63:0]                 tag_req_mask,
  output logic [63:0]                 tag_req_value,
  input  logic                        tag_rsp_valid,
  output logic                        tag_rsp_ready,
  input  logic [1:0]                  tag_rsp_kind,
  input  logic [LINE_W-1:0]           tag_rsp_line,
  input  logic [63:0]                 tag_rsp_data,
  input  logic                        tag_rsp_ack,

  // register file, two slots
  input  logic [1:0]                  vrf_in_valid,
  output logic [1:0]                  vrf_in_ready,
  input  logic [127:0]                vrf_in_index,
  input  logic [127:0]                vrf_in_data,
  input  logic [15:0]                 vrf_in_mask,
  input  logic [1:0]                  vrf_in_tag,
  output logic [1:0]                  vrf_out_valid,
  output logic [127:0]                vrf_out_data,
  output logic [15:0]                 vrf_out_be,
  output logic [1:0]                  vrf_out_tag,
  output logic [3:0]                  vrf_out_opn,
  output logic [21:0]                 vrf_out_elem,

  // L1, two ports
  output logic [1:0]                  l1_req_valid,
  input  logic [1:0]                  l1_req_ready,
  output logic [127:0]                l1_req_addr,
  output logic [1:0]                  l1_req_we,
  output logic [15:0]                 l1_req_be,
  output logic [127:0]                l1_req_wdata,
  output logic [7:0]                  l1_req_id,
  output logic [1:0]                  l1_req_gen,
  output logic [1:0]                  l1_req_pair,
  input  logic [1:0]                  l1_rsp_valid,
  input  logic [7:0]                  l1_rsp_id,
  input  logic [1:0]                  l1_rsp_gen,
  input  logic [127:0]                l1_rsp_rdata
);

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Reset generation, registered because it also leaves on every L1 request
  logic generation;

  always_ff @(posedge clk) begin
    generation <= seq_gen;
  end

  // Local copy of the reset
  // The logic inside resets from this flop, so the port's own budget only has
  // to reach one register. The flops behind the ready and valid outputs also
  // take the port itself, so that those outputs are low from the first clock
  // edge in reset.
  logic local_rst_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign port_rst_n = rst_n && local_rst_n;

  // Register the flush before it clears the valid bits of both banks
  logic flush;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= seq_flush;
    end
  end

  // Operation table
  logic [3:0][1:0]        op_kind;
  logic [3:0]             op_store;
  logic [3:0][1:0]        op_eew;
  logic [3:0]             op_capability;
  logic [3:0]             op_masked;
  logic [3:0][ELEM_W-1:0] op_vl;
  logic [3:0][3:0]        op_cause;
  logic [3:0]             op_load_cap;
  logic [3:0]             op_store_cap;
  logic [3:0][ELEM_W-1:0] op_us_first;
  logic [3:0][ELEM_W-1:0] op_us_end;
  logic [3:0][3:0]        op_us_cause;
  logic [3:0][63:0]       op_base;
  logic [3:0][63:0]       op_stride;
  logic [3:0][63:0]       op_jump;
  logic [3:0][53:0]       op_lo;
  logic [3:0][53:0]       op_limit;
  logic [3:0]             op_limit_low;

  // Issue
  logic                   advance;
  logic                   room;
  logic [1:0]             spare_busy;
  logic [1:0][3:0]        front_ops;
  logic [1:0][7:0]        e2_line;
  logic [1:0]             beat_valid;
  logic [1:0]             issue;
  logic [1:0]             issue_pop;
  logic [OPN_W-1:0]       issue_opn;
  logic [1:0][ELEM_W-1:0] issue_elem;
  logic [1:0]             issue_pass;
  logic [1:0][2:0]        issue_step;

  // E2 results
  logic [1:0]              e2_valid;
  logic [1:0][OPN_W-1:0]   e2_opn;
  logic [1:0][ELEM_W-1:0]  e2_elem;
  logic [1:0]              e2_store;
  logic [1:0]              e2_capability;
  logic [1:0]              e2_load_cap;
  logic [1:0]              e2_request;
  logic [1:0][63:0]        e2_address;
  logic [1:0][7:0]         e2_register_be;
  logic [1:0][7:0]         e2_memory_be;
  logic [1:0][2:0]         e2_rotate;
  logic [1:0][63:0]        e2_write_data;
  logic [1:0]              e2_store_tag;
  logic [1:0][7:0]         e2_clear_rows;
  logic [1:0]              e2_fault;
  logic [1:0][ELEM_W-1:0]  e2_fault_elem;
  logic [1:0][3:0]         e2_fault_cause;

  // Progress
  logic [1:0]              drop_valid;
  logic [1:0][OPN_W-1:0]   drop_opn;
  logic [1:0]              accept_valid;
  logic [1:0][OPN_W-1:0]   accept_opn;
  logic [1:0]              store_done;
  logic [1:0][OPN_W-1:0]   store_opn;
  logic [1:0]              beat_done;
  logic [1:0][OPN_W-1:0]   beat_opn;
  logic                    tag_idle;
  logic [3:0][3:0]         store_wait;
  logic [3:0]              lines_known;
  logic [3:0][LINE_SETS-1:0] lines;
  logic [3:0]              serial;

  // Tracking entries
  logic [1:0][ENTRY_W-1:0] next_id;
  logic [1:0]              next_free;
  logic [1:0]              next_own;
  logic                    next_upper;
  logic                    next_pair;
  logic [1:0][1:0]         next_match;
  logic [1:0]              take_valid;
  logic                    take_pair;
  logic [1:0]              take_load;
  logic [1:0]              take_set_tag;
  logic [1:0]              take_tag_read;
  logic [1:0][OPN_W-1:0]   take_opn;
  logic [1:0][5:0]         take_seq;
  logic [1:0][2:0]         take_rotate;
  logic [1:0][48:0]        take_granule;
  logic [1:0]              take_stale;
  logic [1:0]              set_tag_done;
  logic                    invalidate_valid;
  logic [LINE_W-1:0]       invalidate_line;
  logic                    replay_valid;
  logic [ENTRY_W-1:0]      replay_id;
  logic [1:0][5:0]         replay_seq;
  logic [48:0]             replay_granule;
  logic                    replay_take;
  logic                    replay_sent;

  // Return buffer
  logic [1:0]              alloc_valid;
  logic [1:0][7:0]         alloc_be;
  logic [1:0]              alloc_tag;
  logic [1:0][ELEM_W-1:0]  alloc_elem;
  logic [1:0][OPN_W-1:0]   alloc_opn;
  logic [1:0][5:0]         alloc_seq;
  logic [1:0]              alloc_space;
  logic [1:0]              write_valid;
  logic [1:0]              write_mark;
  logic [1:0][5:0]         write_seq;
  logic [1:0][63:0]        write_data;
  logic [1:0]              pair_mark;
  logic [1:0][1:0][5:0]    pair_seq;
  logic                    retag_valid;
  logic [1:0][5:0]         retag_seq;
  logic                    retag_tag;

  lane_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .port_rst_n         (port_rst_n),
    .lane_number        (lane_number),
    .seq_valid          (seq_valid),
    .seq_opn            (seq_opn),
    .seq_kind           (seq_kind),
    .seq_store          (seq_store),
    .seq_eew            (seq_eew),
    .seq_cap_elem       (seq_cap_elem),
    .seq_masked         (seq_masked),
    .seq_vl             (seq_vl),
    .seq_base           (seq_base),
    .seq_stride         (seq_stride),
    .seq_lo             (seq_lo),
    .seq_top            (seq_top),
    .seq_cause          (seq_cause),
    .seq_load_cap       (seq_load_cap),
    .seq_store_cap      (seq_store_cap),
    .seq_us_first       (seq_us_first),
    .seq_us_end         (seq_us_end),
    .seq_us_cause       (seq_us_cause),
    .seq_req_done       (seq_req_done),
    .seq_op_done        (seq_op_done),
    .seq_overlap        (seq_overlap),
    .seq_apart_valid    (seq_apart_valid),
    .seq_apart_opn      (seq_apart_opn),
    .seq_apart          (seq_apart),
    .seq_lines_known    (seq_lines_known),
    .seq_lines          (seq_lines),
    .seq_lane_req       (seq_lane_req),
    .seq_lane_req_opn   (seq_lane_req_opn),
    .seq_lane_done      (seq_lane_done),
    .seq_lane_done_opn  (seq_lane_done_opn),
    .seq_lane_lines     (seq_lane_lines),
    .seq_lane_lines_opn (seq_lane_lines_opn),
    .seq_lane_lines_set (seq_lane_lines_set),
    .flt_valid          (flt_valid),
    .flt_opn            (flt_opn),
    .flt_elem           (flt_elem),
    .flt_cause          (flt_cause),
    .op_kind            (op_kind),
    .op_store           (op_store),
    .op_eew             (op_eew),
    .op_capability      (op_capability),
    .op_masked          (op_masked),
    .op_vl              (op_vl),
    .op_cause           (op_cause),
    .op_load_cap        (op_load_cap),
    .op_store_cap       (op_store_cap),
    .op_us_first        (op_us_first),
    .op_us_end          (op_us_end),
    .op_us_cause        (op_us_cause),
    .op_base            (op_base),
    .op_stride          (op_stride),
    .op_jump            (op_jump),
    .op_lo              (op_lo),
    .op_limit           (op_limit),
    .op_limit_low       (op_limit_low),
    .room               (room),
    .beat_valid         (beat_valid),
    .issue              (issue),
    .issue_pop          (issue_pop),
    .issue_opn          (issue_opn),
    .issue_elem         (issue_elem),
    .issue_pass         (issue_pass),
    .issue_step         (issue_step),
    .front_ops          (front_ops),
    .e2_valid           (e2_valid),
    .e2_opn             (e2_opn),
    .e2_line            (e2_line),
    .store_wait         (store_wait),
    .lines_known        (lines_known),
    .lines              (lines),
    .serial             (serial),
    .fault_valid        (e2_fault & {2{advance}}),
    .fault_opn          (e2_opn),
    .fault_elem         (e2_fault_elem),
    .fault_cause        (e2_fault_cause),
    .drop_valid         (drop_valid),
    .drop_opn           (drop_opn),
    .accept_valid       (accept_valid),
    .accept_opn         (accept_opn),
    .store_done         (store_done),
    .store_opn          (store_opn),
    .beat_done          (beat_done),
    .beat_opn           (beat_opn),
    .tag_idle           (tag_idle)
  );

  // Units issue while both slots' spare E1 entries are empty
  assign room = spare_busy == 2'b00;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      e2_line[slot] = e2_address[slot][13:6];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    lane_slot #(.SLOT(slot)) u_slot (
      .clk            (clk),
      .rst_n          (local_rst_n),
      .port_rst_n     (port_rst_n),
      .lane_number    (lane_number),
      .vrf_in_valid   (vrf_in_valid[slot]),
      .vrf_in_ready   (vrf_in_ready[slot]),
      .vrf_in_index   (vrf_in_index[slot*64 +: 64]),
      .vrf_in_data    (vrf_in_data[slot*64 +: 64]),
      .vrf_in_mask    (vrf_in_mask[slot*8 +: 8]),
      .vrf_in_tag     (vrf_in_tag[slot]),
      .beat_valid     (beat_valid[slot]),
      .issue          (issue[slot]),
      .issue_pop      (issue_pop[slot]),
      .issue_opn      (issue_opn),
      .issue_elem     (issue_elem[slot]),
      .issue_pass     (issue_pass[slot]),
      .issue_step     (issue_step[slot]),
      .op_kind        (op_kind),
      .op_store       (op_store),
      .op_eew         (op_eew),
      .op_capability  (op_capability),
      .op_masked      (op_masked),
      .op_vl          (op_vl),
      .op_cause       (op_cause),
      .op_load_cap    (op_load_cap),
      .op_store_cap   (op_store_cap),
      .op_us_first    (op_us_first),
      .op_us_end      (op_us_end),
      .op_us_cause    (op_us_cause),
      .op_base        (op_base),
      .op_stride      (op_stride),
      .op_jump        (op_jump),
      .op_lo          (op_lo),
      .op_limit       (op_limit),
      .op_limit_low   (op_limit_low),
      .advance        (advance),
      .room           (room),
      .spare_busy     (spare_busy[slot]),
      .front_ops      (front_ops[slot]),
      .e2_valid       (e2_valid[slot]),
      .e2_opn         (e2_opn[slot]),
      .e2_elem        (e2_elem[slot]),
      .e2_store       (e2_store[slot]),
      .e2_capability  (e2_capability[slot]),
      .e2_load_cap    (e2_load_cap[slot]),
      .e2_request     (e2_request[slot]),
      .e2_address     (e2_address[slot]),
      .e2_register_be (e2_register_be[slot]),
      .e2_memory_be   (e2_memory_be[slot]),
      .e2_rotate      (e2_rotate[slot]),
      .e2_write_data  (e2_write_data[slot]),
      .e2_store_tag   (e2_store_tag[slot]),
      .e2_clear_rows  (e2_clear_rows[slot]),
      .e2_fault       (e2_fault[slot]),
      .e2_fault_elem  (e2_fault_elem[slot]),
      .e2_fault_cause (e2_fault_cause[slot])
    );
  end

  lane_access u_access (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .port_rst_n      (port_rst_n),
    .generation      (generation),
    .e2_valid        (e2_valid),
    .e2_opn          (e2_opn),
    .e2_elem         (e2_elem),
    .e2_store        (e2_store),
    .e2_capability   (e2_capability),
    .e2_load_cap     (e2_load_cap),
    .e2_request      (e2_request),
    .e2_address      (e2_address),
    .e2_register_be  (e2_register_be),
    .e2_memory_be    (e2_memory_be),
    .e2_rotate       (e2_rotate),
    .e2_write_data   (e2_write_data),
    .e2_store_tag    (e2_store_tag[0]),
    .e2_clear_rows   (e2_clear_rows),
    .advance         (advance),
    .store_wait      (store_wait),
    .lines_known     (lines_known),
    .lines           (lines),
    .serial          (serial),
    .seq_token       (seq_token),
    .seq_token_opn   (seq_token_opn),
    .seq_token_grant (seq_token_grant),
    .seq_lane_token  (seq_lane_token),
    .seq_lane_token_opn(seq_lane_token_opn),
    .seq_lane_quiet  (seq_lane_quiet),
    .drop_valid      (drop_valid),
    .drop_opn        (drop_opn),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_addr     (l1_req_addr),
    .l1_req_we       (l1_req_we),
    .l1_req_be       (l1_req_be),
    .l1_req_wdata    (l1_req_wdata),
    .l1_req_id       (l1_req_id),
    .l1_req_gen      (l1_req_gen),
    .l1_req_pair     (l1_req_pair),
    .accept_valid    (accept_valid),
    .accept_opn      (accept_opn),
    .next_id         (next_id),
    .next_free       (next_free),
    .next_own        (next_own),
    .next_upper      (next_upper),
    .next_pair       (next_pair),
    .next_match      (next_match),
    .take_valid      (take_valid),
    .take_pair       (take_pair),
    .take_load       (take_load),
    .take_set_tag    (take_set_tag),
    .take_tag_read   (take_tag_read),
    .take_opn        (take_opn),
    .take_seq        (take_seq),
    .take_rotate     (take_rotate),
    .take_granule    (take_granule),
    .take_stale      (take_stale),
    .set_tag_done    (set_tag_done),
    .invalidate_valid(invalidate_valid),
    .invalidate_line (invalidate_line),
    .replay_valid    (replay_valid),
    .replay_id       (replay_id),
    .replay_seq      (replay_seq),
    .replay_granule  (replay_granule),
    .replay_take     (replay_take),
    .replay_sent     (replay_sent),
    .alloc_seq       (alloc_seq),
    .alloc_space     (alloc_space),
    .alloc_valid     (alloc_valid),
    .alloc_be        (alloc_be),
    .alloc_tag       (alloc_tag),
    .alloc_elem      (alloc_elem),
    .alloc_opn       (alloc_opn),
    .retag_valid     (retag_valid),
    .retag_seq       (retag_seq),
    .retag_tag       (retag_tag),
    .tag_req_valid   (tag_req_valid),
    .tag_req_ready   (tag_req_ready),
    .tag_req_kind    (tag_req_kind),
    .tag_req_line    (tag_req_line),
    .tag_req_mask    (tag_req_mask),
    .tag_req_value   (tag_req_value),
    .tag_rsp_valid   (tag_rsp_valid),
    .tag_rsp_ready   (tag_rsp_ready),
    .tag_rsp_kind    (tag_rsp_kind),
    .tag_rsp_line    (tag_rsp_line),
    .tag_rsp_data    (tag_rsp_data),
    .tag_rsp_ack     (tag_rsp_ack),
    .flush           (flush),
    .tag_idle        (tag_idle)
  );

  lane_tracker u_tracker (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .generation       (generation),
    .next_id          (next_id),
    .next_free        (next_free),
    .next_own         (next_own),
    .next_upper       (next_upper),
    .next_pair        (next_pair),
    .next_match       (next_match),
    .take_valid       (take_valid),
    .take_pair        (take_pair),
    .take_load        (take_load),
    .take_set_tag     (take_set_tag),
    .take_tag_read    (take_tag_read),
    .take_opn         (take_opn),
    .take_seq         (take_seq),
    .take_rotate      (take_rotate),
    .take_granule     (take_granule),
    .take_stale       (take_stale),
    .header_valid     (l1_rsp_valid),
    .header_id        (l1_rsp_id),
    .header_gen       (l1_rsp_gen),
    .rsp_rdata        (l1_rsp_rdata),
    .write_valid      (write_valid),
    .write_mark       (write_mark),
    .write_seq        (write_seq),
    .write_data       (write_data),
    .pair_mark        (pair_mark),
    .pair_seq         (pair_seq),
    .store_done       (store_done),
    .store_opn        (store_opn),
    .set_tag_done     (set_tag_done),
    .invalidate_valid (invalidate_valid),
    .invalidate_line  (invalidate_line),
    .replay_valid     (replay_valid),
    .replay_id        (replay_id),
    .replay_seq       (replay_seq),
    .replay_granule   (replay_granule),
    .replay_take      (replay_take),
    .replay_sent      (replay_sent)
  );

  return_buffer u_return (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .port_rst_n    (port_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_be      (alloc_be),
    .alloc_tag     (alloc_tag),
    .alloc_elem    (alloc_elem),
    .alloc_opn     (alloc_opn),
    .alloc_seq     (alloc_seq),
    .alloc_space   (alloc_space),
    .write_valid   (write_valid),
    .write_mark    (write_mark),
    .write_seq     (write_seq),
    .write_data    (write_data),
    .pair_mark     (pair_mark),
    .pair_seq      (pair_seq),
    .retag_valid   (retag_valid),
    .retag_seq     (retag_seq),
    .retag_tag     (retag_tag),
    .vrf_out_valid (vrf_out_valid),
    .vrf_out_data  (vrf_out_data),
    .vrf_out_be    (vrf_out_be),
    .vrf_out_tag   (vrf_out_tag),
    .vrf_out_opn   (vrf_out_opn),
    .vrf_out_elem  (vrf_out_elem),
    .beat_valid    (beat_done),
    .beat_opn      (beat_opn)
  );

endmodule
