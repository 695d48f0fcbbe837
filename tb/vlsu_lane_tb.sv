// Lane partition testbench

`timescale 1ns/1ps

module vlsu_lane_tb;
  import vlsu_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.25;

  // Partition ports
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic seq_valid = 1'b0;
  logic [1:0] seq_opn = '0;
  logic [1:0] seq_kind = '0;
  logic seq_store = 1'b0;
  logic [1:0] seq_eew = '0;
  logic seq_cap_elem = 1'b0;
  logic seq_masked = 1'b0;
  logic [10:0] seq_vl = '0;
  logic [63:0] seq_base = '0;
  logic [63:0] seq_stride = '0;
  logic [63:0] seq_lo = '0;
  logic [64:0] seq_top = '0;
  logic [3:0] seq_cause = '0;
  logic seq_load_cap = 1'b0;
  logic seq_store_cap = 1'b0;
  logic [10:0] seq_us_first = '0;
  logic [10:0] seq_us_end = '0;
  logic [3:0] seq_us_cause = '0;
  logic seq_gen = 1'b0;
  logic seq_flush = 1'b0;
  logic [3:0] seq_req_done = '0;
  logic [3:0] seq_op_done = '0;
  logic [3:0] seq_overlap = '0;
  logic seq_apart_valid = 1'b0;
  logic [1:0] seq_apart_opn = '0;
  logic [3:0] seq_apart = '0;
  logic [3:0] seq_lines_known = '0;
  logic [3:0][LINE_SETS-1:0] seq_lines = '0;
  logic seq_lane_req;
  logic [1:0] seq_lane_req_opn;
  logic seq_lane_done;
  logic [1:0] seq_lane_done_opn;
  logic seq_lane_lines;
  logic [1:0] seq_lane_lines_opn;
  logic [LINE_SETS-1:0] seq_lane_lines_set;
  logic seq_token = 1'b0;
  logic [1:0] seq_token_opn = '0;
  logic seq_token_grant = 1'b0;
  logic seq_lane_token;
  logic [1:0] seq_lane_token_opn;
  logic seq_lane_quiet;
  logic flt_valid;
  logic [1:0] flt_opn;
  logic [10:0] flt_elem;
  logic [3:0] flt_cause;
  logic tag_req_valid;
  logic tag_req_ready = 1'b0;
  logic [1:0] tag_req_kind;
  logic [42:0] tag_req_line;
  logic [63:0] tag_req_mask;
  logic [63:0] tag_req_value;
  logic tag_rsp_valid = 1'b0;
  logic tag_rsp_ready;
  logic [1:0] tag_rsp_kind = '0;
  logic [42:0] tag_rsp_line = '0;
  logic [63:0] tag_rsp_data = '0;
  logic tag_rsp_ack = 1'b0;
  logic [1:0] vrf_in_valid = '0;
  logic [1:0] vrf_in_ready;
  logic [127:0] vrf_in_index = '0;
  logic [127:0] vrf_in_data = '0;
  logic [15:0] vrf_in_mask = '0;
  logic [1:0] vrf_in_tag = '0;
  logic [1:0] vrf_out_valid;
  logic [127:0] vrf_out_data;
  logic [15:0] vrf_out_be;
  logic [1:0] vrf_out_tag;
  logic [3:0] vrf_out_opn;
  logic [21:0] vrf_out_elem;
  logic [1:0] l1_req_valid;
  logic [1:0] l1_req_ready;
  logic [127:0] l1_req_addr;
  logic [1:0] l1_req_we;
  logic [15:0] l1_req_be;
  logic [127:0] l1_req_wdata;
  logic [7:0] l1_req_id;
  logic [1:0] l1_req_gen;
  logic [1:0] l1_req_pair;
  logic [1:0] l1_rsp_valid = '0;
  logic [7:0] l1_rsp_id = '0;
  logic [1:0] l1_rsp_gen = '0;
  logic [127:0] l1_rsp_rdata = '0;

  // The specification has no lane number, and this bench is lane 0
  vlsu_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_number(3'd0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seq_valid(seq_valid),
    .seq_opn(seq_opn),
    .seq_kind(seq_kind),
    .seq_store(seq_store),
    .seq_eew(seq_eew),
    .seq_cap_elem(seq_cap_elem),
    .seq_masked(seq_masked),
    .seq_vl(seq_vl),
    .seq_base(seq_base),
    .seq_stride(seq_stride),
    .seq_lo(seq_lo),
    .seq_top(seq_top),
    .seq_cause(seq_cause),
    .seq_load_cap(seq_load_cap),
    .seq_store_cap(seq_store_cap),
    .seq_us_first(seq_us_first),
    .seq_us_end(seq_us_end),
    .seq_us_cause(seq_us_cause),
    .seq_gen(seq_gen),
    .seq_flush(seq_flush),
    .seq_req_done(seq_req_done),
    .seq_op_done(seq_op_done),
    .seq_overlap(seq_overlap),
    .seq_apart_valid(seq_apart_valid),
    .seq_apart_opn(seq_apart_opn),
    .seq_apart(seq_apart),
    .seq_lines_known(seq_lines_known),
    .seq_lines(seq_lines),
    .seq_lane_req(seq_lane_req),
    .seq_lane_req_opn(seq_lane_req_opn),
    .seq_lane_done(seq_lane_done),
    .seq_lane_done_opn(seq_lane_done_opn),
    .seq_lane_lines(seq_lane_lines),
    .seq_lane_lines_opn(seq_lane_lines_opn),
    .seq_lane_lines_set(seq_lane_lines_set),
    .seq_token(seq_token),
    .seq_token_opn(seq_token_opn),
    .seq_token_grant(seq_token_grant),
    .seq_lane_token(seq_lane_token),
    .seq_lane_token_opn(seq_lane_token_opn),
    .seq_lane_quiet(seq_lane_quiet),
    .flt_valid(flt_valid),
    .flt_opn(flt_opn),
    .flt_elem(flt_elem),
    .flt_cause(flt_cause),
    .tag_req_valid(tag_req_valid),
    .tag_req_ready(tag_req_ready),
    .tag_req_kind(tag_req_kind),
    .tag_req_line(tag_req_line),
    .tag_req_mask(tag_req_mask),
    .tag_req_value(tag_req_value),
    .tag_rsp_valid(tag_rsp_valid),
    .tag_rsp_ready(tag_rsp_ready),
    .tag_rsp_kind(tag_rsp_kind),
    .tag_rsp_line(tag_rsp_line),
    .tag_rsp_data(tag_rsp_data),
    .tag_rsp_ack(tag_rsp_ack),
    .vrf_in_valid(vrf_in_valid),
    .vrf_in_ready(vrf_in_ready),
    .vrf_in_index(vrf_in_index),
    .vrf_in_data(vrf_in_data),
    .vrf_in_mask(vrf_in_mask),
    .vrf_in_tag(vrf_in_tag),
    .vrf_out_valid(vrf_out_valid),
    .vrf_out_data(vrf_out_data),
    .vrf_out_be(vrf_out_be),
    .vrf_out_tag(vrf_out_tag),
    .vrf_out_opn(vrf_out_opn),
    .vrf_out_elem(vrf_out_elem),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_req_we(l1_req_we),
    .l1_req_be(l1_req_be),
    .l1_req_wdata(l1_req_wdata),
    .l1_req_id(l1_req_id),
    .l1_req_gen(l1_req_gen),
    .l1_req_pair(l1_req_pair),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_id(l1_rsp_id),
    .l1_rsp_gen(l1_rsp_gen),
    .l1_rsp_rdata(l1_rsp_rdata)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run settings, changed by each run's program

  string test_name = "workload";
  int cycle_limit = 40000;
  // L1 hit latency runs to the data cycle, a cycle after the header, so it is
  // at least 2
  int l1_latency_min = 4;
  int l1_latency_max = 4;
  int l1_ready_percent = 100;
  bit l1_hold = 1'b0;
  bit [63:0] long_addr = '1;
  int long_latency = 0;
  int fill_latency_min = 6;
  int fill_latency_max = 6;
  int ack_latency_min = 4;
  int ack_latency_max = 4;

  // The spine's tag-change token: cycles from the round's third cycle to the
  // grant of this lane's request, and rounds that another lane holds, each
  // started with the given chance per cycle and held for up to the given
  // cycles once this lane reports quiet
  int token_grant_delay = 0;
  int token_other_percent = 0;
  int token_other_cycles = 20;

  // the round in progress
  bit token_round = 1'b0;
  bit token_other = 1'b0;
  bit [1:0] token_opn_now = '0;
  int token_start = 0;
  int token_grant_at = 0;
  int token_granted = -1;
  int token_other_quiet = -1;
  int token_other_end = 0;
  int count_token_rounds = 0;
  int count_token_other = 0;

  // cycles from the lane's line set to the merged set, and the share of
  // merged sets to which the other lanes add a line, standing in for the spine
  int lines_delay_min = 2;
  int lines_delay_max = 2;
  int lines_extra_percent = 0;
  int tag_ready_percent = 100;
  int link_recent_percent = 0;
  int vrf_gap_percent = 0;
  bit hold_broadcast = 1'b0;

  // Operations

  class operation;
    int serial;
    int label;
    int opn;
    bit [1:0] kind;
    bit store;
    int w;
    bit cap;
    bit masked;
    int vl;
    bit [63:0] base;
    bit [63:0] stride;
    bit [63:0] lo;
    bit [64:0] top;
    bit cap_tag;
    bit sealed;
    bit perm_load;
    bit perm_store;
    bit perm_load_cap;
    bit perm_store_cap;
    bit [63:0] index[];
    bit [7:0] bytes[];
    bit [63:0] cap_lo[];
    bit [63:0] cap_hi[];
    bit cap_tags[];
    bit active[];
    int gap;
    bit [3:0] cause;
    int us_first;
    int us_end;
    bit [3:0] us_cause;
    int l1_left;
    int beats_left;
    int writes_out;
    int lowest_fail;
    bit [3:0] lowest_cause;
    bit lowest_seen;
    bit req_seen;
    bit done_seen;
    int req_visible;
    int done_visible;
    bit lines_seen;
    int lines_at;
    int lines_visible;
    bit [LINE_SETS-1:0] lines_set;
    bit [LINE_SETS-1:0] lines_used;
    bit [LINE_SETS-1:0] lines_planned;
    int broadcast_cycle;
    bit [63:0] miss_lines[$];
    bit [64:0] tag_keys[$];
    bit [63:0] first_granule;
    bit [63:0] last_granule;
    bit shares[int];
    int first_request;
    bit changes[bit [63:0]];
    int apart_at[int];

    // Other lanes, as the spine merges their reports: the cycles from which
    // they have reported requests accepted and completion, or how many cycles
    // after this lane they report, their lines and blocks, and the granules
    // whose tags they change
    int other_req_at;
    int other_done_at;
    int other_lag;
    bit [LINE_SETS-1:0] other_lines;
    bit other_changes[bit [63:0]];
  endclass

  typedef struct {
    int serial;
    int elem;
    bit [63:0] index;
    bit [63:0] data;
    bit [7:0] mask;
    bit tag;
  } in_beat_t;

  typedef struct {
    int serial;
    int elem;
    bit [63:0] data;
    bit [7:0] be;
    bit tag;
    bit check_tag;
    bit alt;
    bit [63:0] alt_data;
    bit alt_tag;
    bit alt_untagged;
  } out_beat_t;

  typedef struct {
    int serial;
    int elem;
    int port;
    bit [63:0] addr;
    bit we;
    bit [7:0] be;
    bit [63:0] wdata;
    bit pair;
    bit cap_tag;
  } l1_expect_t;

  typedef struct {
    int due;
    bit [3:0] id;
    bit gen;
    bit [63:0] rdata;
    bit we;
    bit pair;
    bit [63:0] addr;
    int serial;
  } l1_pending_t;

  typedef struct {
    int due;
    bit [1:0] kind;
    bit [63:0] line;
    bit [63:0] data;
    bit ack;
    bit filled;
  } tag_msg_t;

  typedef struct {
    bit [63:0] line;
    bit [63:0] mask;
    bit [63:0] value;
  } tag_write_t;

  typedef struct {
    bit [63:0] line;
    int cycle;
  } delivery_t;

  typedef struct {
    int due;
    bit [1:0] opn;
    bit [3:0] apart;
  } apart_msg_t;

  // Bench state
  int cycle = 0;
  int errors = 0;
  int next_serial = 0;
  int next_label = 0;
  int next_opn = 0;
  int last_broadcast = -100;
  int reset_edges = 0;
  int high_count = 0;
  bit was_running = 1'b0;
  int reset_request = 0;
  int last_progress = 0;
  bit flush_request = 1'b0;

  operation script[$];
  operation inflight[$];
  operation ops_by_opn[4];
  operation op_by_serial[int];

  in_beat_t in_queue0[$];
  in_beat_t in_queue1[$];
  bit in_shown[2];
  out_beat_t out_queue0[$];
  out_beat_t out_queue1[$];
  l1_expect_t l1_expect[$];
  l1_pending_t l1_pending0[$];
  l1_pending_t l1_pending1[$];
  bit header_shown[2];
  l1_pending_t header_entry[2];
  bit response_shown[2];
  l1_pending_t response_entry[2];
  int busy[2][16];
  int freed_cycle[2][16];
  bit [1:0] l1_allow = 2'b11;
  tag_msg_t tag_queue[$];
  bit tag_shown = 1'b0;
  tag_write_t tag_writes[$];
  bit [63:0] invalidations[$];
  int last_acknowledge_due = 0;

  // Spine messages of strided data stores apart from earlier ones
  apart_msg_t apart_queue[$];
  int count_apart = 0;

  // Another lane's tag set, which takes effect once this lane acknowledges
  // the invalidation of its line
  bit other_set_pending = 1'b0;
  bit [63:0] other_set_line = '0;
  bit [63:0] other_set_granule = '0;
  localparam int UNTIL_RELEASED = 32'h7FFF_FFFF;

  // Tag link as the spine sees it
  bit [1:0] ready_seen = '0;
  bit reset_next = 1'b0;
  delivery_t delivered_invalidations[$];
  int quiet_cycles = 0;
  localparam int INV_ACK_LIMIT = 300;
  localparam int REPLAY_MARGIN = 8;
  localparam int STALL_LIMIT = 400;

  // Memories as the L1 and tag controller hold them, and in program order
  bit [63:0] l1_mem[bit [63:0]];
  bit [63:0] expected_mem[bit [63:0]];
  bit controller_tags[bit [63:0]];
  bit acknowledged_tags[bit [63:0]];
  bit expected_tags[bit [63:0]];

  // Tag messages that elements in flight allow
  int miss_ok[bit [63:0]];
  int tag_write_ok[bit [64:0]];
  int replay_ok[bit [63:0]];
  int replay_owed[bit [63:0]];
  int replay_seen[bit [63:0]];
  int pair_writes_open[bit [63:0]];
  int pair_writes_done[bit [63:0]];
  bit [3:0] fail_cause[longint];

  // Change by another writer, applied at an invalidation acknowledgement
  bit [63:0] armed_line = '1;
  bit armed = 1'b0;
  bit armed_sets = 1'b0;
  localparam logic [63:0] CHANGE = 64'h5A5A_0F0F_C3C3_9696;

  // Timing records
  int taken_cycle[longint];
  int record_cycle[longint];
  int request_cycle[longint];
  int beat_cycle[longint];
  int stamp[longint];
  int stamp_phase = -1;
  int phase_start = 0;
  int misses_seen[bit [63:0]];
  int last_fill[bit [63:0]];
  int acknowledged_at = -1;
  int writes_seen[bit [63:0]];
  int first_write_cycle[bit [63:0]];
  int count_miss = 0;
  bit [63:0] last_miss_line = '0;
  int count_write = 0;
  int count_fill = 0;
  int count_beats = 0;
  int count_faults = 0;
  int count_l1 = 0;
  int count_replay = 0;
  int count_stale = 0;
  int count_stall = 0;
  int count_starve = 0;
  int count_broadcast = 0;
  int count_low_ready = 0;
  int count_reuse = 0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic longint key_of(int serial, int elem, int slot);
    return longint'(serial) * 8192 + longint'(elem) * 2 + longint'(slot);
  endfunction

  // Memory model

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 32);
    return x;
  endfunction

  function automatic bit [63:0] init_word(bit [63:0] word);
    return mix64(word ^ 64'h0123_4567_89AB_CDEF);
  endfunction

  // Address bit 40 marks a region whose granules start untagged
  function automatic bit init_tag(bit [63:0] granule);
    bit [63:0] hash;
    if (granule[36])
      return 1'b0;
    hash = mix64(granule ^ 64'hFEDC_BA98_7654_3210);
    return hash[5];
  endfunction

  function automatic bit [63:0] expected_word(bit [63:0] word);
    if (expected_mem.exists(word))
      return expected_mem[word];
    return init_word(word);
  endfunction

  function automatic bit [63:0] l1_word(bit [63:0] word);
    if (l1_mem.exists(word))
      return l1_mem[word];
    return init_word(word);
  endfunction

  function automatic bit [7:0] expected_byte(bit [63:0] address);
    bit [63:0] word;
    word = expected_word(address >> 3);
    return word[8 * address[2:0] +: 8];
  endfunction

  function automatic void expected_write_byte(bit [63:0] address, bit [7:0] value);
    bit [63:0] word;
    word = expected_word(address >> 3);
    word[8 * address[2:0] +: 8] = value;
    expected_mem[address >> 3] = word;
  endfunction

  function automatic bit expected_tag(bit [63:0] granule);
    if (expected_tags.exists(granule))
      return expected_tags[granule];
    return init_tag(granule);
  endfunction

  function automatic bit controller_tag(bit [63:0] granule);
    if (controller_tags.exists(granule))
      return controller_tags[granule];
    return init_tag(granule);
  endfunction

  function automatic bit acknowledged_tag(bit [63:0] granule);
    if (acknowledged_tags.exists(granule))
      return acknowledged_tags[granule];
    return init_tag(granule);
  endfunction

  function automatic bit [63:0] byte_mask(bit [7:0] be);
    bit [63:0] mask;
    for (int b = 0; b < 8; b++)
      mask[8 * b +: 8] = {8{be[b]}};
    return mask;
  endfunction

  // Operation construction

  function automatic bit [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic operation make_op(bit [1:0] kind, bit store, int w, bit cap, int vl,
                                       bit [63:0] base, bit [63:0] stride);
    operation op;
    int size;
    int row_bytes;
    op = new;
    op.kind = kind;
    op.store = store;
    op.w = cap ? 16 : w;
    op.cap = cap;
    op.masked = 1'b0;
    op.vl = vl;
    op.base = base;
    op.stride = stride;
    op.lo = '0;
    op.top = 65'h1_0000_0000_0000_0000;
    op.cap_tag = 1'b1;
    op.sealed = 1'b0;
    op.perm_load = 1'b1;
    op.perm_store = 1'b1;
    op.perm_load_cap = 1'b1;
    op.perm_store_cap = 1'b1;
    op.gap = 0;
    op.req_visible = -1;
    op.done_visible = -1;
    op.lines_visible = -1;
    op.first_request = -1;
    op.other_req_at = 0;
    op.other_done_at = 0;
    op.other_lag = 0;
    op.other_lines = '0;
    size = op.w;
    row_bytes = ((vl * size + 127) / 128) * 128;
    op.index = new[vl];
    op.active = new[vl];
    op.cap_lo = new[vl];
    op.cap_hi = new[vl];
    op.cap_tags = new[vl];
    op.bytes = new[row_bytes];
    for (int i = 0; i < vl; i++) begin
      op.index[i] = 64'(i) * 64'(size);
      op.active[i] = 1'b1;
      op.cap_lo[i] = random64();
      op.cap_hi[i] = random64();
      op.cap_tags[i] = $urandom_range(1, 0);
    end
    for (int b = 0; b < row_bytes; b++)
      op.bytes[b] = 8'($urandom());
    return op;
  endfunction

  function automatic bit [63:0] elem_addr(operation op, int i);
    case (op.kind)
      KIND_UNIT: return op.base + 64'(i) * 64'(op.w);
      KIND_STRIDED: return op.base + 64'(i) * op.stride;
      default: return op.base + op.index[i];
    endcase
  endfunction

  function automatic bit range_fails(bit [63:0] address, int w);
    bit [64:0] last;
    last = {1'b0, address} + 65'(w - 1);
    return (address[63:53] != 0) || (last[64:53] != 0);
  endfunction

  function automatic bit bounds_fail(operation op, bit [63:0] address, int w);
    bit [64:0] start;
    bit [64:0] stop;
    start = {1'b0, address};
    stop = start + 65'(w);
    return (start < {1'b0, op.lo}) || (stop > op.top);
  endfunction

  // Operation-wide cause and the unit-stride window, as the sequencer sends them
  function automatic void sequencer_setup(operation op);
    int first;
    int stop;
    bit [3:0] outside;
    bit [63:0] address;
    if (!op.cap_tag)
      op.cause = CAUSE_TAG;
    else if (op.sealed)
      op.cause = CAUSE_SEAL;
    else if (!op.store && !op.perm_load)
      op.cause = CAUSE_PERM_LOAD;
    else if (op.store && !op.perm_store)
      op.cause = CAUSE_PERM_STORE;
    else
      op.cause = CAUSE_NONE;
    op.us_first = 0;
    op.us_end = 0;
    op.us_cause = CAUSE_NONE;
    if (op.kind != KIND_UNIT)
      return;
    if (op.base % 64'(op.w) != 0) begin
      op.us_cause = (op.vl > 0) ? CAUSE_ALIGN : CAUSE_NONE;
      return;
    end
    first = -1;
    stop = 0;
    outside = CAUSE_NONE;
    for (int i = 0; i < op.vl; i++) begin
      address = elem_addr(op, i);
      if (range_fails(address, op.w)) begin
        if (outside == CAUSE_NONE)
          outside = CAUSE_RANGE;
      end else if (bounds_fail(op, address, op.w)) begin
        if (outside == CAUSE_NONE)
          outside = CAUSE_BOUNDS;
      end else begin
        if (first < 0)
          first = i;
        stop = i + 1;
      end
    end
    op.us_first = (first < 0) ? 0 : first;
    op.us_end = (first < 0) ? 0 : stop;
    op.us_cause = outside;
  endfunction

  function automatic bit [3:0] elem_cause(operation op, int i);
    bit [63:0] address;
    address = elem_addr(op, i);
    if (op.cause != CAUSE_NONE)
      return op.cause;
    if (op.cap && op.store && op.cap_tags[i] && !op.perm_store_cap)
      return CAUSE_PERM_STORE_CAP;
    if (address % 64'(op.w) != 0)
      return CAUSE_ALIGN;
    if (op.kind == KIND_UNIT)
      return (i >= op.us_first && i < op.us_end) ? CAUSE_NONE : op.us_cause;
    if (range_fails(address, op.w))
      return CAUSE_RANGE;
    if (bounds_fail(op, address, op.w))
      return CAUSE_BOUNDS;
    return CAUSE_NONE;
  endfunction

  // Expectations of one operation in lane 0

  function automatic bit needs_input(operation op);
    return op.store || op.kind == KIND_INDEXED || op.masked;
  endfunction

  function automatic void push_in(int slot, in_beat_t beat);
    if (slot == 0)
      in_queue0.push_back(beat);
    else
      in_queue1.push_back(beat);
  endfunction

  function automatic void push_out(operation op, int slot, out_beat_t beat);
    op.beats_left++;
    if (slot == 0)
      out_queue0.push_back(beat);
    else
      out_queue1.push_back(beat);
  endfunction

  function automatic void push_l1(operation op, l1_expect_t request);
    op.l1_left++;
    l1_expect.push_back(request);
  endfunction

  function automatic void note_fault(operation op, int i, bit [3:0] cause);
    fail_cause[key_of(op.serial, i, 0)] = cause;
    if (op.lowest_fail < 0 || i < op.lowest_fail) begin
      op.lowest_fail = i;
      op.lowest_cause = cause;
    end
  endfunction

  function automatic void allow_miss(operation op, bit [63:0] address);
    bit [63:0] line;
    line = address >> 10;
    op.miss_lines.push_back(line);
    if (miss_ok.exists(line))
      miss_ok[line]++;
    else
      miss_ok[line] = 1;
  endfunction

  function automatic void allow_tag_write(operation op, bit [63:0] address, bit value);
    bit [64:0] key;
    key = {value, address >> 4};
    op.changes[address >> 4] = 1'b1;
    op.tag_keys.push_back(key);
    if (tag_write_ok.exists(key))
      tag_write_ok[key]++;
    else
      tag_write_ok[key] = 1;
  endfunction

  function automatic void plan_cap(operation op);
    in_beat_t beat;
    out_beat_t out;
    l1_expect_t request;
    bit [63:0] address;
    bit [3:0] cause;
    bit tag;
    for (int i = 0; i < op.vl; i += 8) begin
      address = elem_addr(op, i);
      op.lines_planned |= line_bits(address);
      cause = op.active[i] ? elem_cause(op, i) : CAUSE_NONE;

      // Issue the input beats to both slots
      if (needs_input(op)) begin
        for (int s = 0; s < 2; s++) begin
          beat.serial = op.serial;
          beat.elem = i;
          beat.index = op.index[i];
          beat.data = (s == 0) ? op.cap_lo[i] : op.cap_hi[i];
          beat.mask = {7'($urandom()), op.active[i]};
          beat.tag = (s == 0) ? op.cap_tags[i] : 1'b0;
          push_in(s, beat);
        end
      end

      if (cause != CAUSE_NONE)
        note_fault(op, i, cause);
      if (!op.active[i] || cause != CAUSE_NONE)
        continue;

      // Expect the pair, and for loads the two beats
      for (int s = 0; s < 2; s++) begin
        request.serial = op.serial;
        request.elem = i;
        request.port = s;
        request.addr = address + 64'(8 * s);
        request.we = op.store;
        request.be = 8'hFF;
        request.wdata = (s == 0) ? op.cap_lo[i] : op.cap_hi[i];
        request.pair = 1'b1;
        request.cap_tag = op.cap_tags[i];
        push_l1(op, request);
      end
      allow_miss(op, address);
      if (op.store) begin
        expected_mem[address >> 3] = op.cap_lo[i];
        expected_mem[(address >> 3) + 1] = op.cap_hi[i];
        expected_tags[address >> 4] = op.cap_tags[i];
        allow_tag_write(op, address, op.cap_tags[i]);
      end else begin
        tag = expected_tag(address >> 4) & op.perm_load_cap;
        for (int s = 0; s < 2; s++) begin
          out.serial = op.serial;
          out.elem = i;
          out.data = expected_word((address >> 3) + 64'(s));
          out.be = 8'hFF;
          out.tag = tag;
          out.check_tag = 1'b1;
          out.alt = armed && ((address >> 10) == armed_line);
          out.alt_data = out.data ^ CHANGE;
          out.alt_tag = armed_sets;
          out.alt_untagged = armed_sets;
          push_out(op, s, out);
        end
      end
    end
  endfunction

  function automatic void plan_element(operation op);
    in_beat_t beat;
    out_beat_t out;
    l1_expect_t request;
    bit [63:0] address;
    bit [63:0] value;
    bit [7:0] element_be;
    bit [3:0] cause;
    int offset;
    int slot;
    int word;
    for (int i = 0; i < op.vl; i++) begin
      offset = (i * op.w) % 128;
      if (offset >= 16)
        continue;
      slot = offset / 8;
      word = (i * op.w) / 8;
      address = elem_addr(op, i);
      op.lines_planned |= line_bits(address);
      cause = op.active[i] ? elem_cause(op, i) : CAUSE_NONE;

      // Issue the element's input beat
      if (needs_input(op)) begin
        beat.serial = op.serial;
        beat.elem = i;
        beat.index = op.index[i];
        for (int b = 0; b < 8; b++)
          beat.data[8 * b +: 8] = op.bytes[8 * word + b];
        beat.mask = {7'($urandom()), op.active[i]};
        beat.tag = 1'b0;
        push_in(slot, beat);
      end

      if (cause != CAUSE_NONE)
        note_fault(op, i, cause);
      if (!op.active[i] || cause != CAUSE_NONE)
        continue;

      // Expect the element's access and beat
      element_be = 8'(((1 << op.w) - 1) << address[2:0]);
      value = '0;
      request.serial = op.serial;
      request.elem = i;
      request.port = slot;
      request.addr = {address[63:3], 3'b000};
      request.we = op.store;
      request.be = element_be;
      request.pair = 1'b0;
      request.cap_tag = 1'b0;
      if (op.store) begin
        for (int k = 0; k < op.w; k++) begin
          value[8 * (address[2:0] + k) +: 8] = op.bytes[i * op.w + k];
          expected_write_byte(address + 64'(k), op.bytes[i * op.w + k]);
        end
        expected_tags[address >> 4] = 1'b0;
        allow_tag_write(op, address, 1'b0);
        allow_miss(op, address);
      end
      request.wdata = value;
      push_l1(op, request);
      if (!op.store) begin
        out.serial = op.serial;
        out.elem = i;
        out.data = '0;
        for (int k = 0; k < op.w; k++)
          out.data[8 * ((i * op.w) % 8 + k) +: 8] = expected_byte(address + 64'(k));
        out.be = 8'(((1 << op.w) - 1) << ((i * op.w) % 8));
        out.tag = 1'b0;
        out.check_tag = 1'b0;
        out.alt = 1'b0;
        out.alt_data = '0;
        out.alt_tag = 1'b0;
        out.alt_untagged = 1'b0;
        push_out(op, slot, out);
      end
    end
  endfunction

  function automatic void plan_unit(operation op);
    in_beat_t beat;
    out_beat_t out;
    l1_expect_t request;
    int total;
    int start;
    int elem;
    bit [7:0] good;
    bit [7:0] mask;
    bit [3:0] cause;
    bit [63:0] address;
    bit [63:0] word_addr;
    bit [63:0] data;
    bit [7:0] be;
    bit [63:0] wdata;
    int port;
    total = op.vl * op.w;
    for (int row = 0; row * 128 < total; row++) begin
      for (int s = 0; s < 2; s++) begin
        start = row * 128 + 8 * s;
        if (start >= total)
          continue;
        word_addr = {op.base[63:3], 3'b000} + 64'(start);
        op.lines_planned |= line_bits(word_addr) | line_bits(word_addr + 64'd8);

        // Collect the word's active and passing bytes
        good = '0;
        mask = '0;
        for (int k = 0; k < 8; k++) begin
          if (start + k >= total)
            continue;
          elem = (start + k) / op.w;
          if ((start + k) % op.w == 0) begin
            mask[k] = op.active[elem];
            if (op.active[elem]) begin
              cause = elem_cause(op, elem);
              if (cause != CAUSE_NONE)
                note_fault(op, elem, cause);
            end
          end
          if (op.active[elem] && elem_cause(op, elem) == CAUSE_NONE)
            good[k] = 1'b1;
        end

        // Issue the word's input beat
        if (needs_input(op)) begin
          beat.serial = op.serial;
          beat.elem = start / op.w;
          beat.index = '0;
          for (int b = 0; b < 8; b++)
            beat.data[8 * b +: 8] = op.bytes[start + b];
          beat.mask = mask;
          beat.tag = 1'b0;
          push_in(s, beat);
        end
        if (good == 0)
          continue;

        // Expect one access for each aligned word the bytes fall in
        port = (op.base[2:0] == 0) ? s : -1;
        address = op.base + 64'(start);
        for (int part = 0; part < 2; part++) begin
          word_addr = {address[63:3], 3'b000} + 64'(8 * part);
          be = '0;
          wdata = '0;
          for (int k = 0; k < 8; k++) begin
            if (good[k] && (((address + 64'(k)) >> 3) == (word_addr >> 3))) begin
              be[(address[2:0] + k) % 8] = 1'b1;
              wdata[8 * ((address[2:0] + k) % 8) +: 8] = op.bytes[start + k];
            end
          end
          if (be == 0)
            continue;
          request.serial = op.serial;
          request.elem = start / op.w;
          request.port = port;
          request.addr = word_addr;
          request.we = op.store;
          request.be = be;
          request.wdata = wdata;
          request.pair = 1'b0;
          request.cap_tag = 1'b0;
          push_l1(op, request);
          if (op.store)
            allow_miss(op, word_addr);
        end

        if (op.store) begin
          for (int k = 0; k < 8; k++) begin
            if (good[k]) begin
              expected_write_byte(address + 64'(k), op.bytes[start + k]);
              expected_tags[(address + 64'(k)) >> 4] = 1'b0;
              allow_tag_write(op, address + 64'(k), 1'b0);
            end
          end
        end else begin
          data = '0;
          for (int k = 0; k < 8; k++)
            if (good[k])
              data[8 * k +: 8] = expected_byte(address + 64'(k));
          out.serial = op.serial;
          out.elem = start / op.w;
          out.data = data;
          out.be = good;
          out.tag = 1'b0;
          out.check_tag = 1'b0;
          out.alt = 1'b0;
          out.alt_data = '0;
          out.alt_tag = 1'b0;
          out.alt_untagged = 1'b0;
          push_out(op, s, out);
        end
      end
    end
  endfunction

  function automatic void plan(operation op);
    op.l1_left = 0;
    op.beats_left = 0;
    op.writes_out = 0;
    op.lowest_fail = -1;
    op.lowest_cause = CAUSE_NONE;
    op.lowest_seen = 1'b0;
    op.req_seen = 1'b0;
    op.done_seen = 1'b0;
    op.req_visible = -1;
    op.done_visible = -1;
    op.lines_seen = 1'b0;
    op.lines_at = -1;
    op.lines_visible = -1;
    op.lines_set = '0;
    op.lines_used = '0;
    op.lines_planned = '0;
    sequencer_setup(op);
    if (op.cap)
      plan_cap(op);
    else if (op.kind == KIND_UNIT)
      plan_unit(op);
    else
      plan_element(op);
  endfunction

  // Release what an operation allowed on the tag link
  function automatic void release_op(operation op);
    foreach (op.miss_lines[k])
      if (miss_ok.exists(op.miss_lines[k]))
        miss_ok[op.miss_lines[k]]--;
    foreach (op.tag_keys[k])
      if (tag_write_ok.exists(op.tag_keys[k]))
        tag_write_ok[op.tag_keys[k]]--;
    op.miss_lines.delete();
    op.tag_keys.delete();
  endfunction

  // Tag link model

  function automatic void queue_tag(tag_msg_t message);
    int position;
    position = tag_queue.size();
    for (int j = tag_shown ? 1 : 0; j < tag_queue.size(); j++) begin
      if (tag_queue[j].due > message.due) begin
        position = j;
        break;
      end
    end
    tag_queue.insert(position, message);
  endfunction

  function automatic void send_fill(bit [63:0] line, int delay);
    tag_msg_t message;
    message.due = cycle + delay;
    message.kind = TRSP_FILL;
    message.line = line;
    message.data = '0;
    message.ack = 1'b0;
    message.filled = 1'b0;
    queue_tag(message);
  endfunction

  function automatic void send_message(bit [1:0] kind, bit [63:0] line, bit [63:0] data, bit ack);
    tag_msg_t message;
    message.due = cycle;
    message.kind = kind;
    message.line = line;
    message.data = data;
    message.ack = ack;
    message.filled = 1'b1;
    queue_tag(message);
  endfunction

  function automatic void change_data(bit [63:0] line);
    bit [63:0] word;
    for (int k = 0; k < 128; k++) begin
      word = (line << 7) + 64'(k);
      l1_mem[word] = l1_word(word) ^ CHANGE;
      expected_mem[word] = expected_word(word) ^ CHANGE;
    end
  endfunction

  // Another writer changes the line once every unit has dropped it
  function automatic void apply_change(bit [63:0] line);
    bit [63:0] granule;
    for (int g = 0; g < 64; g++) begin
      granule = (line << 6) + 64'(g);
      controller_tags[granule] = armed_sets;
      acknowledged_tags[granule] = armed_sets;
      expected_tags[granule] = armed_sets;
    end
    if (!armed_sets)
      change_data(line);
  endfunction

  // Arm a change of the line and let its capability loads in flight see it
  function automatic void arm_change(bit [63:0] line, bit sets);
    armed_line = line;
    armed = 1'b1;
    armed_sets = sets;
    foreach (out_queue0[k])
      if (out_queue0[k].check_tag && (elem_addr(op_by_serial[out_queue0[k].serial], out_queue0[k].elem) >> 10) == line)
        out_queue0[k] = with_change(out_queue0[k], sets);
    foreach (out_queue1[k])
      if (out_queue1[k].check_tag && (elem_addr(op_by_serial[out_queue1[k].serial], out_queue1[k].elem) >> 10) == line)
        out_queue1[k] = with_change(out_queue1[k], sets);
  endfunction

  function automatic out_beat_t with_change(out_beat_t beat, bit sets);
    out_beat_t changed;
    changed = beat;
    changed.alt = 1'b1;
    changed.alt_data = beat.data ^ CHANGE;
    changed.alt_tag = sets;
    changed.alt_untagged = sets;
    return changed;
  endfunction

  // A tag change that only capability stores needing the token in flight make
  function automatic bit token_needed(bit [64:0] key);
    bit found = 1'b0;
    foreach (inflight[k])
      foreach (inflight[k].tag_keys[j])
        if (inflight[k].tag_keys[j] == key) begin
          if (!serial(inflight[k]))
            return 1'b0;
          found = 1'b1;
        end
    return found;
  endfunction

  function automatic bit has_key(operation op, bit [64:0] key);
    foreach (op.tag_keys[k])
      if (op.tag_keys[k] == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // A store holds later stores until the spine reports its requests accepted
  // in every lane, or a capability store its completion
  function automatic bit store_finished(operation op);
    if (op.cap)
      return op.done_visible >= 0 && op.done_visible <= cycle;
    return op.req_visible >= 0 && op.req_visible <= cycle;
  endfunction

  // Find an earlier unfinished store that changes the granule's tag and
  // still holds the operation's elements
  function automatic operation blocking_store(operation op, bit [63:0] granule);
    foreach (inflight[k]) begin
      operation earlier;
      earlier = inflight[k];
      if (earlier.serial >= op.serial || !earlier.store || !op.shares.exists(earlier.serial))
        continue;
      if (!earlier.changes.exists(granule) && !earlier.other_changes.exists(granule))
        continue;
      if (op.apart_at.exists(earlier.serial) && op.apart_at[earlier.serial] <= cycle)
        continue;
      if (!store_finished(earlier))
        return earlier;
    end
    return null;
  endfunction

  // Hold tag writes of one granule to program order
  // The bench cannot tell which store in flight sent a write, so a write
  // fails only when every store that writes that value is still held.
  function automatic void check_tag_order(bit [63:0] granule, bit value);
    operation held_store;
    operation earlier;
    operation blocker;
    held_store = null;
    earlier = null;
    foreach (inflight[k]) begin
      if (!inflight[k].store || !has_key(inflight[k], {value, granule}))
        continue;
      blocker = blocking_store(inflight[k], granule);
      if (blocker == null)
        return;
      if (held_store == null) begin
        held_store = inflight[k];
        earlier = blocker;
      end
    end
    if (held_store != null && earlier.cap)
      fail($sformatf("WRITE sets granule %h to %0d for store op %0d before capability store op %0d was complete",
                     granule, value, held_store.serial, earlier.serial));
    else if (held_store != null)
      fail($sformatf("WRITE sets granule %h to %0d for store op %0d before store op %0d had all requests accepted",
                     granule, value, held_store.serial, earlier.serial));
  endfunction

  function automatic void accept_tag_request();
    bit [63:0] line;
    bit [63:0] granule;
    bit [64:0] key;
    tag_write_t write;
    tag_msg_t message;
    int due;
    line = 64'(tag_req_line);
    case (tag_req_kind)
      TREQ_MISS: begin
        count_miss++;
        last_miss_line = line;
        if (misses_seen.exists(line))
          misses_seen[line]++;
        else
          misses_seen[line] = 1;
        if (!miss_ok.exists(line) || miss_ok[line] <= 0)
          fail($sformatf("MISS of line %h that no passing element in flight needs", line));
        send_fill(line, $urandom_range(fill_latency_max, fill_latency_min));
      end
      TREQ_WRITE: begin
        count_write++;
        writes_seen[line] = writes_seen.exists(line) ? writes_seen[line] + 1 : 1;
        if (tag_req_mask == 0)
          fail($sformatf("WRITE of line %h with an empty mask", line));
        for (int g = 0; g < 64; g++) begin
          if (!tag_req_mask[g])
            continue;
          granule = (line << 6) + 64'(g);
          key = {tag_req_value[g], granule};
          if (!tag_write_ok.exists(key) || tag_write_ok[key] <= 0)
            fail($sformatf("WRITE sets granule %h to %0d, which no store in flight writes", granule, tag_req_value[g]));
          if (token_needed(key) && !(token_round && !token_other && token_granted >= 0 && token_granted <= cycle))
            fail($sformatf("WRITE of granule %h for a capability store without the tag-change token", granule));
          check_tag_order(granule, tag_req_value[g]);
          if (!first_write_cycle.exists(granule))
            first_write_cycle[granule] = cycle;
          if (tag_req_value[g]) begin
            if (!pair_writes_done.exists(granule) || pair_writes_done[granule] == 0 ||
                (pair_writes_open.exists(granule) && pair_writes_open[granule] != 0))
              fail($sformatf("WRITE sets the tag of granule %h before the L1 acknowledged its data", granule));
            pair_writes_done[granule] = 0;
          end
          controller_tags[granule] = tag_req_value[g];
        end
        write.line = line;
        write.mask = tag_req_mask;
        write.value = tag_req_value;
        tag_writes.push_back(write);
        due = cycle + $urandom_range(ack_latency_max, ack_latency_min);
        if (due < last_acknowledge_due)
          due = last_acknowledge_due;
        last_acknowledge_due = due;
        message.due = due;
        message.kind = TRSP_WRITE_ACK;
        message.line = line;
        message.data = '0;
        message.ack = 1'b1;
        message.filled = 1'b1;
        queue_tag(message);
      end
      TREQ_INV_ACK: begin
        if (delivered_invalidations.size() == 0)
          fail($sformatf("INV_ACK of line %h with no delivered INVALIDATE unanswered", line));
        else begin
          if (delivered_invalidations[0].line != line)
            fail($sformatf("INV_ACK of line %h, expected line %h of the INVALIDATE delivered in cycle %0d",
                           line, delivered_invalidations[0].line, delivered_invalidations[0].cycle));
          void'(delivered_invalidations.pop_front());
          if (invalidations.size() != 0)
            void'(invalidations.pop_front());
          if (armed && line == armed_line) begin
            apply_change(line);
            armed = 1'b0;
          end
          if (other_set_pending && line == other_set_line) begin
            controller_tags[other_set_granule] = 1'b1;
            acknowledged_tags[other_set_granule] = 1'b1;
            other_set_pending = 1'b0;
          end
        end
      end
      default: fail($sformatf("tag request of unknown kind %0d", tag_req_kind));
    endcase
  endfunction

  function automatic void grant_replay(operation op, int elem, bit [63:0] line);
    bit [63:0] address;
    address = elem_addr(op, elem);
    if ((address >> 10) != line)
      return;
    for (int s = 0; s < 2; s++) begin
      if (replay_ok.exists(address + 64'(8 * s)))
        replay_ok[address + 64'(8 * s)]++;
      else
        replay_ok[address + 64'(8 * s)] = 1;
    end
  endfunction

  function automatic void owe_replay(l1_pending_t pending, bit [63:0] line);
    operation op;
    if (pending.we || !pending.pair || pending.serial < 0 || (pending.addr >> 10) != line ||
        pending.due <= cycle + REPLAY_MARGIN)
      return;
    op = op_by_serial[pending.serial];
    if (op.cap && op.perm_load_cap)
      replay_owed[pending.addr] = replay_owed.exists(pending.addr) ? replay_owed[pending.addr] + 1 : 1;
  endfunction

  function automatic void accept_tag_response();
    tag_msg_t message;
    tag_write_t write;
    delivery_t delivery;
    message = tag_queue.pop_front();
    tag_shown = 1'b0;
    count_broadcast++;
    if (!tag_rsp_ready)
      count_low_ready++;
    if (message.kind == TRSP_FILL) begin
      count_fill++;
      last_fill[message.line] = cycle;
    end
    if (message.kind == TRSP_WRITE_ACK)
      acknowledged_at = cycle;

    // Owe a replay for each capability load of the line whose L1 data is still
    // well ahead, when no earlier INVALIDATE can hold this one back
    if (message.kind == TRSP_INVALIDATE && delivered_invalidations.size() == 0) begin
      foreach (l1_pending0[k])
        owe_replay(l1_pending0[k], message.line);
      foreach (l1_pending1[k])
        owe_replay(l1_pending1[k], message.line);
    end

    // Expect exactly one INV_ACK for each INVALIDATE, in order
    if (message.kind == TRSP_INVALIDATE) begin
      delivery.line = message.line;
      delivery.cycle = cycle;
      delivered_invalidations.push_back(delivery);
    end

    // Let every unfinished capability load of the line repeat its read
    if (message.kind == TRSP_INVALIDATE) begin
      foreach (out_queue0[k])
        if (out_queue0[k].check_tag && op_by_serial[out_queue0[k].serial].cap)
          grant_replay(op_by_serial[out_queue0[k].serial], out_queue0[k].elem, message.line);
    end
    if (message.kind == TRSP_WRITE_ACK && message.ack) begin
      if (tag_writes.size() == 0)
        fail("bench wrote an acknowledgement with no write outstanding");
      else begin
        write = tag_writes.pop_front();
        for (int g = 0; g < 64; g++)
          if (write.mask[g])
            acknowledged_tags[(write.line << 6) + 64'(g)] = write.value[g];
      end
    end
  endfunction

  // L1 model

  function automatic int find_request(int port, bit [63:0] address, bit we, bit [7:0] be,
                                      bit [63:0] wdata, bit pair);
    foreach (l1_expect[k]) begin
      if (l1_expect[k].port >= 0 && l1_expect[k].port != port)
        continue;
      if (l1_expect[k].addr != address || l1_expect[k].we != we || l1_expect[k].be != be ||
          l1_expect[k].pair != pair)
        continue;
      if (we && ((l1_expect[k].wdata ^ wdata) & byte_mask(be)) != 0)
        continue;
      return k;
    end
    return -1;
  endfunction

  // Find the granules that an operation's elements span, whether they pass or not
  function automatic void find_granules(operation op);
    op.first_granule = '1;
    op.last_granule = '0;
    for (int i = 0; i < op.vl; i++) begin
      bit [63:0] first;
      bit [63:0] last;
      first = elem_addr(op, i) >> 4;
      last = (elem_addr(op, i) + 64'(op.w - 1)) >> 4;
      if (first > last)
        last = '1;
      if (first < op.first_granule)
        op.first_granule = first;
      if (last > op.last_granule)
        op.last_granule = last;
    end

    // Take in the granules that other lanes' elements change
    foreach (op.other_changes[granule]) begin
      if (granule < op.first_granule)
        op.first_granule = granule;
      if (granule > op.last_granule)
        op.last_granule = granule;
    end
  endfunction

  // A capability store whose elements can meet on one granule changes tags
  // only with the tag-change token
  function automatic bit serial(operation op);
    return op.store && op.cap && op.perm_store_cap && (op.kind == KIND_INDEXED || (op.kind == KIND_STRIDED && op.stride[54:0] == '0));
  endfunction

  // The spine's test of two strided data stores of one stride and width. It
  // applies to strides of 2w to 2048 bytes either way and to starts less than
  // 2^19 bytes and 256 strides apart, and the stores write no common byte when
  // the remainder of the distance by the stride lies from w to the stride less w.
  function automatic bit apart_candidate(operation op);
    longint stride;
    stride = longint'(op.stride);
    return op.store && !op.cap && op.kind == KIND_STRIDED && stride >= -2048 && stride <= 2047 &&
           (stride < 0 ? -stride : stride) >= longint'(2 * op.w);
  endfunction

  function automatic bit stores_apart(operation later, operation earlier);
    longint distance;
    longint stride;
    longint remainder;
    if (!apart_candidate(later) || !apart_candidate(earlier) || later.w != earlier.w || later.stride != earlier.stride)
      return 1'b0;
    distance = longint'(later.base - earlier.base);
    if (distance < -(64'sd1 <<< 19) || distance >= (64'sd1 <<< 19))
      return 1'b0;
    distance = distance < 0 ? -distance : distance;
    stride = longint'(later.stride);
    stride = stride < 0 ? -stride : stride;
    if (distance >= 256 * stride)
      return 1'b0;
    remainder = distance % stride;
    return remainder >= longint'(later.w) && remainder <= stride - longint'(later.w);
  endfunction

  // Send a message that the spine never would, to check that the lane ignores it
  function automatic void inject_apart(bit [1:0] opn, bit [3:0] apart);
    apart_msg_t message;
    int position;
    message.due = cycle;
    message.opn = opn;
    message.apart = apart;
    position = apart_queue.size();
    foreach (apart_queue[k])
      if (apart_queue[k].due > message.due) begin
        position = k;
        break;
      end
    apart_queue.insert(position, message);
  endfunction

  // Hold each access to the ordering rules between operations that share granules
  // A store may pass an earlier store whose merged line set is known and
  // lacks the access's line or its 64-byte block.
  function automatic bit [LINE_SETS-1:0] line_bits(bit [63:0] address);
    line_bits = '0;
    line_bits[address[13:10]] = 1'b1;
    line_bits[16 + address[9:6]] = 1'b1;
  endfunction

  function automatic void check_order(operation op, bit [63:0] address, bit write);
    bit outside;
    bit apart;
    if (write && serial(op) && token_other && token_other_quiet >= 0 && token_other_quiet <= cycle &&
        token_opn_now == op.opn)
      fail($sformatf("capability store op %0d reached the L1 while another lane held the tag-change token",
                     op.serial));
    foreach (inflight[k]) begin
      operation earlier;
      earlier = inflight[k];
      if (earlier.serial >= op.serial || !op.shares.exists(earlier.serial))
        continue;
      outside = earlier.lines_visible >= 0 && earlier.lines_visible <= cycle &&
                (line_bits(address) & ~earlier.lines_set) != 0;
      apart = op.apart_at.exists(earlier.serial) && op.apart_at[earlier.serial] <= cycle;
      if (!op.store && earlier.store && !(earlier.req_visible >= 0 && earlier.req_visible <= cycle))
        fail($sformatf("load op %0d reached the L1 before store op %0d had all requests accepted",
                       op.serial, earlier.serial));
      if (op.store && earlier.store && !outside && !apart &&
          !(earlier.cap ? earlier.done_visible >= 0 && earlier.done_visible <= cycle
                        : earlier.req_visible >= 0 && earlier.req_visible <= cycle))
        fail($sformatf("store op %0d reached the L1 on line %h before %s op %0d was %s", op.serial,
                       address >> 10, earlier.cap ? "capability store" : "store", earlier.serial,
                       earlier.cap ? "complete" : "accepted"));
      if (op.store && !earlier.store && !(earlier.done_visible >= 0 && earlier.done_visible <= cycle))
        fail($sformatf("store op %0d reached the L1 before load op %0d completed", op.serial, earlier.serial));
      if (!op.store && op.cap && earlier.store && earlier.cap &&
          !(earlier.done_visible >= 0 && earlier.done_visible <= cycle))
        fail($sformatf("capability load op %0d reached the L1 before capability store op %0d completed",
                       op.serial, earlier.serial));
    end

    // Every request lies in its operation's line set
    op.lines_used |= line_bits(address);
    if (op.lines_seen && (line_bits(address) & ~op.lines_set) != 0)
      fail($sformatf("op %0d reached the L1 on line %h outside the line set %h that the lane reported",
                     op.serial, address >> 10, op.lines_set));
  endfunction

  function automatic void accept_l1(int port, bit other_pair);
    bit [63:0] address;
    bit we;
    bit [7:0] be;
    bit [63:0] wdata;
    bit [3:0] id;
    bit gen;
    bit pair;
    int k;
    l1_expect_t request;
    l1_pending_t pending;
    operation op;
    bit [63:0] granule;
    address = l1_req_addr[64 * port +: 64];
    we = l1_req_we[port];
    be = l1_req_be[8 * port +: 8];
    wdata = l1_req_wdata[64 * port +: 64];
    id = l1_req_id[4 * port +: 4];
    gen = l1_req_gen[port];
    pair = l1_req_pair[port];
    granule = address >> 4;
    count_l1++;

    if (address[2:0] != 0)
      fail($sformatf("port %0d request address %h not 8-byte aligned", port, address));
    if (gen != seq_gen)
      fail($sformatf("port %0d request carries generation %0d, current %0d", port, gen, seq_gen));
    if (pair && !other_pair)
      fail($sformatf("port %0d accepted half of a pair alone", port));
    if (32'(id) >= REQ_ENTRIES)
      fail($sformatf("port %0d request entry %0d out of range", port, id));

    // Match against the expected accesses
    k = find_request(port, address, we, be, wdata, pair);
    pending.serial = -1;
    if (k < 0 && !we && pair && be == 8'hFF && replay_ok.exists(address) && replay_ok[address] > 0) begin
      replay_ok[address]--;
      replay_seen[address] = replay_seen.exists(address) ? replay_seen[address] + 1 : 1;
      count_replay++;
    end else if (k < 0)
      fail($sformatf("unexpected L1 request port %0d addr %h we %0d be %h wdata %h pair %0d",
                     port, address, we, be, wdata, pair));
    else begin
      request = l1_expect[k];
      l1_expect.delete(k);
      pending.serial = request.serial;
      op = op_by_serial[request.serial];
      op.l1_left--;
      if (op.first_request < 0)
        op.first_request = cycle;
      check_order(op, address, we);
      if (!request_cycle.exists(key_of(request.serial, request.elem, port)))
        request_cycle[key_of(request.serial, request.elem, port)] = cycle;
      if (stamp_phase >= 0)
        stamp[longint'(stamp_phase) * 64'd100000000 + longint'(op.label) * 8192 + longint'(request.elem) * 4 + 2 + port] = cycle - phase_start;

      // Hold tag changes to their order against data writes
      if (we && !pair && acknowledged_tag(granule))
        fail($sformatf("data write to granule %h before its tag clear was acknowledged", granule));
      if (we && pair && !request.cap_tag && acknowledged_tag(granule))
        fail($sformatf("untagged capability write to granule %h before its tag clear was acknowledged", granule));
      if (we)
        op.writes_out++;
    end

    // Apply the access in acceptance order
    pending.rdata = l1_word(address >> 3);
    if (we) begin
      l1_mem[address >> 3] = (l1_word(address >> 3) & ~byte_mask(be)) | (wdata & byte_mask(be));
      if (pair)
        pair_writes_open[granule] = pair_writes_open.exists(granule) ? pair_writes_open[granule] + 1 : 1;
    end
    pending.due = cycle + $urandom_range(l1_latency_max, l1_latency_min);
    if (address == long_addr)
      pending.due = cycle + long_latency;
    pending.id = id;
    pending.gen = gen;
    pending.we = we;
    pending.pair = pair;
    pending.addr = address;
    if (port == 0)
      l1_pending0.push_back(pending);
    else
      l1_pending1.push_back(pending);
  endfunction

  // An entry is free from the cycle of its response's data, not its header
  function automatic void claim_entry(bit gen, bit [3:0] id, int halves);
    if (busy[gen][id] != 0)
      fail($sformatf("entry %0d reused while its response is outstanding", id));
    if (freed_cycle[gen][id] == cycle)
      count_reuse++;
    busy[gen][id] += halves;
  endfunction

  // Check entry reuse over both ports, where a pair may share one entry
  function automatic void claim_entries();
    bit [1:0] accepted;
    bit [3:0] id0;
    bit [3:0] id1;
    accepted = l1_req_valid & l1_req_ready;
    id0 = l1_req_id[3:0];
    id1 = l1_req_id[7:4];
    if (accepted[0] && accepted[1] && l1_req_pair[0] && l1_req_pair[1] && id0 == id1) begin
      claim_entry(l1_req_gen[0], id0, 2);
      return;
    end
    for (int p = 0; p < 2; p++)
      if (accepted[p])
        claim_entry(l1_req_gen[p], l1_req_id[4 * p +: 4], 1);
  endfunction

  // Retire the responses shown in the cycle that ends now
  function automatic void retire_responses();
    l1_pending_t entry;
    bit [63:0] granule;
    for (int p = 0; p < 2; p++) begin
      if (!response_shown[p])
        continue;
      entry = response_entry[p];
      busy[entry.gen][entry.id]--;
      freed_cycle[entry.gen][entry.id] = cycle;
      if (entry.gen != seq_gen)
        count_stale++;
      granule = entry.addr >> 4;
      if (entry.we && entry.pair) begin
        pair_writes_open[granule]--;
        pair_writes_done[granule] = pair_writes_done.exists(granule) ? pair_writes_done[granule] + 1 : 1;
      end
      if (entry.we && entry.serial >= 0 && op_by_serial.exists(entry.serial))
        op_by_serial[entry.serial].writes_out--;
      response_shown[p] = 1'b0;
    end
  endfunction

  // Per-cycle checks of the partition's outputs

  function automatic void check_beat(int slot);
    out_beat_t beat;
    operation op;
    bit [63:0] data;
    bit [7:0] be;
    bit tag;
    bit [1:0] opn;
    int elem;
    bit [63:0] mask;
    bit main_ok;
    bit alt_ok;
    data = vrf_out_data[64 * slot +: 64];
    be = vrf_out_be[8 * slot +: 8];
    tag = vrf_out_tag[slot];
    opn = vrf_out_opn[2 * slot +: 2];
    elem = int'(vrf_out_elem[11 * slot +: 11]);
    count_beats++;
    if ((slot == 0 ? out_queue0.size() : out_queue1.size()) == 0) begin
      fail($sformatf("slot %0d beat op %0d elem %0d be %h not expected", slot, opn, elem, be));
      return;
    end
    beat = (slot == 0) ? out_queue0[0] : out_queue1[0];
    op = op_by_serial[beat.serial];

    // A unit-stride word may come in several beats with disjoint bytes
    if (op.kind == KIND_UNIT && !op.cap && be != 0 && (be & ~beat.be) == 0 && be != beat.be) begin
      if (slot == 0)
        out_queue0[0].be = beat.be & ~be;
      else
        out_queue1[0].be = beat.be & ~be;
      beat.be = be;
    end else begin
      if (slot == 0)
        void'(out_queue0.pop_front());
      else
        void'(out_queue1.pop_front());
      op.beats_left--;
    end
    mask = byte_mask(beat.be);
    main_ok = ((data ^ beat.data) & mask) == 0 && (!beat.check_tag || tag == beat.tag);
    alt_ok = beat.alt && ((data ^ beat.alt_data) & mask) == 0 &&
             (!beat.check_tag || tag == beat.alt_tag || (beat.alt_untagged && !tag));
    if (opn != 2'(op.opn) || elem != beat.elem || be != beat.be || !(main_ok || alt_ok))
      fail($sformatf("slot %0d beat op %0d elem %0d be %h data %h tag %0d, expected op %0d elem %0d be %h data %h tag %0d",
                     slot, opn, elem, be, data, tag, op.opn, beat.elem, beat.be, beat.data & mask, beat.tag));
    if (!beat_cycle.exists(key_of(beat.serial, beat.elem, slot)))
      beat_cycle[key_of(beat.serial, beat.elem, slot)] = cycle;
    if (stamp_phase >= 0)
      stamp[longint'(stamp_phase) * 64'd100000000 + longint'(op.label) * 8192 + longint'(beat.elem) * 4 + slot] = cycle - phase_start;
  endfunction

  function automatic void check_fault();
    operation op;
    longint key;
    op = ops_by_opn[flt_opn];
    count_faults++;
    if (op == null || op.done_seen) begin
      fail($sformatf("fault record op %0d elem %0d with no operation in flight", flt_opn, flt_elem));
      return;
    end
    key = key_of(op.serial, int'(flt_elem), 0);
    if (!fail_cause.exists(key))
      fail($sformatf("fault record op %0d elem %0d cause %0d for an element that passes", flt_opn, flt_elem, flt_cause));
    else if (fail_cause[key] != flt_cause)
      fail($sformatf("fault record op %0d elem %0d cause %0d, expected %0d", flt_opn, flt_elem, flt_cause, fail_cause[key]));
    else if (int'(flt_elem) == op.lowest_fail)
      op.lowest_seen = 1'b1;
    if (!record_cycle.exists(key))
      record_cycle[key] = cycle;
  endfunction

  task automatic check_lane_req();
    operation op;
    op = ops_by_opn[seq_lane_req_opn];
    if (op == null || op.req_seen) begin
      fail($sformatf("seq_lane_req for op %0d not in flight or reported twice", seq_lane_req_opn));
      return;
    end
    if (op.l1_left != 0)
      fail($sformatf("seq_lane_req for op %0d with %0d L1 requests still to come", op.opn, op.l1_left));
    op.req_seen = 1'b1;
    if (op.other_req_at < cycle + op.other_lag)
      op.other_req_at = cycle + op.other_lag;
  endtask

  // Merge the lane's line set with the other lanes' after some cycles
  task automatic check_lane_lines();
    operation op;
    op = ops_by_opn[seq_lane_lines_opn];
    if (op == null || op.lines_seen) begin
      fail($sformatf("seq_lane_lines for op %0d not in flight or reported twice", seq_lane_lines_opn));
      return;
    end
    if ((op.lines_used & ~seq_lane_lines_set) != 0)
      fail($sformatf("op %0d line set %h lacks lines %h that its requests used", op.serial, seq_lane_lines_set,
                     op.lines_used & ~seq_lane_lines_set));
    if ((seq_lane_lines_set & ~op.lines_planned) != 0)
      fail($sformatf("op %0d line set %h holds lines or blocks %h of none of its units", op.serial,
                     seq_lane_lines_set, seq_lane_lines_set & ~op.lines_planned));
    op.lines_seen = 1'b1;
    op.lines_set = seq_lane_lines_set | op.other_lines;
    if ($urandom_range(99, 0) < lines_extra_percent)
      op.lines_set[$urandom_range(LINE_SETS - 1, 0)] = 1'b1;
    op.lines_at = cycle + $urandom_range(lines_delay_max, lines_delay_min);
  endtask

  task automatic check_lane_done();
    operation op;
    bit [63:0] granule;
    op = ops_by_opn[seq_lane_done_opn];
    if (op == null || op.done_seen) begin
      fail($sformatf("seq_lane_done for op %0d not in flight or reported twice", seq_lane_done_opn));
      return;
    end
    if (!op.req_seen)
      fail($sformatf("op %0d done before its requests were reported accepted", op.opn));
    if (!op.lines_seen)
      fail($sformatf("op %0d done before its line set was reported", op.opn));
    if (op.beats_left != 0)
      fail($sformatf("op %0d done with %0d beats missing", op.opn, op.beats_left));
    if (op.l1_left != 0)
      fail($sformatf("op %0d done with %0d L1 requests missing", op.opn, op.l1_left));
    if (op.writes_out != 0)
      fail($sformatf("op %0d done with %0d L1 writes unacknowledged", op.opn, op.writes_out));
    if (op.lowest_fail >= 0 && !op.lowest_seen)
      fail($sformatf("op %0d done without a record of its lowest failing element %0d (cause %0d)",
                     op.opn, op.lowest_fail, op.lowest_cause));
    if (op.store) begin
      foreach (op.tag_keys[k]) begin
        granule = op.tag_keys[k][63:0];
        foreach (tag_writes[j])
          if (tag_writes[j].line == (granule >> 6) && tag_writes[j].mask[granule[5:0]])
            fail($sformatf("store op %0d done with a tag write of granule %h unacknowledged", op.opn, granule));
      end
    end
    op.done_seen = 1'b1;
    if (op.other_done_at < cycle + op.other_lag)
      op.other_done_at = cycle + op.other_lag;
    release_op(op);
  endtask

  function automatic void check_quiet();
    if (vrf_in_ready != 0 || tag_rsp_ready || l1_req_valid != 0 || tag_req_valid || vrf_out_valid != 0 ||
        flt_valid || seq_lane_req || seq_lane_done || seq_lane_lines)
      fail($sformatf("output active in reset: vrf_in_ready %b tag_rsp_ready %b l1_req_valid %b tag_req_valid %b vrf_out_valid %b flt %b req %b done %b lines %b",
                     vrf_in_ready, tag_rsp_ready, l1_req_valid, tag_req_valid, vrf_out_valid, flt_valid,
                     seq_lane_req, seq_lane_done, seq_lane_lines));
  endfunction

  task automatic monitor();
    bit [1:0] accepted;
    in_beat_t beat;

    // Count slot 0 cycles the partition refused a beat or had none offered
    if (vrf_in_valid[0] && !vrf_in_ready[0])
      count_stall++;
    if (!vrf_in_valid[0])
      count_starve++;

    // Take input beats
    for (int s = 0; s < 2; s++) begin
      if (vrf_in_valid[s] && vrf_in_ready[s]) begin
        beat = (s == 0) ? in_queue0.pop_front() : in_queue1.pop_front();
        in_shown[s] = 1'b0;
        taken_cycle[key_of(beat.serial, beat.elem, s)] = cycle;
        last_progress = cycle;
      end
    end

    // Check beats, records and reports
    for (int s = 0; s < 2; s++)
      if (vrf_out_valid[s]) begin
        check_beat(s);
        last_progress = cycle;
      end
    if (flt_valid)
      check_fault();
    if (seq_lane_req)
      check_lane_req();
    if (seq_lane_lines)
      check_lane_lines();
    if (seq_lane_done) begin
      check_lane_done();
      last_progress = cycle;
    end

    // Accept L1 requests
    accepted = l1_req_valid & l1_req_ready;
    if (accepted != 0) begin
      claim_entries();
      last_progress = cycle;
    end
    for (int p = 0; p < 2; p++)
      if (accepted[p])
        accept_l1(p, accepted[1 - p] && l1_req_pair[1 - p]);

    // Tag link transfers
    if (tag_req_valid && tag_req_ready) begin
      accept_tag_request();
      last_progress = cycle;
    end

    // Every cycle with valid high delivers one broadcast, whatever ready is now
    if (tag_rsp_valid) begin
      accept_tag_response();
      last_progress = cycle;
    end
  endtask

  // Drop everything in flight, as a core reset does
  task automatic reset_model();
    foreach (inflight[k])
      release_op(inflight[k]);
    inflight.delete();
    script.delete();
    for (int n = 0; n < 4; n++)
      ops_by_opn[n] = null;
    in_queue0.delete();
    in_queue1.delete();
    in_shown[0] = 1'b0;
    in_shown[1] = 1'b0;
    out_queue0.delete();
    out_queue1.delete();
    l1_expect.delete();
    tag_queue.delete();
    tag_shown = 1'b0;
    tag_writes.delete();
    invalidations.delete();
    delivered_invalidations.delete();
    miss_ok.delete();
    tag_write_ok.delete();
    replay_ok.delete();
    replay_owed.delete();
    replay_seen.delete();
    acknowledged_tags = controller_tags;
    expected_mem = l1_mem;
    expected_tags = controller_tags;
    armed = 1'b0;
    other_set_pending = 1'b0;
    apart_queue.delete();
    seq_gen <= ~seq_gen;
    seq_req_done <= '0;
    seq_op_done <= '0;
    seq_lines_known <= '0;
    seq_token <= 1'b0;
    seq_token_grant <= 1'b0;
    token_round = 1'b0;
    token_other = 1'b0;
    next_opn = 0;
  endtask

  // Inputs for the next cycle

  task automatic drive_broadcast();
    operation op;
    apart_msg_t message;
    bit [3:0] apart;
    op = null;
    seq_valid <= 1'b0;

    // Show each merged line set when it is due
    for (int n = 0; n < 4; n++)
      if (ops_by_opn[n] != null && ops_by_opn[n].lines_seen && ops_by_opn[n].lines_visible < 0 &&
          cycle >= ops_by_opn[n].lines_at) begin
        seq_lines[n] <= ops_by_opn[n].lines_set;
        seq_lines_known[n] <= 1'b1;
        ops_by_opn[n].lines_visible = cycle + 1;
      end

    // Raise the merged reports once the other lanes have theirs
    for (int n = 0; n < 4; n++) begin
      if (ops_by_opn[n] == null)
        continue;
      if (ops_by_opn[n].req_seen && ops_by_opn[n].req_visible < 0 && cycle >= ops_by_opn[n].other_req_at) begin
        seq_req_done[n] <= 1'b1;
        ops_by_opn[n].req_visible = cycle + 1;
      end
      if (ops_by_opn[n].done_seen && ops_by_opn[n].done_visible < 0 && ops_by_opn[n].req_visible >= 0 &&
          cycle >= ops_by_opn[n].other_done_at) begin
        seq_op_done[n] <= 1'b1;
        ops_by_opn[n].done_visible = cycle + 1;
      end
    end

    // Send each apart message when it is due
    seq_apart_valid <= 1'b0;
    if (apart_queue.size() != 0 && apart_queue[0].due <= cycle) begin
      message = apart_queue.pop_front();
      seq_apart_valid <= 1'b1;
      seq_apart_opn <= message.opn;
      seq_apart <= message.apart;
    end

    if (script.size() == 0 || hold_broadcast || high_count < 1 || reset_request != 0)
      return;
    if (ops_by_opn[next_opn] != null || cycle + 1 - last_broadcast < script[0].gap)
      return;
    op = script.pop_front();
    op.opn = next_opn;
    op.serial = next_serial++;

    // Mark the operations in flight whose granules this one can share, and
    // the strided data stores among them that it writes no common byte with
    find_granules(op);
    apart = '0;
    for (int n = 0; n < 4; n++) begin
      seq_overlap[n] <= 1'b0;
      if (ops_by_opn[n] != null && op.first_granule <= ops_by_opn[n].last_granule &&
          ops_by_opn[n].first_granule <= op.last_granule) begin
        seq_overlap[n] <= 1'b1;
        op.shares[ops_by_opn[n].serial] = 1'b1;
        if (stores_apart(op, ops_by_opn[n])) begin
          apart[n] = 1'b1;
          op.apart_at[ops_by_opn[n].serial] = cycle + 4;
        end
      end
    end

    // Queue the apart message three cycles after the broadcast, as the spine does
    if (apart != 0) begin
      message.due = cycle + 3;
      message.opn = 2'(next_opn);
      message.apart = apart;
      apart_queue.push_back(message);
      count_apart++;
    end
    op.broadcast_cycle = cycle + 1;
    op_by_serial[op.serial] = op;
    ops_by_opn[next_opn] = op;
    inflight.push_back(op);
    next_opn = (next_opn + 1) % 4;
    last_broadcast = cycle + 1;
    plan(op);
    seq_valid <= 1'b1;
    seq_opn <= 2'(op.opn);
    seq_kind <= op.kind;
    seq_store <= op.store;
    seq_eew <= op.cap ? 2'd3 : (op.w == 1 ? 2'd0 : op.w == 2 ? 2'd1 : op.w == 4 ? 2'd2 : 2'd3);
    seq_cap_elem <= op.cap;
    seq_masked <= op.masked;
    seq_vl <= 11'(op.vl);
    seq_base <= op.base;
    seq_stride <= op.stride;
    seq_lo <= op.lo;
    seq_top <= op.top;
    seq_cause <= op.cause;
    seq_load_cap <= op.perm_load_cap;
    seq_store_cap <= op.perm_store_cap;
    seq_us_first <= 11'(op.us_first);
    seq_us_end <= 11'(op.us_end);
    seq_us_cause <= op.us_cause;
    seq_req_done[op.opn] <= 1'b0;
    seq_op_done[op.opn] <= 1'b0;
    seq_lines_known[op.opn] <= 1'b0;
  endtask

  // Stand in for the spine's token. The lane's request gets a round of its
  // own, granted from the round's fourth cycle on. Rounds of another lane
  // stop the lane's elements of a capability store in flight, and last some
  // cycles after the lane reports quiet.
  task automatic drive_token();
    int picks[$];
    if (!token_round) begin
      if (seq_lane_token) begin
        token_round = 1'b1;
        token_other = 1'b0;
        token_opn_now = seq_lane_token_opn;
        token_start = cycle;
        token_grant_at = cycle + 3 + $urandom_range(token_grant_delay, 0);
        token_granted = -1;
        seq_token <= 1'b1;
        seq_token_opn <= seq_lane_token_opn;
        count_token_rounds++;
      end else if (token_other_percent > 0 && $urandom_range(99, 0) < token_other_percent) begin
        for (int n = 0; n < 4; n++)
          if (ops_by_opn[n] != null && serial(ops_by_opn[n]) && !ops_by_opn[n].done_seen)
            picks.push_back(n);
        if (picks.size() != 0) begin
          picks.shuffle();
          token_round = 1'b1;
          token_other = 1'b1;
          token_opn_now = 2'(picks[0]);
          token_start = cycle;
          token_other_quiet = -1;
          seq_token <= 1'b1;
          seq_token_opn <= 2'(picks[0]);
        end
      end
    end else if (!token_other) begin
      if (!seq_lane_token || seq_lane_token_opn != token_opn_now) begin
        token_round = 1'b0;
        seq_token <= 1'b0;
        seq_token_grant <= 1'b0;
      end else if (token_granted < 0 && cycle >= token_grant_at) begin
        seq_token_grant <= 1'b1;
        token_granted = cycle + 1;
      end
    end else if (token_other_quiet < 0) begin
      if (cycle >= token_start + 3 && seq_lane_quiet) begin
        token_other_quiet = cycle;
        token_other_end = cycle + $urandom_range(token_other_cycles, 1);
        count_token_other++;
      end
    end else if (cycle >= token_other_end) begin
      token_round = 1'b0;
      token_other = 1'b0;
      seq_token <= 1'b0;
    end
  endtask

  task automatic drive_inputs();
    in_beat_t beat;
    bit show;
    for (int s = 0; s < 2; s++) begin
      show = in_shown[s];
      if (!show && (s == 0 ? in_queue0.size() : in_queue1.size()) != 0 && reset_request == 0)
        show = ($urandom_range(99, 0) >= vrf_gap_percent);
      if (show) begin
        beat = (s == 0) ? in_queue0[0] : in_queue1[0];
        vrf_in_index[64 * s +: 64] <= beat.index;
        vrf_in_data[64 * s +: 64] <= beat.data;
        vrf_in_mask[8 * s +: 8] <= beat.mask;
        vrf_in_tag[s] <= beat.tag;
      end
      vrf_in_valid[s] <= show;
      in_shown[s] = show;
    end
  endtask

  // Earliest response whose data is due by the cycle after next
  function automatic int pick_response(int port);
    int best;
    best = -1;
    if (port == 0) begin
      foreach (l1_pending0[k])
        if (l1_pending0[k].due <= cycle + 2 && (best < 0 || l1_pending0[k].due < l1_pending0[best].due))
          best = k;
    end else begin
      foreach (l1_pending1[k])
        if (l1_pending1[k].due <= cycle + 2 && (best < 0 || l1_pending1[k].due < l1_pending1[best].due))
          best = k;
    end
    return best;
  endfunction

  // A response's header comes in the cycle before its due cycle, and its data
  // in the due cycle. Fields outside their cycle carry noise, so that the lane
  // must take each from its own cycle.
  task automatic drive_l1();
    int k;
    l1_pending_t entry;
    bit allow;
    allow = !l1_hold && ($urandom_range(99, 0) < l1_ready_percent);
    l1_allow <= {2{allow}};
    for (int p = 0; p < 2; p++) begin

      // Move the header shown now to its data cycle
      response_shown[p] = header_shown[p];
      response_entry[p] = header_entry[p];
      l1_rsp_rdata[64 * p +: 64] <= header_shown[p] ? header_entry[p].rdata : random64();

      // Show the next header whose data is due in the cycle after
      k = pick_response(p);
      header_shown[p] = (k >= 0);
      l1_rsp_valid[p] <= (k >= 0);
      if (k >= 0) begin
        if (p == 0) begin
          entry = l1_pending0[k];
          l1_pending0.delete(k);
        end else begin
          entry = l1_pending1[k];
          l1_pending1.delete(k);
        end
        header_entry[p] = entry;
        l1_rsp_id[4 * p +: 4] <= entry.id;
        l1_rsp_gen[p] <= entry.gen;
      end else begin
        l1_rsp_id[4 * p +: 4] <= 4'($urandom());
        l1_rsp_gen[p] <= 1'($urandom());
      end
    end
  endtask

  // The link registers the lane's ready and may register its own valid, so it
  // delivers on the ready of two cycles back. Each message is shown for one
  // cycle only, because the lane must take it.
  task automatic drive_tag();
    bit show;
    bit ready_ok;
    tag_req_ready <= (reset_request == 0) && ($urandom_range(99, 0) < tag_ready_percent);

    // Pick the ready of two cycles back, or now and then of the last cycle
    if ($urandom_range(99, 0) < link_recent_percent)
      ready_ok = ready_seen[0];
    else
      ready_ok = ready_seen[1];
    show = !reset_next && ready_ok && tag_queue.size() != 0 && tag_queue[0].due <= cycle + 1;
    if (show && !tag_queue[0].filled) begin
      for (int g = 0; g < 64; g++)
        tag_queue[0].data[g] = controller_tag((tag_queue[0].line << 6) + 64'(g));
      tag_queue[0].filled = 1'b1;
    end
    tag_rsp_valid <= show;
    if (show) begin
      tag_rsp_kind <= tag_queue[0].kind;
      tag_rsp_line <= 43'(tag_queue[0].line);
      tag_rsp_data <= tag_queue[0].data;
      tag_rsp_ack <= tag_queue[0].ack;
    end
    tag_shown = show;
  endtask

  function automatic bit bench_owes();
    foreach (inflight[k])
      if (inflight[k].other_req_at > cycle || inflight[k].other_done_at > cycle)
        return 1'b1;
    return tag_queue.size() != 0 || l1_pending0.size() != 0 || l1_pending1.size() != 0 ||
           header_shown[0] || header_shown[1] || response_shown[0] || response_shown[1] || l1_hold ||
           hold_broadcast;
  endfunction

  // Catch a broadcast that the lane dropped or never acted on
  function automatic void check_link();
    if (delivered_invalidations.size() != 0 && cycle - delivered_invalidations[0].cycle == INV_ACK_LIMIT)
      fail($sformatf("INVALIDATE of line %h delivered in cycle %0d has no INV_ACK after %0d cycles",
                     delivered_invalidations[0].line, delivered_invalidations[0].cycle, INV_ACK_LIMIT));

    // A lost FILL or WRITE_ACK leaves the lane waiting with nothing owed to it
    if (busy_state() && !bench_owes() && last_progress != cycle)
      quiet_cycles++;
    else
      quiet_cycles = 0;
    if (quiet_cycles == STALL_LIMIT) begin
      fail($sformatf("lane stalled %0d cycles with operations in flight and no message or response owed to it (%0d of %0d broadcasts came while tag_rsp_ready was low)",
                     STALL_LIMIT, count_low_ready, count_broadcast));
      dump_state();
      finish_run();
    end
  endfunction

  // Free operation numbers whose completion the sequencer has seen
  function automatic void retire_ops();
    for (int n = 0; n < 4; n++) begin
      if (ops_by_opn[n] != null && ops_by_opn[n].done_visible >= 0 && ops_by_opn[n].done_visible <= cycle) begin
        foreach (inflight[k])
          if (inflight[k] == ops_by_opn[n]) begin
            inflight.delete(k);
            break;
          end
        ops_by_opn[n] = null;
      end
    end
  endfunction

  // Take a pair only as a whole
  logic pair_whole;
  assign pair_whole = &(l1_req_valid & l1_req_pair);
  assign l1_req_ready[0] = l1_allow[0] & (!(l1_req_valid[0] & l1_req_pair[0]) | pair_whole);
  assign l1_req_ready[1] = l1_allow[1] & (!(l1_req_valid[1] & l1_req_pair[1]) | pair_whole);

  always @(posedge clk) begin
    retire_responses();

    // Register the lane's ready as the link does, cleared in reset
    ready_seen = rst_n ? {ready_seen[0], tag_rsp_ready} : 2'b00;

    if (!rst_n) begin
      high_count = 0;
      if (reset_edges == 0) begin
        if (was_running)
          monitor();
        reset_model();
      end else
        check_quiet();
      reset_edges++;
    end else begin
      reset_edges = 0;
      high_count++;
      was_running = 1'b1;
      monitor();
      check_link();
    end
    retire_ops();

    // Drive the reset
    reset_next = (reset_request > 0);
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_request--;
    end else
      rst_n <= 1'b1;

    seq_flush <= flush_request;
    flush_request = 1'b0;
    drive_broadcast();
    drive_token();
    drive_inputs();
    drive_l1();
    drive_tag();

    // Stop a run that hangs
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (busy_state() && cycle - last_progress > 3000) begin
      fail("watchdog: no progress for 3000 cycles");
      finish_run();
    end
    cycle++;
  end

  function automatic bit busy_state();
    return script.size() != 0 || inflight.size() != 0;
  endfunction

  // Program tasks, called at the falling edge

  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void issue(operation op);
    op.label = next_label++;
    script.push_back(op);
  endfunction

  function automatic bit all_idle();
    return script.size() == 0 && inflight.size() == 0 && in_queue0.size() == 0 && in_queue1.size() == 0 &&
           l1_pending0.size() == 0 && l1_pending1.size() == 0 && !header_shown[0] && !header_shown[1] &&
           !response_shown[0] && !response_shown[1] &&
           tag_queue.size() == 0 && tag_writes.size() == 0 && invalidations.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!all_idle())
      @(negedge clk);
    tick(2);
  endtask

  task automatic do_reset(int cycles);
    reset_request = cycles;
    @(negedge clk);
    while (reset_request != 0)
      @(negedge clk);
  endtask

  function automatic void dump_state();
    foreach (inflight[k])
      $display("  op %0d (opn %0d kind %0d store %0d w %0d cap %0d vl %0d): beats %0d, requests %0d, writes %0d, req %0d, done %0d",
               inflight[k].serial, inflight[k].opn, inflight[k].kind, inflight[k].store, inflight[k].w, inflight[k].cap,
               inflight[k].vl, inflight[k].beats_left, inflight[k].l1_left, inflight[k].writes_out,
               inflight[k].req_seen, inflight[k].done_seen);
    $display("  input beats waiting %0d/%0d, script %0d, tag messages %0d, tag writes unacknowledged %0d",
             in_queue0.size(), in_queue1.size(), script.size(), tag_queue.size(), tag_writes.size());
    if (out_queue0.size() != 0)
      $display("  slot 0 waits for op %0d elem %0d", out_queue0[0].serial, out_queue0[0].elem);
    if (out_queue1.size() != 0)
      $display("  slot 1 waits for op %0d elem %0d", out_queue1[0].serial, out_queue1[0].elem);
    foreach (l1_expect[k])
      if (k < 4)
        $display("  L1 request expected: op %0d elem %0d port %0d addr %h we %0d be %h",
                 l1_expect[k].serial, l1_expect[k].elem, l1_expect[k].port, l1_expect[k].addr, l1_expect[k].we, l1_expect[k].be);
  endfunction

  function automatic void finish_run();
    int lost;
    int owed;
    bit [63:0] address;
    lost = out_queue0.size() + out_queue1.size() + l1_expect.size() + in_queue0.size() + in_queue1.size();
    if (lost != 0) begin
      fail($sformatf("%0d expected beats or requests never came", lost));
      dump_state();
    end
    if (inflight.size() != 0 || script.size() != 0)
      fail($sformatf("%0d operations did not complete", inflight.size() + script.size()));
    if (delivered_invalidations.size() != 0)
      fail($sformatf("%0d delivered INVALIDATEs never acknowledged, first of line %h",
                     delivered_invalidations.size(), delivered_invalidations[0].line));

    // Every capability load in flight at an INVALIDATE of its line is replayed
    foreach (replay_owed[address])
      if (!replay_seen.exists(address) || replay_seen[address] < replay_owed[address])
        fail($sformatf("capability load of %h was in flight at %0d INVALIDATEs of its line and replayed %0d times",
                       address, replay_owed[address], replay_seen.exists(address) ? replay_seen[address] : 0));
    owed = 0;
    foreach (replay_owed[address])
      owed += replay_owed[address];

    // Compare memory and tags with program order
    foreach (expected_mem[word])
      if (l1_word(word) != expected_mem[word])
        fail($sformatf("memory word %h is %h, expected %h", word << 3, l1_word(word), expected_mem[word]));
    foreach (l1_mem[word])
      if (!expected_mem.exists(word) && l1_mem[word] != init_word(word))
        fail($sformatf("memory word %h written unexpectedly", word << 3));
    foreach (expected_tags[granule])
      if (controller_tag(granule) != expected_tags[granule])
        fail($sformatf("tag of granule %h is %0d, expected %0d", granule, controller_tag(granule), expected_tags[granule]));
    foreach (controller_tags[granule])
      if (!expected_tags.exists(granule) && controller_tags[granule] != init_tag(granule))
        fail($sformatf("tag of granule %h written unexpectedly", granule));

    $display("run %s: %0d cycles, %0d beats, %0d L1 requests (%0d replayed), %0d fault records, %0d misses, %0d fills, %0d tag writes",
             test_name, cycle, count_beats, count_l1, count_replay, count_faults, count_miss, count_fill, count_write);
    $display("tag link: %0d broadcasts, %0d of them while tag_rsp_ready was low", count_broadcast, count_low_ready);
    $display("replays: %0d L1 reads owed to INVALIDATEs, %0d replayed in all", owed, count_replay);
    $display("tag-change token: %0d rounds of this lane, %0d rounds of another lane that it went quiet for",
             count_token_rounds, count_token_other);
    $display("spine: %0d apart messages of strided data stores", count_apart);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // Runs

  localparam logic [63:0] TAGGED = 64'h0000_0012_3450_0000;
  localparam logic [63:0] UNTAGGED = 64'h0000_0100_0000_0000;

  function automatic operation gather(bit [63:0] base, int span);
    operation op;
    op = make_op(KIND_INDEXED, 1'b0, 16, 1'b1, 64, base, '0);
    for (int i = 0; i < 64; i++)
      op.index[i] = 64'(16 * $urandom_range(span / 16 - 1, 0));
    return op;
  endfunction

  // Indexed operation on distinct addresses, vl a power of two
  function automatic operation scattered(bit store, int w, bit cap, int vl, bit [63:0] base, int spread);
    operation op;
    op = make_op(KIND_INDEXED, store, w, cap, vl, base, '0);
    for (int i = 0; i < vl; i++)
      op.index[i] = 64'(((i * 37 + 11) % vl) * op.w * spread);
    return op;
  endfunction

  function automatic void random_mask(operation op, int percent);
    op.masked = 1'b1;
    for (int i = 0; i < op.vl; i++)
      op.active[i] = ($urandom_range(99, 0) < percent);
  endfunction

  function automatic void set_line_tags(bit [63:0] line, bit value);
    for (int g = 0; g < 64; g++) begin
      controller_tags[(line << 6) + 64'(g)] = value;
      acknowledged_tags[(line << 6) + 64'(g)] = value;
      expected_tags[(line << 6) + 64'(g)] = value;
    end
  endfunction

  function automatic void loose_timing();
    l1_latency_min = 2;
    l1_latency_max = 10;
    l1_ready_percent = 75;
    fill_latency_min = 3;
    fill_latency_max = 20;
    ack_latency_min = 2;
    ack_latency_max = 12;
    tag_ready_percent = 80;
    link_recent_percent = 25;
    vrf_gap_percent = 20;
    lines_delay_min = 1;
    lines_delay_max = 12;
    lines_extra_percent = 30;
    token_grant_delay = 10;
    token_other_percent = 3;
  endfunction

  function automatic void fix_latencies(int l1, int fill);
    l1_latency_min = l1;
    l1_latency_max = l1;
    fill_latency_min = fill;
    fill_latency_max = fill;
  endfunction

  function automatic bit [63:0] workload_line(int n);
    int bank;
    int row;
    bank = n % 2;
    row = n / 2;
    return 64'(bank) * 64'h400 + ((row == 0) ? 64'd0 : (64'd1 << (row - 1))) * 64'h800 + 64'(row) * 64'h8_0000;
  endfunction

  function automatic void note_request(int when, ref int first, ref int last);
    if (first < 0 || when < first)
      first = when;
    if (when > last)
      last = when;
  endfunction

  // Sustained capability gather of this lane at H = REQ_ENTRIES/2
  task automatic run_workload();
    operation op;
    operation measured[$];
    int worst_check;
    int worst_record;
    int worst_request;
    int worst_beat;
    int first_taken;
    int last_taken;
    int elements;
    int failing;
    int e0;
    int misses_before;
    int reuse_before;
    int first_request;
    int last_request;
    int requests;
    longint key;
    l1_latency_min = REQ_ENTRIES / 2;
    l1_latency_max = REQ_ENTRIES / 2;

    // Warm 18 lines, at index 0 and at each single index bit of both banks,
    // each with its own address tag, so that no two share a row
    $display("warming 18 tag lines");
    for (int n = 0; n < 3; n++) begin
      op = gather(TAGGED, 16);
      op.lo = TAGGED;
      op.top = {1'b0, TAGGED} + 65'h80_0000;
      for (int j = 0; j < 8; j++)
        op.index[8 * j] = workload_line((n * 8 + j) % 18);
      issue(op);
    end
    wait_idle();

    // Gather with one element out of bounds in every fourth operation
    $display("gathering 48 operations");
    count_stall = 0;
    count_starve = 0;
    misses_before = count_miss;
    reuse_before = count_reuse;
    for (int n = 0; n < 48; n++) begin
      op = gather(TAGGED, 16);
      op.lo = TAGGED;
      op.top = {1'b0, TAGGED} + 65'h80_0000;
      for (int j = 0; j < 8; j++)
        op.index[8 * j] = workload_line($urandom_range(17, 0)) + 64'(16 * $urandom_range(63, 0));
      if (n % 4 == 3)
        op.index[8 * $urandom_range(7, 0)] = 64'h80_0000 + 64'(16 * $urandom_range(255, 0));
      measured.push_back(op);
      issue(op);
    end
    wait_idle();
    if (count_miss != misses_before)
      fail($sformatf("%0d tag misses in the gather over warm lines", count_miss - misses_before));

    // E0 is the cycle after both slots took the element's index. A failing
    // element's check leaves as its fault record. A passing element's check
    // leaves as its L1 request and its tag bit with its data beat, so the
    // figure is the later of the two.
    worst_check = -1;
    worst_record = -1;
    worst_request = -1;
    worst_beat = -1;
    first_taken = -1;
    last_taken = -1;
    elements = 0;
    failing = 0;
    foreach (measured[m]) begin
      op = measured[m];
      for (int i = 0; i < 64; i += 8) begin
        if (!taken_cycle.exists(key_of(op.serial, i, 0)) || !taken_cycle.exists(key_of(op.serial, i, 1))) begin
          fail($sformatf("gather op %0d elem %0d index not taken on both slots", op.serial, i));
          continue;
        end
        e0 = 1 + ((taken_cycle[key_of(op.serial, i, 0)] > taken_cycle[key_of(op.serial, i, 1)]) ?
                  taken_cycle[key_of(op.serial, i, 0)] : taken_cycle[key_of(op.serial, i, 1)]);
        if (first_taken < 0 || e0 - 1 < first_taken)
          first_taken = e0 - 1;
        if (e0 - 1 > last_taken)
          last_taken = e0 - 1;
        elements++;
        key = key_of(op.serial, i, 0);
        if (fail_cause.exists(key)) begin
          failing++;
          if (!record_cycle.exists(key))
            fail($sformatf("gather op %0d elem %0d has no fault record", op.serial, i));
          else if (record_cycle[key] - e0 > worst_record)
            worst_record = record_cycle[key] - e0;
        end else begin
          if (!request_cycle.exists(key) || !beat_cycle.exists(key))
            fail($sformatf("gather op %0d elem %0d has no L1 request or no tag beat", op.serial, i));
          else begin
            if (request_cycle[key] - e0 > worst_request)
              worst_request = request_cycle[key] - e0;
            if (beat_cycle[key] - e0 > worst_beat)
              worst_beat = beat_cycle[key] - e0;
          end
        end
      end
    end
    $display("gather: %0d elements (%0d failing) taken in %0d cycles; index refused in %0d cycles, none offered in %0d",
             elements, failing, last_taken - first_taken + 1, count_stall, count_starve);
    $display("gather: E0 to fault record at most %0d cycles, to L1 pair request at most %0d, to tag beat at most %0d (hit latency %0d)",
             worst_record, worst_request, worst_beat, l1_latency_max);
    if (failing == 0)
      fail("gather measured no failing element");
    if (last_taken - first_taken + 1 > elements + 4)
      fail($sformatf("gather rate below one element per cycle: %0d elements in %0d cycles", elements, last_taken - first_taken + 1));
    if (worst_record > 6)
      fail($sformatf("index to fault record takes %0d cycles, more than 6", worst_record));
    worst_check = worst_record > worst_beat ? worst_record : worst_beat;
    if (worst_request > worst_check)
      worst_check = worst_request;

    // Check that the pairs leave at one per cycle, a failing element taking its own cycle
    // Port 0's entries carry every pair, so at H = REQ_ENTRIES/2 each must be
    // taken again in the data cycle of its response.
    first_request = -1;
    last_request = -1;
    requests = 0;
    foreach (measured[m])
      for (int i = 0; i < 64; i += 8)
        if (request_cycle.exists(key_of(measured[m].serial, i, 0))) begin
          note_request(request_cycle[key_of(measured[m].serial, i, 0)], first_request, last_request);
          requests++;
        end
    $display("gather: %0d L1 pairs accepted in %0d cycles, %0d entries taken in the data cycle of their last response",
             requests, last_request - first_request + 1, count_reuse - reuse_before);
    if (last_request - first_request + 1 > requests + failing + 4)
      fail($sformatf("gather L1 rate below one pair per cycle: %0d pairs and %0d failing elements in %0d cycles",
                     requests, failing, last_request - first_request + 1));
    $display("FIGURE index_check_cycles %0d", worst_check);
    $display("FIGURE gather_start_ns %0d", int'(real'(first_taken) * period_ns));
    $display("FIGURE gather_end_ns %0d", int'(real'(last_taken + 1) * period_ns));

    // Data gather, two independent requests per cycle
    $display("gathering 24 operations of 64-bit data elements");
    measured.delete();
    count_stall = 0;
    count_starve = 0;
    reuse_before = count_reuse;
    for (int n = 0; n < 24; n++) begin
      op = scattered(1'b0, 8, 1'b0, 128, TAGGED + 64'h10_0000, 1 + n % 3);
      measured.push_back(op);
      issue(op);
    end
    wait_idle();
    first_taken = -1;
    last_taken = -1;
    elements = 0;
    foreach (measured[m])
      for (int i = 0; i < 128; i++)
        for (int s = 0; s < 2; s++)
          if (taken_cycle.exists(key_of(measured[m].serial, i, s))) begin
            if (first_taken < 0 || taken_cycle[key_of(measured[m].serial, i, s)] < first_taken)
              first_taken = taken_cycle[key_of(measured[m].serial, i, s)];
            if (taken_cycle[key_of(measured[m].serial, i, s)] > last_taken)
              last_taken = taken_cycle[key_of(measured[m].serial, i, s)];
            elements++;
          end
    $display("data gather: %0d elements on two slots taken in %0d cycles; slot 0 index refused in %0d cycles, none offered in %0d",
             elements, last_taken - first_taken + 1, count_stall, count_starve);
    if (2 * (last_taken - first_taken + 1) > elements + 8)
      fail($sformatf("data gather below two elements per cycle: %0d elements in %0d cycles", elements, last_taken - first_taken + 1));

    // Check two requests per cycle over both ports
    first_request = -1;
    last_request = -1;
    requests = 0;
    foreach (measured[m])
      for (int i = 0; i < 128; i++)
        for (int s = 0; s < 2; s++)
          if (request_cycle.exists(key_of(measured[m].serial, i, s))) begin
            note_request(request_cycle[key_of(measured[m].serial, i, s)], first_request, last_request);
            requests++;
          end
    $display("data gather: %0d L1 requests accepted in %0d cycles, %0d entries taken in the data cycle of their last response",
             requests, last_request - first_request + 1, count_reuse - reuse_before);
    if (2 * (last_request - first_request + 1) > requests + 8)
      fail($sformatf("data gather L1 rate below two requests per cycle: %0d requests in %0d cycles",
                     requests, last_request - first_request + 1));
  endtask

  // Loads of each kind and width
  task automatic run_loads();
    operation op;
    int w;
    loose_timing();
    for (int k = 0; k < 4; k++) begin
      w = 1 << k;
      $display("loads of %0d-byte elements", w);
      issue(make_op(KIND_UNIT, 1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h1000, '0));
      issue(make_op(KIND_UNIT, 1'b0, w, 1'b0, 13, TAGGED + 64'h1400, '0));
      issue(make_op(KIND_STRIDED, 1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h2000, 64'(3 * w)));
      issue(make_op(KIND_STRIDED, 1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h9000, -64'(5 * w)));
      issue(scattered(1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h1_0000, 3));
      if (w < 8)
        issue(make_op(KIND_UNIT, 1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h3000 + 64'(w == 1 ? 3 : w), '0));
      op = make_op(KIND_UNIT, 1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h4000, '0);
      random_mask(op, 60);
      issue(op);
      op = make_op(KIND_STRIDED, 1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h5000, 64'(w));
      random_mask(op, 50);
      issue(op);
      op = scattered(1'b0, w, 1'b0, 1024 / w, TAGGED + 64'h2_0000, 2);
      random_mask(op, 70);
      issue(op);
    end

    $display("capability loads");
    issue(make_op(KIND_UNIT, 1'b0, 16, 1'b1, 64, TAGGED + 64'h6000, '0));
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'h7000, 64'd48));
    issue(gather(TAGGED + 64'h3_0000, 8192));
    op = gather(TAGGED + 64'h3_0000, 8192);
    op.perm_load_cap = 1'b0;
    issue(op);
    op = gather(TAGGED + 64'h3_0000, 8192);
    random_mask(op, 50);
    issue(op);
    issue(make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 0, TAGGED, 64'd8));
    issue(make_op(KIND_INDEXED, 1'b0, 16, 1'b1, 0, TAGGED, '0));
    wait_idle();
  endtask

  // Stores of each kind and width, then loads of what they wrote
  task automatic run_stores();
    operation op;
    bit [63:0] line;
    int w;
    loose_timing();
    for (int k = 0; k < 4; k++) begin
      w = 1 << k;
      $display("stores of %0d-byte elements", w);
      issue(make_op(KIND_UNIT, 1'b1, w, 1'b0, 1024 / w, UNTAGGED + 64'(k * 64'h1000), '0));
      issue(make_op(KIND_STRIDED, 1'b1, w, 1'b0, 512 / w, TAGGED + 64'h4_0000 + 64'(k * 64'h2000), 64'(3 * w)));
      issue(scattered(1'b1, w, 1'b0, 512 / w, TAGGED + 64'h5_0000 + 64'(k * 64'h4000), 5));
      if (w < 8)
        issue(make_op(KIND_UNIT, 1'b1, w, 1'b0, 1024 / w, UNTAGGED + 64'h8000 + 64'(k * 64'h1000) + 64'(w == 1 ? 5 : w), '0));
      op = make_op(KIND_UNIT, 1'b1, w, 1'b0, 1024 / w, UNTAGGED + 64'h1_0000 + 64'(k * 64'h1000), '0);
      random_mask(op, 50);
      issue(op);
      op = make_op(KIND_STRIDED, 1'b1, w, 1'b0, 512 / w, TAGGED + 64'h6_0000 + 64'(k * 64'h2000), 64'(2 * w));
      random_mask(op, 50);
      issue(op);
    end

    $display("unit-stride stores over tagged memory");
    for (int k = 0; k < 4; k++) begin
      w = 1 << k;
      for (int j = 0; j < 2; j++)
        set_line_tags(((TAGGED + 64'hC_0000) >> 10) + 64'(4 * k + j), 1'b1);
      issue(make_op(KIND_UNIT, 1'b1, w, 1'b0, 1024 / w, TAGGED + 64'hC_0000 + 64'(k) * 64'h1000, '0));
      op = make_op(KIND_UNIT, 1'b1, w, 1'b0, 1024 / w, TAGGED + 64'hC_0400 + 64'(k) * 64'h1000, '0);
      op.lo = op.base + 64'd8;
      issue(op);
      op = make_op(KIND_UNIT, 1'b1, w, 1'b0, 512 / w, TAGGED + 64'hC_0800 + 64'(k) * 64'h1000 + 64'(w == 8 ? 0 : w), '0);
      random_mask(op, 60);
      issue(op);
    end
    wait_idle();

    // Check one tag write from the lane for each line of the unmasked stores,
    // also where the window starts at slot 1. A write per lane and row was the
    // failing case of the design review's DR-8, on a link of one message per
    // cycle, and the link merges only writes of different lanes.
    for (int k = 0; k < 8; k++) begin
      line = ((TAGGED + 64'hC_0000) >> 10) + 64'(4 * (k / 2) + k % 2);
      if (k % 2 == 0)
        $display("unit-stride store of %0d-byte elements: %0d tag writes for its line", 1 << (k / 2),
                 writes_seen.exists(line) ? writes_seen[line] : 0);
      else
        $display("unit-stride store of %0d-byte elements from slot 1 on: %0d tag writes for its line", 1 << (k / 2),
                 writes_seen.exists(line) ? writes_seen[line] : 0);
      if (!writes_seen.exists(line) || writes_seen[line] != 1)
        fail($sformatf("unit-stride store over tagged line %h sent %0d tag writes from this lane, expected one",
                       line, writes_seen.exists(line) ? writes_seen[line] : 0));
    end

    $display("capability stores");
    issue(scattered(1'b1, 16, 1'b1, 64, TAGGED + 64'h7_0000, 3));
    issue(make_op(KIND_STRIDED, 1'b1, 16, 1'b1, 64, TAGGED + 64'h7_8000, 64'd32));
    op = scattered(1'b1, 16, 1'b1, 64, TAGGED + 64'h7_C000, 2);
    random_mask(op, 50);
    issue(op);
    wait_idle();

    $display("loads of the stored data");
    for (int k = 0; k < 4; k++) begin
      w = 1 << k;
      issue(make_op(KIND_UNIT, 1'b0, w, 1'b0, 1024 / w, UNTAGGED + 64'(k * 64'h1000), '0));
      issue(make_op(KIND_STRIDED, 1'b0, w, 1'b0, 512 / w, TAGGED + 64'h4_0000 + 64'(k * 64'h2000), 64'(3 * w)));
      issue(make_op(KIND_UNIT, 1'b0, w, 1'b0, 1024 / w, UNTAGGED + 64'h1_0000 + 64'(k * 64'h1000), '0));
    end
    issue(scattered(1'b0, 16, 1'b1, 64, TAGGED + 64'h7_0000, 3));
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'h7_8000, 64'd32));
    issue(scattered(1'b0, 16, 1'b1, 64, TAGGED + 64'h7_C000, 2));
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'h4_0000, 64'd16));
    issue(make_op(KIND_UNIT, 1'b0, 16, 1'b1, 64, TAGGED + 64'hC_0000, '0));
    issue(make_op(KIND_UNIT, 1'b0, 16, 1'b1, 64, TAGGED + 64'hE_0000, '0));
    wait_idle();
  endtask

  // Each cause on a single element, and the operation-wide causes
  task automatic run_faults();
    operation op;
    loose_timing();

    $display("ALIGN on element 16 of an indexed load");
    op = scattered(1'b0, 8, 1'b0, 32, TAGGED + 64'h1000, 1);
    op.index[16] = op.index[16] + 64'd4;
    issue(op);

    $display("RANGE on element 33 of an indexed load");
    op = scattered(1'b0, 4, 1'b0, 64, TAGGED + 64'h2000, 1);
    op.index[33] = 64'h1000_0000_0000_0000;
    issue(op);

    $display("BOUNDS on element 66 of an indexed store");
    op = scattered(1'b1, 2, 1'b0, 128, TAGGED + 64'h8_0000, 1);
    op.top = {1'b0, TAGGED} + 65'h8_1000;
    op.index[66] = 64'h2000;
    issue(op);

    $display("BOUNDS below the base on element 0 of a strided load");
    op = make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 64, TAGGED + 64'h3000, 64'd8);
    op.lo = TAGGED + 64'h3008;
    issue(op);

    $display("PERM_STORE_CAP on element 8 of a capability store");
    op = scattered(1'b1, 16, 1'b1, 64, TAGGED + 64'h9_0000, 1);
    op.perm_store_cap = 1'b0;
    for (int i = 0; i < 64; i++)
      op.cap_tags[i] = (i == 8);
    issue(op);

    $display("RANGE and ALIGN on capability loads");
    op = gather(TAGGED + 64'hA_0000, 4096);
    op.index[24] = 64'h0080_0000_0000_0000;
    op.index[40] = op.index[40] + 64'd8;
    issue(op);

    $display("operation-wide causes");
    op = scattered(1'b0, 8, 1'b0, 64, TAGGED + 64'h4000, 1);
    op.cap_tag = 1'b0;
    issue(op);
    op = make_op(KIND_UNIT, 1'b0, 4, 1'b0, 256, TAGGED + 64'h5000, '0);
    op.sealed = 1'b1;
    issue(op);
    op = make_op(KIND_STRIDED, 1'b0, 2, 1'b0, 128, TAGGED + 64'h6000, 64'd6);
    op.perm_load = 1'b0;
    issue(op);
    op = scattered(1'b1, 8, 1'b0, 64, TAGGED + 64'hB_0000, 1);
    op.perm_store = 1'b0;
    issue(op);
    op = gather(TAGGED + 64'hA_0000, 4096);
    op.cap_tag = 1'b0;
    issue(op);

    $display("capability base above tag memory, BOUNDS below 2^53 and RANGE above");
    op = make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 64, 64'h0020_0000_0000_0000 - 64'h100, 64'd8);
    op.lo = 64'h0020_0000_0000_0000;
    op.top = 65'h0020_0000_0001_0000;
    issue(op);
    op = scattered(1'b1, 4, 1'b0, 64, 64'h001F_FFFF_FFFF_FF80, 1);
    op.lo = 64'h8000_0000_0000_0000;
    op.top = 65'h1_0000_0000_0000_0000;
    issue(op);

    $display("unit-stride window cut at both ends");
    op = make_op(KIND_UNIT, 1'b0, 4, 1'b0, 256, TAGGED + 64'h7000, '0);
    op.lo = TAGGED + 64'h7010;
    op.top = {1'b0, TAGGED} + 65'h7000 + 65'd800;
    issue(op);
    op = make_op(KIND_UNIT, 1'b1, 1, 1'b0, 1024, UNTAGGED + 64'h2_0000, '0);
    op.lo = UNTAGGED + 64'h2_0003;
    op.top = {1'b0, UNTAGGED} + 65'h2_0000 + 65'd133;
    random_mask(op, 80);
    issue(op);

    $display("unit-stride windows ending inside a word");
    for (int k = 0; k < 3; k++) begin
      op = make_op(KIND_UNIT, 1'b0, 1 << k, 1'b0, 512 >> k, TAGGED + 64'h9000 + 64'(k) * 64'h400, '0);
      op.top = {1'b0, op.base} + 65'(13 - k);
      issue(op);
      op = make_op(KIND_UNIT, 1'b1, 1 << k, 1'b0, 512 >> k, TAGGED + 64'hA000 + 64'(k) * 64'h400, '0);
      op.lo = op.base + 64'd6;
      op.top = {1'b0, op.base} + 65'd134;
      issue(op);
    end

    $display("unit-stride windows ending at each element of the first word");
    for (int k = 0; k < 3; k++) begin
      for (int b = 1 << k; b < 8; b += 1 << k) begin
        op = make_op(KIND_UNIT, 1'b0, 1 << k, 1'b0, 64 >> k, TAGGED + 64'hB000 + 64'(k) * 64'h400 + 64'(b) * 64'h40, '0);
        op.top = {1'b0, op.base} + 65'(b);
        issue(op);
      end
    end

    $display("unit-stride stores over tagged lines, with windows starting and ending inside a word");
    for (int k = 0; k < 2; k++) begin
      set_line_tags((TAGGED + 64'hD_0000 + 64'(k) * 64'h800) >> 10, 1'b1);
      op = make_op(KIND_UNIT, 1'b1, 1 << k, 1'b0, 1024 >> k, TAGGED + 64'hD_0000 + 64'(k) * 64'h800, '0);
      op.lo = op.base + 64'(256 + 6);
      op.top = {1'b0, op.base} + 65'(768 + 2 + 8 * k);
      issue(op);
    end

    $display("misaligned unit-stride base");
    issue(make_op(KIND_UNIT, 1'b0, 8, 1'b0, 128, TAGGED + 64'h8004, '0));

    $display("masked-off elements out of bounds");
    op = scattered(1'b0, 8, 1'b0, 128, TAGGED + 64'hC_0000, 1);
    op.top = {1'b0, TAGGED} + 65'hC_0400;
    random_mask(op, 100);
    for (int i = 0; i < 128; i++)
      if (op.index[i] >= 64'h400)
        op.active[i] = 1'b0;
    issue(op);
    wait_idle();
  endtask

  // Operations of the timing comparison, with one element changed by failing
  task automatic issue_timing_sequence(int failing);
    operation op;
    bit [63:0] lines[8];
    lines = '{64'h0, 64'h0, 64'h400, 64'h400, 64'h800, 64'hC00, 64'h800, 64'hC00};
    next_label = 0;
    op = make_op(KIND_INDEXED, 1'b0, 16, 1'b1, 64, TAGGED, '0);
    op.lo = TAGGED;
    op.top = {1'b0, TAGGED} + 65'h1_0000;
    for (int j = 0; j < 8; j++)
      op.index[8 * j] = lines[j] + 64'(16 * ((j * 5) % 64));
    if (failing == 1)
      op.index[16] = 64'h1_4000 + 64'h210;
    if (failing == 2)
      op.index[16] = 64'h1_2C00 + 64'h3F0;
    issue(op);
    op = scattered(1'b0, 8, 1'b0, 128, TAGGED + 64'h1_0000, 3);
    if (failing == 3)
      op.index[17] = op.index[17] + 64'd4;
    issue(op);
    issue(scattered(1'b0, 4, 1'b0, 128, TAGGED + 64'h2_0000, 5));
    op = make_op(KIND_INDEXED, 1'b0, 16, 1'b1, 64, TAGGED, '0);
    for (int j = 0; j < 8; j++)
      op.index[8 * j] = lines[7 - j] + 64'(16 * j);
    issue(op);
  endtask

  task automatic timing_phase(int phase, int failing);
    operation op;
    do_reset(3);
    tick(2);

    // Warm the four lines the sequence uses
    for (int n = 0; n < 2; n++) begin
      op = make_op(KIND_INDEXED, 1'b0, 16, 1'b1, 64, TAGGED, '0);
      for (int j = 0; j < 8; j++)
        op.index[8 * j] = 64'(((n * 8 + j) % 4) * 1024);
      issue(op);
    end
    wait_idle();

    // Run the sequence from a known cycle
    hold_broadcast = 1'b1;
    issue_timing_sequence(failing);
    stamp_phase = phase;
    phase_start = cycle + 1;
    hold_broadcast = 1'b0;
    wait_idle();
    stamp_phase = -1;
  endtask

  // Events are beats (0, 1 by slot) and L1 requests (2, 3 by port)
  function automatic void compare_phases(int phase, int reference, longint skip);
    longint event_key;
    longint other;
    int compared;
    int moved;
    compared = 0;
    moved = 0;
    foreach (stamp[key]) begin
      if (key / 64'd100000000 != longint'(reference))
        continue;
      event_key = key % 64'd100000000;
      if (event_key / 4 == skip / 4)
        continue;
      other = longint'(phase) * 64'd100000000 + event_key;
      compared++;
      if (!stamp.exists(other)) begin
        moved++;
        fail($sformatf("phase %0d lost op %0d elem %0d event %0d of phase %0d",
                       phase, event_key / 8192, (event_key % 8192) / 4, event_key % 4, reference));
      end else if (stamp[other] != stamp[key]) begin
        moved++;
        fail($sformatf("phase %0d moved op %0d elem %0d event %0d from cycle %0d (phase %0d) to %0d",
                       phase, event_key / 8192, (event_key % 8192) / 4, event_key % 4, stamp[key], reference, stamp[other]));
      end
    end
    foreach (stamp[key]) begin
      event_key = key % 64'd100000000;
      if (key / 64'd100000000 == longint'(phase) && event_key / 4 != skip / 4 &&
          !stamp.exists(longint'(reference) * 64'd100000000 + event_key)) begin
        moved++;
        fail($sformatf("phase %0d added op %0d elem %0d event %0d", phase, event_key / 8192, (event_key % 8192) / 4, event_key % 4));
      end
    end
    $display("phase %0d against phase %0d: %0d events compared, %0d moved", phase, reference, compared, moved);
  endfunction

  // A failing element delays nothing and leaves no trace of its address
  task automatic run_timing();
    $display("sequence with every element passing");
    timing_phase(0, 0);
    $display("capability element 16 out of bounds on bank 0");
    timing_phase(1, 1);
    $display("capability element 16 out of bounds on bank 1");
    timing_phase(2, 2);
    $display("data element 17 misaligned");
    timing_phase(3, 3);
    compare_phases(1, 0, 0 * 8192 + 16 * 4);
    compare_phases(2, 0, 0 * 8192 + 16 * 4);
    compare_phases(2, 1, 0 * 8192 + 16 * 4);
    compare_phases(3, 0, 1 * 8192 + 17 * 4);
  endtask

  // Tag misses, fills out of order, foreign and unsolicited messages, flush
  task automatic run_misses();
    operation op;
    bit [63:0] stray;
    bit [63:0] near;
    bit [63:0] far;
    int misses_before;
    loose_timing();
    fill_latency_min = 5;
    fill_latency_max = 40;
    ack_latency_min = 10;
    ack_latency_max = 30;

    $display("cold capability gathers over 24 lines");
    for (int n = 0; n < 6; n++)
      issue(gather(TAGGED + 64'h10_0000, 24 * 1024));

    $display("stores that change tags, with foreign acknowledgements");
    issue(make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 128, TAGGED + 64'h20_0000, 64'd2048));
    issue(scattered(1'b1, 16, 1'b1, 64, TAGGED + 64'h30_0000, 4));
    issue(make_op(KIND_STRIDED, 1'b1, 4, 1'b0, 256, TAGGED + 64'h38_0000, 64'd1024));
    for (int n = 0; n < 6; n++) begin
      tick(7);
      send_message(TRSP_WRITE_ACK, (TAGGED + 64'h40_0000) >> 10, '0, 1'b0);
    end
    wait_idle();

    $display("bank conflicts and shared lines");
    issue(make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 64, TAGGED + 64'h50_0000, 64'd2048));
    issue(make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 64, TAGGED + 64'h58_0000, 64'd8));
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'h20_0000, 64'd2048));
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'h50_0000, 64'h8_0000));
    wait_idle();

    $display("unsolicited fill of an uncached line");
    stray = (TAGGED + 64'h60_0000) >> 10;
    set_line_tags(stray, 1'b0);
    send_message(TRSP_FILL, stray, '1, 1'b0);
    tick(20);
    op = make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, stray << 10, 64'd16);
    issue(op);
    wait_idle();

    $display("data stores in pairs on one bank, on lines cached with their tags set");
    for (int j = 0; j < 8; j++)
      set_line_tags(((TAGGED + 64'h68_0000) >> 10) + 64'(2 * j), 1'b1);
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'h68_0000, 64'd256));
    wait_idle();
    op = make_op(KIND_INDEXED, 1'b1, 8, 1'b0, 64, TAGGED + 64'h68_0000, '0);
    for (int i = 0; i < 64; i++)
      op.index[i] = 64'((i % 16 == 1) ? 64'h800 * ((i / 16) * 2 + 1) + 64'h10 : 64'h800 * ((i / 16) * 2) + 64'(8 * (i % 16)));
    misses_before = count_miss;
    issue(op);
    wait_idle();
    if (count_miss != misses_before)
      fail($sformatf("%0d tag misses on cached lines under bank conflicts, last of line %h", count_miss - misses_before, last_miss_line));

    // Slot 0 misses line A while slot 1 clears a tag of line B, cached in the
    // same row of the same bank. Another lane's fill of A then lands one cycle
    // later in each round, so that it meets the own bank update of B at every
    // step. A's tags are all 0 and B's all 1, so B's update written over A's
    // row would show in the loads of B afterwards.
    $display("fills of another lane's miss during the bank update of an own tag write");
    vrf_gap_percent = 0;
    l1_ready_percent = 100;
    tag_ready_percent = 100;
    link_recent_percent = 0;
    fill_latency_min = 30;
    fill_latency_max = 30;
    ack_latency_min = 3;
    ack_latency_max = 3;
    for (int round = 0; round < 16; round++) begin
      near = ((TAGGED + 64'h90_0000) >> 10) + 64'(2 * round);
      far = near + 64'd512;
      set_line_tags(near, 1'b0);
      set_line_tags(far, 1'b1);
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, far << 10, 64'd16));
      wait_idle();
      op = make_op(KIND_INDEXED, 1'b1, 8, 1'b0, 2, near << 10, '0);
      op.index[1] = ((far - near) << 10) + 64'h18;
      issue(op);
      tick(round);
      send_fill(near, 0);
      wait_idle();
    end
    for (int round = 0; round < 16; round++) begin
      near = ((TAGGED + 64'h90_0000) >> 10) + 64'(2 * round);
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, ((near + 64'd512) << 10) + 64'h10, 64'd16));
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, near << 10, 64'd16));
    end
    wait_idle();

    $display("flush, then every tag-cache row again");
    fill_latency_min = 2;
    fill_latency_max = 4;
    warm_rows(TAGGED + 64'h80_0000);
    flush_request = 1'b1;
    tick(3);
    check_rows_missed(TAGGED + 64'h80_0000, "seq_flush");
  endtask

  // Read one line into every row of both banks
  task automatic warm_rows(bit [63:0] base);
    for (int n = 0; n < 64; n++)
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, base + 64'(n) * 64'h2000, 64'd128));
    wait_idle();
    foreach (misses_seen[line])
      misses_seen[line] = 0;
  endtask

  // Read the same lines again, each of which must miss
  task automatic check_rows_missed(bit [63:0] base, string cause);
    int cached;
    for (int n = 0; n < 64; n++)
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, base + 64'(n) * 64'h2000, 64'd128));
    wait_idle();
    cached = 0;
    for (int k = 0; k < 512; k++)
      if (!misses_seen.exists((base >> 10) + 64'(k)) || misses_seen[(base >> 10) + 64'(k)] == 0)
        cached++;
    if (cached != 0)
      fail($sformatf("%0d of 512 lines still cached after %s", cached, cause));
    else
      $display("all 512 lines missed after %s", cause);
  endtask

  // Invalidation of lines that capability loads in flight have read
  task automatic run_invalidate();
    bit [63:0] line;
    operation op;
    int misses_before;
    int low_before;
    int requests_before;
    int replays_before;
    int fills_before;
    int writes_before;
    int pairs;
    bit [63:0] replay_line;
    loose_timing();
    l1_latency_min = 6;
    l1_latency_max = 12;
    l1_ready_percent = 100;
    fill_latency_min = 4;
    fill_latency_max = 10;
    tag_ready_percent = 100;
    vrf_gap_percent = 0;
    line = (TAGGED + 64'h80_0000) >> 10;
    set_line_tags(line, 1'b1);

    for (int round = 0; round < 4; round++) begin
      $display("invalidation round %0d", round);
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16));
      wait_idle();

      // Hold the L1 so that the loads have read their tags but not their data
      armed_line = line;
      armed = 1'b1;
      if (round[0])
        l1_hold = 1'b1;
      for (int n = 0; n < 3; n++)
        issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'(16 * (n + 1))));
      tick(4 + 2 * round);
      l1_hold = 1'b1;
      tick(6);
      invalidations.push_back(line);
      send_message(TRSP_INVALIDATE, line, '0, 1'b0);
      while (invalidations.size() != 0)
        @(negedge clk);
      tick(5);
      l1_hold = 1'b0;
      wait_idle();
      if (armed)
        fail("invalidation was never acknowledged");

      // Read the line again, now with the new tags
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16));
      wait_idle();
      line = line + 64'd3;
      set_line_tags(line, 1'b1);
    end

    // Another writer's capability store: its data reaches the L1 before the
    // invalidation, and its tags are set after the acknowledgement. The new
    // data without its tag is a state that memory passes through, so a load
    // may return it. Old data with the new tag would be a forged capability.
    // The tag link is held after the invalidation so that loads that read
    // their tags before it reach the L1 in that window.
    for (int round = 0; round < 4; round++) begin
      $display("invalidation for a capability store, round %0d", round);
      set_line_tags(line, 1'b0);
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16));
      wait_idle();
      armed_line = line;
      armed = 1'b1;
      armed_sets = 1'b1;
      for (int n = 0; n < 3; n++)
        issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'(16 * (n + 1))));
      tick(6 + 2 * round);
      change_data(line);
      tag_ready_percent = 0;
      invalidations.push_back(line);
      send_message(TRSP_INVALIDATE, line, '0, 1'b0);
      tick(20);
      tag_ready_percent = 100;
      while (invalidations.size() != 0)
        @(negedge clk);
      wait_idle();
      armed_sets = 1'b0;
      if (armed)
        fail("invalidation was never acknowledged");
      issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16));
      wait_idle();
      line = line + 64'd3;
    end

    $display("invalidation of every tag-cache row");
    fill_latency_min = 2;
    fill_latency_max = 4;
    warm_rows(TAGGED + 64'h200_0000);
    for (int k = 0; k < 512; k++) begin
      invalidations.push_back(((TAGGED + 64'h200_0000) >> 10) + 64'(k));
      send_message(TRSP_INVALIDATE, ((TAGGED + 64'h200_0000) >> 10) + 64'(k), '0, 1'b0);
    end
    wait_idle();
    check_rows_missed(TAGGED + 64'h200_0000, "their invalidations");

    // Hold back INV_ACKs so that the lane's queue fills while the link still
    // delivers on the ready it saw two cycles earlier. The controller's own
    // fill comes late, so the load waits for the one in the burst.
    $display("back-to-back broadcasts as tag_rsp_ready falls");
    link_recent_percent = 0;
    fill_latency_min = 300;
    fill_latency_max = 300;
    line = (TAGGED + 64'h300_0000) >> 10;
    set_line_tags(line, 1'b1);
    misses_before = count_miss;
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16));
    while (count_miss == misses_before)
      @(negedge clk);
    tag_ready_percent = 0;
    low_before = count_low_ready;
    for (int k = 0; k < 8; k++) begin
      if (k == 2)
        send_fill(line, 0);
      else if (k == 4)
        send_message(TRSP_WRITE_ACK, line + 64'd1, '0, 1'b0);
      else begin
        invalidations.push_back(line + 64'd8 + 64'(k));
        send_message(TRSP_INVALIDATE, line + 64'd8 + 64'(k), '0, 1'b0);
      end
    end
    tick(30);
    tag_ready_percent = 100;
    wait_idle();
    if (count_low_ready == low_before)
      fail("no broadcast of the burst came while tag_rsp_ready was low");
    else
      $display("%0d broadcasts of the burst came while tag_rsp_ready was low", count_low_ready - low_before);

    // The line is gone from the banks when the marked loads replay, so the
    // replay misses on its own. A data load then holds an entry at port 1
    // while the L1 is held, so the replay cannot go out after its lookup. A
    // second invalidation, with a change, comes in that window. The replay
    // must look again, or the changed data would leave with the old tag.
    $display("replay that misses, then a second invalidation before its L1 read");
    l1_latency_min = 16;
    l1_latency_max = 16;
    fill_latency_min = 20;
    fill_latency_max = 20;
    tag_ready_percent = 100;
    line = (TAGGED + 64'h380_0000) >> 10;
    set_line_tags(line, 1'b1);
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16));
    wait_idle();
    requests_before = count_l1;
    replays_before = count_replay;
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16));
    while (count_l1 < requests_before + 16)
      @(negedge clk);
    l1_hold = 1'b1;
    misses_before = count_miss;
    invalidations.push_back(line);
    send_message(TRSP_INVALIDATE, line, '0, 1'b0);
    while (count_miss == misses_before)
      @(negedge clk);
    fills_before = count_fill;
    op = make_op(KIND_INDEXED, 1'b0, 8, 1'b0, 2, TAGGED + 64'h388_0000, '0);
    op.index[1] = 64'd8;
    issue(op);
    while (count_fill == fills_before)
      @(negedge clk);
    tick(4);
    misses_before = count_miss;
    arm_change(line, 1'b0);
    invalidations.push_back(line);
    send_message(TRSP_INVALIDATE, line, '0, 1'b0);
    while (invalidations.size() != 0)
      @(negedge clk);
    tick(4);
    l1_hold = 1'b0;
    wait_idle();
    $display("%0d replayed L1 requests, %0d misses after the second invalidation",
             count_replay - replays_before, count_miss - misses_before);
    if (count_replay == replays_before)
      fail("no load replayed after the invalidations");

    // An INVALIDATE waits at the head of the lane's queue while the INV_ACKs
    // before it cannot leave, so the messages behind it wait too. First a
    // foreign WRITE_ACK waits there while the lane's own tag write is still
    // out, and must not release the store. Then the lane's own WRITE_ACK
    // waits there, and must release it once the queue moves.
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        $display("foreign write acknowledgement queued behind a held invalidation");
      else
        $display("own write acknowledgement queued behind a held invalidation");
      fill_latency_min = 4;
      fill_latency_max = 4;
      ack_latency_min = round == 0 ? 80 : 12;
      ack_latency_max = ack_latency_min;
      line = (TAGGED + 64'h390_0000 + 64'(round) * 64'h1000) >> 10;
      set_line_tags(line, 1'b1);
      writes_before = count_write;
      issue(make_op(KIND_INDEXED, 1'b1, 8, 1'b0, 2, line << 10, '0));
      while (count_write == writes_before)
        @(negedge clk);
      tag_ready_percent = 0;
      for (int k = 0; k < 3; k++) begin
        invalidations.push_back(line + 64'd16 + 64'(k));
        send_message(TRSP_INVALIDATE, line + 64'd16 + 64'(k), '0, 1'b0);
      end
      if (round == 0)
        send_message(TRSP_WRITE_ACK, line + 64'd1, '0, 1'b0);
      tick(40);
      tag_ready_percent = 100;
      wait_idle();
    end

    // A capability load without PERMIT_LOAD_CAP reads no tag. Its pairs hold
    // every pair entry when its tagged line is invalidated, and whether or not
    // one of them replays, each beat must still carry tag 0.
    $display("invalidation of a tagged line under loads without PERMIT_LOAD_CAP in every pair entry");
    fix_latencies(24, 4);
    line = (TAGGED + 64'h3a0_0000) >> 10;
    set_line_tags(line, 1'b1);
    requests_before = count_l1;
    replays_before = count_replay;
    for (int n = 0; n < 2; n++) begin
      op = make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, line << 10, 64'd16);
      op.perm_load_cap = 1'b0;
      issue(op);
    end
    while (count_l1 < requests_before + REQ_ENTRIES)
      @(negedge clk);

    // Check that the pairs still wait for their data
    pairs = 0;
    foreach (l1_pending0[k])
      if (l1_pending0[k].pair && l1_pending0[k].due > cycle + REPLAY_MARGIN)
        pairs++;
    if (pairs != REQ_ENTRIES / 2)
      fail($sformatf("%0d of %0d pair entries hold a load at the INVALIDATE", pairs, REQ_ENTRIES / 2));
    invalidations.push_back(line);
    send_message(TRSP_INVALIDATE, line, '0, 1'b0);
    wait_idle();
    $display("%0d pairs in flight at the INVALIDATE, %0d replayed", pairs, count_replay - replays_before);

    // A data store's slot 1 element misses and its line is invalidated. The
    // FILL comes while slot 0's tag clear waits for its acknowledgement, and
    // a replay's FILL comes after it, before the acknowledgement. The bank
    // then holds the line, so the element must not send a second MISS.
    $display("fill of an invalidated line under a pending tag write, then another fill");
    line = (TAGGED + 64'h3b0_0000) >> 10;
    replay_line = line + 64'd5;
    set_line_tags(line, 1'b0);
    set_line_tags(line + 64'd1, 1'b1);
    set_line_tags(replay_line, 1'b1);

    // Cache the tagged line of slot 0
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, (line + 64'd1) << 10, 64'd16));
    wait_idle();

    // Replay a capability load whose FILL comes late
    fix_latencies(30, 4);
    requests_before = count_l1;
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 16, replay_line << 10, 64'd16));
    while (count_l1 < requests_before + 4)
      @(negedge clk);
    fill_latency_min = 60;
    fill_latency_max = 60;
    misses_before = count_miss;
    invalidations.push_back(replay_line);
    send_message(TRSP_INVALIDATE, replay_line, '0, 1'b0);
    while (count_miss == misses_before)
      @(negedge clk);

    // Store to a tagged granule on slot 0 and an untagged one on slot 1
    fix_latencies(4, 8);
    ack_latency_min = 100;
    ack_latency_max = 100;
    op = make_op(KIND_INDEXED, 1'b1, 8, 1'b0, 2, line << 10, '0);
    op.index[0] = 64'h400;
    op.index[1] = 64'h80;
    misses_before = count_miss;
    issue(op);
    while (count_miss == misses_before || last_miss_line != line)
      @(negedge clk);
    invalidations.push_back(line);
    send_message(TRSP_INVALIDATE, line, '0, 1'b0);
    wait_idle();

    // Check the MISS count, then that the messages came in the intended order
    if (misses_seen[line] != 1)
      fail($sformatf("%0d MISSes of line %h, expected 1, since its bank holds the line after the first FILL",
                     misses_seen[line], line));
    else if (!(last_fill[line] < last_fill[replay_line] && last_fill[replay_line] < acknowledged_at))
      fail($sformatf("FILLs in cycles %0d and %0d and WRITE_ACK in cycle %0d came out of the intended order",
                     last_fill[line], last_fill[replay_line], acknowledged_at));
    else
      $display("one MISS of line %h, FILL in cycle %0d, replay FILL in cycle %0d, WRITE_ACK in cycle %0d", line,
               last_fill[line], last_fill[replay_line], acknowledged_at);

    $display("invalidation of a line that is not cached");
    invalidations.push_back(64'h123);
    send_message(TRSP_INVALIDATE, 64'h123, '0, 1'b0);
    wait_idle();
  endtask

  // Core reset with misses, tag writes and L1 reads outstanding
  task automatic run_reset();
    bit [63:0] stale_line;
    bit [63:0] old_tags;
    operation op;
    l1_latency_min = 20;
    l1_latency_max = 30;
    fill_latency_min = 30;
    fill_latency_max = 40;
    ack_latency_min = 30;
    ack_latency_max = 40;

    $display("traffic before the reset");
    stale_line = (TAGGED + 64'h90_0000) >> 10;
    issue(make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 32, TAGGED + 64'hA0_0000, 64'd24));
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, stale_line << 10, 64'd16));
    issue(scattered(1'b1, 8, 1'b0, 64, TAGGED + 64'hB0_0000, 3));
    issue(make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 128, TAGGED + 64'hA8_0000, 64'd8));
    tick(25);
    if (!misses_seen.exists(stale_line))
      fail("no miss outstanding at the reset");
    if (l1_pending0.size() + l1_pending1.size() == 0)
      fail($sformatf("no L1 read outstanding at the reset (%0d requests so far)", count_l1));

    $display("reset in mid-traffic");
    for (int g = 0; g < 64; g++)
      old_tags[g] = controller_tag((stale_line << 6) + 64'(g));
    do_reset(4);

    // The controller changed the line while the unit was inactive
    set_line_tags(stale_line, 1'b0);
    send_message(TRSP_FILL, stale_line, old_tags | 64'h5555_5555_5555_5555, 1'b0);
    l1_latency_min = 2;
    l1_latency_max = 3;
    fill_latency_min = 3;
    fill_latency_max = 6;
    ack_latency_min = 3;
    ack_latency_max = 6;

    count_stale = 0;
    $display("access in the first cycle after the reset");
    issue(make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 128, TAGGED + 64'hC0_0000, 64'd8));
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'hC8_0000, 64'd16));
    issue(make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 128, TAGGED + 64'hA0_0000, 64'd24));
    wait_idle();

    $display("%0d L1 responses of the old generation arrived after the reset", count_stale);
    if (count_stale == 0)
      fail("no stale L1 response arrived after the reset");
    $display("the line missed before the reset, read again");
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, stale_line << 10, 64'd16));
    issue(scattered(1'b1, 8, 1'b0, 64, TAGGED + 64'hB0_0000, 3));
    wait_idle();

    $display("reset with tag writes outstanding");
    set_line_tags((TAGGED + 64'hF0_0000) >> 10, 1'b1);
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'hF0_0000, 64'd16));
    wait_idle();
    ack_latency_min = 60;
    ack_latency_max = 60;
    issue(make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 32, TAGGED + 64'hF0_0000, 64'd16));
    tick(15);
    if (tag_writes.size() == 0)
      fail("no tag write outstanding at the reset");
    do_reset(3);
    ack_latency_min = 3;
    ack_latency_max = 6;
    issue(make_op(KIND_STRIDED, 1'b0, 16, 1'b1, 64, TAGGED + 64'hF0_0000, 64'd16));
    issue(make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 32, TAGGED + 64'hF0_0000, 64'd16));
    issue(make_op(KIND_STRIDED, 1'b0, 8, 1'b0, 32, TAGGED + 64'hF0_0000, 64'd16));
    wait_idle();

    $display("reset with every tag-cache row valid");
    fill_latency_min = 2;
    fill_latency_max = 4;
    warm_rows(TAGGED + 64'h100_0000);
    do_reset(2);
    check_rows_missed(TAGGED + 64'h100_0000, "the reset");
  endtask

  // Return buffer under a long miss, with skipped elements
  task automatic run_longmiss();
    operation op;
    l1_latency_min = 2;
    l1_latency_max = 6;
    vrf_gap_percent = 5;
    for (int n = 0; n < 5; n++) begin
      op = scattered(1'b0, 1, 1'b0, 1024, TAGGED + 64'(n) * 64'h1_0000, 1);
      op.top = {1'b0, TAGGED} + 65'(n) * 65'h1_0000 + 65'd1000;
      random_mask(op, 85);
      if (n == 0) begin
        op.index[3] = 64'd997;
        op.active[3] = 1'b1;
        long_addr = (op.base + 64'd997) & ~64'd7;
        long_latency = 300;
      end
      issue(op);
    end
    $display("element 3 of the first operation waits 300 cycles");
    wait_idle();
  endtask

  // Two slots failing in one cycle, on different operations and on one
  task automatic run_twofaults();
    operation op;
    operation first[$];
    operation second[$];
    int together;
    l1_latency_min = 3;
    l1_latency_max = 3;
    for (int n = 0; n < 4; n++) begin
      op = scattered(1'b0, 8, 1'b0, 17, TAGGED + 64'(n) * 64'h1000, 1);
      for (int i = 0; i < 17; i++)
        op.index[i] = 64'(8 * i);
      op.index[16] = 64'h10_0000;
      op.top = {1'b0, TAGGED} + 65'h8_0000;
      first.push_back(op);
      issue(op);
      op = make_op(KIND_INDEXED, 1'b0, 8, 1'b0, 2, TAGGED + 64'h4000, '0);
      op.index[1] = 64'd12;
      second.push_back(op);
      issue(op);
      op = make_op(KIND_INDEXED, n[0], 8, 1'b0, 2, TAGGED + 64'h5000, '0);
      op.index[0] = 64'd4;
      op.index[1] = 64'd9;
      issue(op);
    end
    wait_idle();

    // Count the pairs whose failing indices entered in one cycle
    together = 0;
    foreach (first[k])
      if (taken_cycle.exists(key_of(first[k].serial, 16, 0)) && taken_cycle.exists(key_of(second[k].serial, 1, 1)) &&
          taken_cycle[key_of(first[k].serial, 16, 0)] == taken_cycle[key_of(second[k].serial, 1, 1)])
        together++;
    $display("%0d of 4 pairs failed on both slots in one cycle", together);
    if (together == 0)
      fail("no two slots failed on different operations in one cycle");
  endtask

  // Ordering of stores and loads on one address
  task automatic run_order();
    bit [63:0] x;
    bit [63:0] y;
    operation op;
    l1_latency_min = 2;
    l1_latency_max = 5;
    fill_latency_min = 3;
    fill_latency_max = 6;
    ack_latency_min = 25;
    ack_latency_max = 30;
    x = TAGGED + 64'hD0_0000;
    y = TAGGED + 64'hD8_0000;
    token_grant_delay = 8;
    token_other_percent = 5;
    set_line_tags(x >> 10, 1'b1);

    $display("store held by a tag clear, then a load of the same address");
    op = make_op(KIND_INDEXED, 1'b1, 8, 1'b0, 2, x, '0);
    op.index[1] = 64'd64;
    issue(op);
    issue(make_op(KIND_INDEXED, 1'b0, 8, 1'b0, 2, x, '0));
    issue(make_op(KIND_UNIT, 1'b0, 8, 1'b0, 0, x, '0));
    wait_idle();

    $display("load held by a long miss, then a store to the same address");
    long_addr = y;
    long_latency = 40;
    issue(make_op(KIND_INDEXED, 1'b0, 8, 1'b0, 2, y, '0));
    issue(make_op(KIND_INDEXED, 1'b1, 8, 1'b0, 2, y, '0));
    issue(make_op(KIND_INDEXED, 1'b0, 8, 1'b0, 2, y, '0));
    wait_idle();

    $display("capability store that sets tags, then a capability load");
    op = scattered(1'b1, 16, 1'b1, 64, TAGGED + 64'hE0_0000, 1);
    for (int i = 0; i < 64; i++)
      op.cap_tags[i] = 1'b1;
    set_line_tags((TAGGED + 64'hE0_0000) >> 10, 1'b0);
    issue(op);
    issue(scattered(1'b0, 16, 1'b1, 64, TAGGED + 64'hE0_0000, 1));
    wait_idle();

    $display("capability and data stores on the same granules");
    for (int round = 0; round < 4; round++) begin
      set_line_tags((TAGGED + 64'hE8_0000 + 64'(round) * 64'h1000) >> 10, round[0]);
      op = scattered(1'b1, 16, 1'b1, 64, TAGGED + 64'hE8_0000 + 64'(round) * 64'h1000, 1);
      for (int i = 0; i < 64; i++)
        op.cap_tags[i] = !round[1];
      if (round[1])
        issue(scattered(1'b1, 8, 1'b0, 128, TAGGED + 64'hE8_0000 + 64'(round) * 64'h1000, 1));
      issue(op);
      if (!round[1])
        issue(scattered(1'b1, 4, 1'b0, 256, TAGGED + 64'hE8_0000 + 64'(round) * 64'h1000, 1));
      issue(scattered(1'b0, 16, 1'b1, 64, TAGGED + 64'hE8_0000 + 64'(round) * 64'h1000, 1));
    end
    wait_idle();

    // Another lane holds the tag-change token for the capability store long
    // enough for the store's number to come round again to a later store,
    // and the capability store must not wait for that later one. Five
    // operations a round move the capability store through every operation
    // number.
    $display("capability store stopped by another lane's token, a later store on the first one's number");
    token_other_percent = 100;
    token_other_cycles = 80;
    for (int round = 0; round < 4; round++) begin
      issue(make_op(KIND_UNIT, 1'b1, 8, 1'b0, 16, UNTAGGED + 64'h4_0000, '0));
      issue(scattered(1'b1, 16, 1'b1, 8, UNTAGGED + 64'h4_0000, 1));
      issue(make_op(KIND_UNIT, 1'b0, 8, 1'b0, 8, UNTAGGED + 64'h5_0000, '0));
      issue(make_op(KIND_UNIT, 1'b0, 8, 1'b0, 8, UNTAGGED + 64'h5_0000, '0));
      issue(make_op(KIND_UNIT, 1'b1, 8, 1'b0, 16, UNTAGGED + 64'h4_0000, '0));
    end
    wait_idle();
    token_other_percent = 5;
    token_other_cycles = 20;

    // The lane's words of each store lie on two or three of four lines, so a
    // store meets the one before it on some lines and misses others. The merged line sets come 1 to
    // 12 cycles after the lane's, some with another lane's line added.
    $display("indexed data stores meeting on some lines, the line sets late");
    l1_ready_percent = 70;
    lines_delay_min = 1;
    lines_delay_max = 12;
    lines_extra_percent = 30;
    for (int k = 0; k < 12; k++) begin
      int first = $urandom_range(3, 0);
      op = make_op(KIND_INDEXED, 1'b1, 8, 1'b0, 32, UNTAGGED + 64'h6_0000, '0);
      for (int i = 0; i < 32; i++)
        op.index[i] = 64'((first + i % 2 + i / 16) % 4) * 64'h400 + 64'(i % 16) * 8;
      issue(op);
    end
    wait_idle();
    l1_ready_percent = 100;
    lines_delay_min = 2;
    lines_delay_max = 2;
    lines_extra_percent = 0;

    $display("unit-stride store, then loads of the same rows");
    issue(make_op(KIND_UNIT, 1'b1, 4, 1'b0, 256, UNTAGGED + 64'h3_0000, '0));
    issue(make_op(KIND_STRIDED, 1'b0, 4, 1'b0, 256, UNTAGGED + 64'h3_0000, 64'd4));
    issue(make_op(KIND_UNIT, 1'b1, 4, 1'b0, 256, UNTAGGED + 64'h3_0000, '0));
    issue(make_op(KIND_UNIT, 1'b0, 4, 1'b0, 256, UNTAGGED + 64'h3_0000, '0));
    wait_idle();

    order_line_clear(1);
    order_line_clear(6);
    order_apart_stores();
    order_apart_messages();
  endtask

  // Another lane's element of a capability store sets the tag of this lane's
  // granule in a later row of a line. The row-0 element of a later whole-line
  // store clears that granule too, in its one tag write, so it must wait in
  // E4 on the row's block in the earlier store's line set, not on its own.
  task automatic order_line_clear(int row);
    operation earlier;
    operation store;
    bit [63:0] line;
    bit [63:0] granule;
    line = ((TAGGED + 64'hF0_0000) >> 10) + 64'(row);
    granule = (line << 6) + 64'(8 * row);
    $display("whole-line data store behind another lane's capability store to its row %0d", row);

    // Tag the line but for the granule that the capability store sets
    set_line_tags(line, 1'b1);
    controller_tags[granule] = 1'b0;
    acknowledged_tags[granule] = 1'b0;
    first_write_cycle.delete(granule);

    // The capability store's own element writes an untagged capability elsewhere
    earlier = make_op(KIND_INDEXED, 1'b1, 16, 1'b1, 1, UNTAGGED + 64'h7_0340, '0);
    earlier.cap_tags[0] = 1'b0;
    earlier.other_lines = line_bits((line << 10) + 64'(128 * row));
    earlier.other_changes[granule] = 1'b1;
    earlier.other_req_at = UNTIL_RELEASED;
    earlier.other_done_at = UNTIL_RELEASED;
    expected_tags[granule] = 1'b1;
    issue(earlier);
    store = make_op(KIND_UNIT, 1'b1, 8, 1'b0, 128, line << 10, '0);
    issue(store);

    // Let the later store meet the merged line set
    while (earlier.lines_visible < 0 || earlier.lines_visible > cycle)
      @(negedge clk);
    tick(24);

    // Accept the other lane's data, and set its tag after the line's invalidation round
    earlier.other_req_at = cycle;
    other_set_line = line;
    other_set_granule = granule;
    other_set_pending = 1'b1;
    invalidations.push_back(line);
    send_message(TRSP_INVALIDATE, line, '0, 1'b0);
    while (other_set_pending)
      @(negedge clk);
    tick(4);
    earlier.other_done_at = cycle;
    wait_idle();

    // Check that the clear came, and only after the capability store completed
    if (!first_write_cycle.exists(granule))
      fail($sformatf("whole-line store op %0d sent no tag write of granule %h", store.serial, granule));
    else begin
      $display("granule %h: capability store op %0d complete in cycle %0d, first tag write of the granule in cycle %0d",
               granule, earlier.serial, earlier.done_visible, first_write_cycle[granule]);
      if (first_write_cycle[granule] < earlier.done_visible)
        fail($sformatf("whole-line store op %0d cleared granule %h before capability store op %0d completed",
                       store.serial, granule, earlier.serial));
    end
  endtask

  // Strided stores of stride 24 placed 1 KiB and 2 KiB after an earlier one
  // write no common byte with it (remainders 16 and 8), so they proceed while
  // another lane still holds the earlier store's requests
  task automatic order_apart_stores();
    operation earlier;
    operation later[2];
    bit [63:0] base;
    int start;
    base = UNTAGGED + 64'h8_0000;
    $display("strided data stores apart from an earlier one whose requests another lane holds");
    earlier = make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 128, base, 64'd24);
    earlier.other_req_at = UNTIL_RELEASED;
    earlier.other_done_at = UNTIL_RELEASED;
    issue(earlier);
    for (int k = 0; k < 2; k++) begin
      later[k] = make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 128, base + 64'(k + 1) * 64'h400, 64'd24);
      issue(later[k]);
    end

    // Release the earlier store once both reach the L1, or after 200 cycles
    start = cycle;
    while ((later[0].first_request < 0 || later[1].first_request < 0) && cycle < start + 200)
      @(negedge clk);
    earlier.other_req_at = cycle;
    earlier.other_done_at = cycle;
    wait_idle();

    // Check that both had L1 requests accepted before the earlier store's seq_req_done
    for (int k = 0; k < 2; k++) begin
      $display("store op %0d, %0d bytes on: first L1 request in cycle %0d, seq_req_done of op %0d in cycle %0d",
               later[k].serial, 1024 * (k + 1), later[k].first_request, earlier.serial, earlier.req_visible);
      if (later[k].first_request < 0 || later[k].first_request >= earlier.req_visible)
        fail($sformatf("strided store op %0d apart from op %0d waited for its requests in every lane",
                       later[k].serial, earlier.serial));
    end
  endtask

  // A store that meets an earlier one on bytes stays held under apart
  // messages that name another operation, a load or a free number, or that
  // name it without the earlier store's bit
  task automatic order_apart_messages();
    operation load;
    operation earlier;
    operation store;
    bit [63:0] base;
    bit [3:0] earlier_bit;
    base = UNTAGGED + 64'hA_0000;
    $display("strided data store held by an earlier one under apart messages that must not release it");

    // Another lane keeps the load in flight, away from the stores
    load = make_op(KIND_INDEXED, 1'b0, 8, 1'b0, 1, UNTAGGED + 64'h9_0000, '0);
    load.other_done_at = UNTIL_RELEASED;
    earlier = make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 128, base, 64'd24);
    earlier.other_req_at = UNTIL_RELEASED;
    earlier.other_done_at = UNTIL_RELEASED;

    // Start 43 strides on, so that element i writes the word of the earlier store's element i + 43
    store = make_op(KIND_STRIDED, 1'b1, 8, 1'b0, 128, base + 64'd1032, 64'd24);
    issue(load);
    issue(earlier);
    issue(store);

    // Wait until the later store is held in E4
    while (!earlier.req_seen)
      @(negedge clk);
    tick(10);

    // Send each message, a few cycles apart
    earlier_bit = 4'b0001 << earlier.opn;
    inject_apart(2'(store.opn + 1), earlier_bit);
    tick(4);
    inject_apart(2'(load.opn), earlier_bit);
    tick(4);
    inject_apart(2'(store.opn), ~earlier_bit);
    tick(4);
    inject_apart(2'(store.opn), 4'b0000);
    tick(20);
    $display("store op %0d: %s L1 request before the release of op %0d", store.serial,
             store.first_request < 0 ? "no" : "an", earlier.serial);
    if (store.first_request >= 0)
      fail($sformatf("store op %0d reached the L1 in cycle %0d, released by an apart message without the bit of op %0d",
                     store.serial, store.first_request, earlier.serial));
    earlier.other_req_at = cycle;
    earlier.other_done_at = cycle;
    load.other_done_at = cycle;
    wait_idle();
  endtask

  // Random mix, each store on its own region and loads anywhere, but a
  // strided store may have a partner near it
  task automatic run_random();
    operation op;
    bit [63:0] region;
    int choice;
    int w;
    int vl;
    int stores;
    loose_timing();
    stores = 0;
    for (int n = 0; n < 40; n++) begin
      choice = $urandom_range(9, 0);
      w = 1 << $urandom_range(3, 0);
      vl = $urandom_range(1024 / w, 0);
      region = TAGGED + 64'h100_0000 + 64'($urandom_range(stores, 0)) * 64'h1_0000;
      case (choice)
        0: op = make_op(KIND_UNIT, 1'b0, w, 1'b0, vl, region + 64'(w * $urandom_range(64, 0)), '0);
        1: op = make_op(KIND_STRIDED, 1'b0, w, 1'b0, vl, region + 64'h8000, 64'(w * $urandom_range(4, 1)) * ($urandom_range(1, 0) ? 64'd1 : -64'd1));
        2: op = scattered(1'b0, w, 1'b0, 1 << $urandom_range(10 - $clog2(w), 0), region, $urandom_range(4, 1));
        3: op = make_op(KIND_UNIT, 1'b0, 16, 1'b1, $urandom_range(64, 0), region, '0);
        4: op = make_op(KIND_STRIDED, 1'b0, 16, 1'b1, $urandom_range(64, 0), region, 64'(16 * $urandom_range(4, 1)));
        5: op = scattered(1'b0, 16, 1'b1, 1 << $urandom_range(6, 0), region, $urandom_range(4, 1));
        6: begin
          op = make_op(KIND_UNIT, 1'b1, w, 1'b0, vl, UNTAGGED + 64'h100_0000 + 64'(n) * 64'h1_0000 + 64'(w * $urandom_range(64, 0)), '0);
        end
        7: begin
          stores++;
          region = TAGGED + 64'h100_0000 + 64'(stores) * 64'h1_0000;
          if ($urandom_range(3, 0) == 0)
            op = make_op(KIND_STRIDED, 1'b1, w, 1'b0, vl, region + 64'h8000, -64'(w * $urandom_range(4, 1)));
          else
            op = make_op(KIND_STRIDED, 1'b1, w, 1'b0, vl, region, 64'(w * $urandom_range(4, 1)));
        end
        8: begin
          stores++;
          region = TAGGED + 64'h100_0000 + 64'(stores) * 64'h1_0000;
          op = scattered(1'b1, w, 1'b0, 1 << $urandom_range(10 - $clog2(w), 0), region, $urandom_range(4, 1));
        end
        default: begin
          stores++;
          region = TAGGED + 64'h100_0000 + 64'(stores) * 64'h1_0000;
          op = scattered(1'b1, 16, 1'b1, 1 << $urandom_range(6, 0), region, $urandom_range(4, 1));
        end
      endcase

      // Cut the bounds, mask, or fail the whole operation now and then
      if ($urandom_range(4, 0) == 0)
        op.top = {1'b0, op.base} + 65'($urandom_range(op.kind == KIND_UNIT ? 1024 : 3072, 0));
      if ($urandom_range(3, 0) == 0)
        random_mask(op, $urandom_range(100, 0));
      if ($urandom_range(19, 0) == 0)
        op.cap_tag = 1'b0;
      op.gap = $urandom_range(3, 0) == 0 ? $urandom_range(20, 0) : 0;

      // Let the other lanes report some operations late
      if ($urandom_range(3, 0) == 0)
        op.other_lag = $urandom_range(20, 1);
      issue(op);

      // Follow a strided store with one of its stride and width from a start
      // up to 3 KiB on, which writes no common byte with it or meets it
      if (choice == 7 && $urandom_range(1, 0) == 1) begin
        op = make_op(KIND_STRIDED, 1'b1, op.w, 1'b0, $urandom_range(1024 / op.w, 0),
                     op.base + 64'(op.w * $urandom_range(3072 / op.w, 0)), op.stride);
        op.other_lag = $urandom_range(20, 0);
        issue(op);
      end
    end
    wait_idle();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    reset_request = 4;
    while (high_count < 2)
      @(negedge clk);
    case (test_name)
      "workload": run_workload();
      "loads": run_loads();
      "stores": run_stores();
      "faults": run_faults();
      "timing": run_timing();
      "misses": run_misses();
      "invalidate": run_invalidate();
      "reset": run_reset();
      "longmiss": run_longmiss();
      "twofaults": run_twofaults();
      "order": run_order();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
