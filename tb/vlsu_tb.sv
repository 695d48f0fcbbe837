// VLSU top-level testbench

`timescale 1ns / 1ps

module vlsu_tb;

  import vlsu_pkg::*;

  // memory map, as in model/gen_cases.py
  localparam logic [63:0] DATA_BASE = 64'h0010_0000;
  localparam logic [63:0] GUARD_ABOVE = 64'h0020_0000;
  localparam logic [63:0] TAGGED_BASE = 64'h0018_0000;
  localparam logic [63:0] TAGGED_TOP = 64'h0019_0000;

  // capability table rows
  localparam int CAP_DATA = 0;
  localparam int CAP_WHOLE = 8;
  localparam int CAP_RANGE_EDGE = 10;
  localparam int CAP_SMALL = 11;
  localparam int CAP_NEAR_TOP = 7;
  localparam int CAP_WIDE_EXPONENT = 12;

  // A row the model's table lacks: bounds [0x0000_1234_5678_0000,
  // 0x0000_1234_567a_0000), unsealed, every permission, address
  // 0x0000_1234_5678_8000, as model/cap.py encodes it
  localparam int CAP_HIGH_WINDOW = 13;
  localparam logic [263:0] CAP_HIGH_WINDOW_ROW = {128'h003c_1fff_fc00_0005_0000_1234_5678_8000, 1'b1,
                                                  64'h0000_1234_5678_0000, 65'h0_0000_1234_567a_0000, 6'b111100};

  // vector groups
  localparam int GROUP_LOADS = 1;
  localparam int GROUP_INDEX_WIDTHS = 2;
  localparam int GROUP_STORES = 3;
  localparam int GROUP_TAGGED_STORES = 4;
  localparam int GROUP_CAPABILITY = 5;
  localparam int GROUP_CAUSES = 6;
  localparam int GROUP_FAULT_ONLY_FIRST = 7;
  localparam int GROUP_TWO_SLOT_FAULTS = 8;
  localparam int GROUP_RANDOM = 9;

  localparam int NO_ELEMENT = 'h7FF;

  // ---------------------------------------------------------------------------
  // Clock, resets and ports

  real period_ns;
  logic clk = 1'b0;
  bit clk_stopped = 0;
  // Both resets fall 0.1 ns after time 0, before the first clock edge, so
  // that an asynchronous reset pin sees an edge: a gate-level model of the
  // reset synchronizers that samples its pins only on their edges otherwise
  // starts from a random state until the first clock edge.
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = clk_stopped ? 1'b0 : ~clk;
  end

  logic clk_div_phase;
  logic tc_active;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Scan inputs in functional mode
  // scan_en stays at 0, so no register may take a scan input: every scan
  // input gets a new pseudo-random bit at each falling clk edge, from a
  // generator of its own that leaves the bench's random sequence alone. On a
  // netlist the checks then pass only if no scan input reaches a register,
  // as the functional mode's false path from the scan inputs states
  // (flow/top/func.sdc).
  logic [63:0] scan_random = 64'h9e37_79b9_7f4a_7c15;
  always @(negedge clk) begin
    if (!scan_en) begin
      for (int bit_index = 0; bit_index < SCAN_CHAINS; bit_index++) begin
        scan_random = {scan_random[62:0], scan_random[63] ^ scan_random[62] ^ scan_random[60] ^ scan_random[59]};
        scan_in[bit_index] <= scan_random[0];
      end
    end
  end

  logic iss_valid = 1'b0;
  logic iss_ready;
  logic [1:0] iss_kind = '0;
  logic iss_store = 1'b0;
  logic [1:0] iss_eew = '0;
  logic iss_cap_elem = 1'b0;
  logic iss_masked = 1'b0;
  logic iss_fof = 1'b0;
  logic [10:0] iss_vl = '0;
  logic [63:0] iss_stride = '0;
  logic [127:0] iss_cap = '0;
  logic iss_cap_tag = 1'b0;
  logic iss_cpl_valid;
  logic [10:0] iss_cpl_vl;
  logic iss_cpl_fault;
  logic [3:0] iss_cpl_cause;
  logic [10:0] iss_cpl_elem;

  logic [15:0] vrf_in_valid = '0;
  logic [15:0] vrf_in_ready;
  logic [16*64-1:0] vrf_in_index = '0;
  logic [16*64-1:0] vrf_in_data = '0;
  logic [16*8-1:0] vrf_in_mask = '0;
  logic [15:0] vrf_in_tag = '0;
  logic [15:0] vrf_out_valid;
  logic [16*64-1:0] vrf_out_data;
  logic [16*8-1:0] vrf_out_be;
  logic [15:0] vrf_out_tag;
  logic [16*2-1:0] vrf_out_opn;
  logic [16*11-1:0] vrf_out_elem;

  logic [15:0] l1_req_valid;
  logic [15:0] l1_req_ready;
  logic [16*64-1:0] l1_req_addr;
  logic [15:0] l1_req_we;
  logic [16*8-1:0] l1_req_be;
  logic [16*64-1:0] l1_req_wdata;
  logic [16*4-1:0] l1_req_id;
  logic [15:0] l1_req_gen;
  logic [15:0] l1_req_pair;
  logic [15:0] l1_rsp_valid = '0;
  logic [16*4-1:0] l1_rsp_id = '0;
  logic [15:0] l1_rsp_gen = '0;
  logic [16*64-1:0] l1_rsp_rdata = '0;

  logic tc_req_valid;
  logic tc_req_ready = 1'b0;
  logic [1:0] tc_req_kind;
  logic [42:0] tc_req_line;
  logic [63:0] tc_req_mask;
  logic [63:0] tc_req_value;
  logic tc_req_gen;
  logic tc_rsp_valid = 1'b0;
  logic tc_rsp_ready;
  logic [1:0] tc_rsp_kind = '0;
  logic [42:0] tc_rsp_line = '0;
  logic [63:0] tc_rsp_data = '0;
  logic tc_rsp_gen = 1'b0;

  logic ctl_awvalid = 1'b0;
  logic ctl_awready;
  logic [11:0] ctl_awaddr = '0;
  logic ctl_wvalid = 1'b0;
  logic ctl_wready;
  logic [31:0] ctl_wdata = '0;
  logic [3:0] ctl_wstrb = '0;
  logic ctl_bvalid;
  logic ctl_bready = 1'b1;
  logic [1:0] ctl_bresp;
  logic ctl_arvalid = 1'b0;
  logic ctl_arready;
  logic [11:0] ctl_araddr = '0;
  logic ctl_rvalid;
  logic ctl_rready = 1'b1;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;

  vlsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .clk_div_phase(clk_div_phase),
    .tc_active(tc_active),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_kind(iss_kind),
    .iss_store(iss_store),
    .iss_eew(iss_eew),
    .iss_cap_elem(iss_cap_elem),
    .iss_masked(iss_masked),
    .iss_fof(iss_fof),
    .iss_vl(iss_vl),
    .iss_stride(iss_stride),
    .iss_cap(iss_cap),
    .iss_cap_tag(iss_cap_tag),
    .iss_cpl_valid(iss_cpl_valid),
    .iss_cpl_vl(iss_cpl_vl),
    .iss_cpl_fault(iss_cpl_fault),
    .iss_cpl_cause(iss_cpl_cause),
    .iss_cpl_elem(iss_cpl_elem),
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
    .l1_rsp_rdata(l1_rsp_rdata),
    .tc_req_valid(tc_req_valid),
    .tc_req_ready(tc_req_ready),
    .tc_req_kind(tc_req_kind),
    .tc_req_line(tc_req_line),
    .tc_req_mask(tc_req_mask),
    .tc_req_value(tc_req_value),
    .tc_req_gen(tc_req_gen),
    .tc_rsp_valid(tc_rsp_valid),
    .tc_rsp_ready(tc_rsp_ready),
    .tc_rsp_kind(tc_rsp_kind),
    .tc_rsp_line(tc_rsp_line),
    .tc_rsp_data(tc_rsp_data),
    .tc_rsp_gen(tc_rsp_gen),
    .ctl_awvalid(ctl_awvalid),
    .ctl_awready(ctl_awready),
    .ctl_awaddr(ctl_awaddr),
    .ctl_wvalid(ctl_wvalid),
    .ctl_wready(ctl_wready),
    .ctl_wdata(ctl_wdata),
    .ctl_wstrb(ctl_wstrb),
    .ctl_bvalid(ctl_bvalid),
    .ctl_bready(ctl_bready),
    .ctl_bresp(ctl_bresp),
    .ctl_arvalid(ctl_arvalid),
    .ctl_arready(ctl_arready),
    .ctl_araddr(ctl_araddr),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rready(ctl_rready),
    .ctl_rdata(ctl_rdata),
    .ctl_rresp(ctl_rresp)
  );

  // ---------------------------------------------------------------------------
  // Knobs of the environment

  int l1_ready_percent = 100;
  int l1_latency_min = REQ_ENTRIES / 2;
  int l1_latency_max = REQ_ENTRIES / 2;
  int tc_ready_percent = 100;
  int tc_latency_min = 3;
  int tc_latency_max = 3;
  int slow_latency = 300;
  int rf_valid_percent = 100;
  int issue_gap_percent = 0;

  // register-file ports whose input beats the run holds back
  logic [15:0] rf_hold = '0;
  bit slow_lines [logic [63:0]];

  longint cycle = 0;
  longint cycle_limit = 200000;
  int stall_limit = 4000;
  longint last_progress = 0;

  // ---------------------------------------------------------------------------
  // Checks and reporting

  int errors = 0;
  int check_errors = 0;
  int printed = 0;
  string check_name = "setup";

  function automatic void fail(string message);
    errors++;
    check_errors++;
    if (printed < 60) begin
      $display("ERROR [%s] cycle %0d: %s", check_name, cycle, message);
      printed++;
    end
  endfunction

  function automatic void begin_check(string name);
    check_name = name;
    check_errors = 0;
  endfunction

  function automatic void end_check(string detail);
    $display("check %-34s %s%s", check_name, check_errors == 0 ? "PASS" : $sformatf("FAIL (%0d errors)", check_errors),
             detail == "" ? "" : {"  ", detail});
    check_name = "between checks";
  endfunction

  // ---------------------------------------------------------------------------
  // Capability table and operation vectors from the model

  logic [263:0] cap_table [0:15];
  logic [575:0] op_table [0:511];
  int op_table_size = 0;

  function automatic logic [127:0] cap_word(int c);
    return cap_table[c][263:136];
  endfunction

  function automatic bit cap_tag_of(int c);
    return cap_table[c][135];
  endfunction

  function automatic logic [63:0] cap_base(int c);
    return cap_table[c][134:71];
  endfunction

  function automatic logic [64:0] cap_top(int c);
    return cap_table[c][70:6];
  endfunction

  function automatic bit cap_perm_load(int c);
    return cap_table[c][5];
  endfunction

  function automatic bit cap_perm_store(int c);
    return cap_table[c][4];
  endfunction

  function automatic bit cap_perm_load_cap(int c);
    return cap_table[c][3];
  endfunction

  function automatic bit cap_perm_store_cap(int c);
    return cap_table[c][2];
  endfunction

  function automatic bit cap_sealed(int c);
    return cap_table[c][1];
  endfunction

  // ---------------------------------------------------------------------------
  // Operations

  typedef struct {
    logic [1:0] kind;
    bit store;
    logic [1:0] eew;
    bit cap_elem;
    bit masked;
    bit fof;
    int vl;
    int cap;
    logic [63:0] address;
    logic [63:0] stride;
    logic [63:0] index_base;
    logic [63:0] index_step;
    int bad_element;
    logic [63:0] bad_index;
    logic [63:0] mask_pattern;
    logic [63:0] tag_pattern;
    int seed;
    bit vector;
    bit vector_fault;
    logic [3:0] vector_cause;
    int vector_vl;
    int vector_elem;
    int vector_passing;
    bit fault;
    logic [3:0] cause;
    int result_vl;
    int elem;
    int passing;
    int beats_left;
    int opn;
    longint issued_at;
    longint completed_at;
    bit done;
  } op_t;

  op_t ops[$];
  logic [63:0] index_override [longint];

  function automatic op_t blank_op();
    op_t op;
    op.kind = KIND_UNIT;
    op.store = 0;
    op.eew = 2'd3;
    op.cap_elem = 0;
    op.masked = 0;
    op.fof = 0;
    op.vl = 16;
    op.cap = CAP_DATA;
    op.address = DATA_BASE;
    op.stride = 64'd8;
    op.index_base = '0;
    op.index_step = 64'd8;
    op.bad_element = NO_ELEMENT;
    op.bad_index = '0;
    op.mask_pattern = '1;
    op.tag_pattern = '0;
    op.seed = $urandom_range(65535);
    op.vector = 0;
    op.vector_fault = 0;
    op.vector_cause = '0;
    op.vector_vl = 0;
    op.vector_elem = 0;
    op.vector_passing = 0;
    op.fault = 0;
    op.cause = '0;
    op.result_vl = 0;
    op.elem = 0;
    op.passing = 0;
    op.beats_left = 0;
    op.opn = -1;
    op.issued_at = -1;
    op.completed_at = -1;
    op.done = 0;
    return op;
  endfunction

  function automatic op_t vector_op(int row);
    op_t op = blank_op();
    logic [575:0] v = op_table[row];
    op.kind = v[567:566];
    op.store = v[565];
    op.eew = v[564:563];
    op.cap_elem = v[562];
    op.masked = v[561];
    op.fof = v[560];
    op.vl = int'(v[559:544]);
    op.cap = int'(v[543:536]);
    op.address = v[535:472];
    op.stride = v[471:408];
    op.index_base = v[407:344];
    op.index_step = v[343:280];
    op.bad_element = int'(v[279:264]);
    op.bad_index = v[263:200];
    op.mask_pattern = v[199:136];
    op.tag_pattern = v[135:72];
    op.seed = int'(v[71:56]);
    op.vector = 1;
    op.vector_fault = v[52];
    op.vector_cause = v[51:48];
    op.vector_vl = int'(v[47:32]);
    op.vector_elem = int'(v[31:16]);
    op.vector_passing = int'(v[15:0]);
    return op;
  endfunction

  function automatic int op_width(int n);
    return ops[n].cap_elem ? 16 : (1 << ops[n].eew);
  endfunction

  function automatic bit op_active(int n, int i);
    return !ops[n].masked || ops[n].mask_pattern[i % 64];
  endfunction

  function automatic bit op_store_tag(int n, int i);
    return ops[n].tag_pattern[i % 64];
  endfunction

  function automatic logic [63:0] op_index(int n, int i);
    longint key = longint'(n) * 2048 + longint'(i);
    if (index_override.exists(key)) return index_override[key];
    if (i == ops[n].bad_element) return ops[n].bad_index;
    return ops[n].index_base + ops[n].index_step * 64'(i);
  endfunction

  function automatic logic [63:0] op_address(int n, int i);
    case (ops[n].kind)
      KIND_UNIT: return ops[n].address + 64'(i) * 64'(op_width(n));
      KIND_STRIDED: return ops[n].address + 64'(i) * ops[n].stride;
      default: return ops[n].address + op_index(n, i);
    endcase
  endfunction

  function automatic logic [3:0] op_cause(int n);
    int c = ops[n].cap;
    if (ops[n].kind == KIND_RESERVED) return CAUSE_ILLEGAL;
    if (!cap_tag_of(c)) return CAUSE_TAG;
    if (cap_sealed(c)) return CAUSE_SEAL;
    if (!ops[n].store && !cap_perm_load(c)) return CAUSE_PERM_LOAD;
    if (ops[n].store && !cap_perm_store(c)) return CAUSE_PERM_STORE;
    return CAUSE_NONE;
  endfunction

  function automatic logic [3:0] element_cause(int n, int i);
    int c = ops[n].cap;
    int w = op_width(n);
    logic [63:0] a = op_address(n, i);
    logic [64:0] last = {1'b0, a} + 65'(w);
    logic [3:0] common = op_cause(n);
    if (common != CAUSE_NONE) return common;
    if (ops[n].store && ops[n].cap_elem && op_store_tag(n, i) && !cap_perm_store_cap(c)) return CAUSE_PERM_STORE_CAP;
    if ((a & 64'(w - 1)) != 0) return CAUSE_ALIGN;
    if (last > 65'h20_0000_0000_0000) return CAUSE_RANGE;
    if (a < cap_base(c) || last > cap_top(c)) return CAUSE_BOUNDS;
    return CAUSE_NONE;
  endfunction

  function automatic logic [7:0] register_byte(int seed, int position);
    return 8'(seed + position * 37 + (position >> 8) * 11);
  endfunction

  function automatic logic [63:0] register_word(int seed, int position);
    logic [63:0] word;
    for (int b = 0; b < 8; b++) word[8*b +: 8] = register_byte(seed, position + b);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Memories: the L1's, the tag controller's and the scoreboard's own

  logic [63:0] l1_mem [logic [63:0]];
  logic [63:0] tc_tags [logic [63:0]];
  logic [63:0] shadow_mem [logic [63:0]];
  logic [63:0] shadow_tags [logic [63:0]];

  function automatic logic [63:0] initial_word(logic [63:0] word_address);
    return (word_address * 64'h9E37_79B9_7F4A_7C15) ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  function automatic logic [63:0] initial_tags(logic [63:0] line);
    logic [63:0] pattern = 64'h96C3_5AF0_0FA5_3C69;
    int shift = int'(line[5:0]);
    if (line < (TAGGED_BASE >> 10) || line >= (TAGGED_TOP >> 10)) return '0;
    if (shift == 0) return pattern;
    return (pattern << shift) | (pattern >> (64 - shift));
  endfunction

  function automatic logic [63:0] l1_word(logic [63:0] word_address);
    return l1_mem.exists(word_address) ? l1_mem[word_address] : initial_word(word_address);
  endfunction

  function automatic logic [63:0] shadow_word(logic [63:0] word_address);
    return shadow_mem.exists(word_address) ? shadow_mem[word_address] : initial_word(word_address);
  endfunction

  function automatic logic [63:0] tc_line(logic [63:0] line);
    return tc_tags.exists(line) ? tc_tags[line] : initial_tags(line);
  endfunction

  function automatic logic [63:0] shadow_line(logic [63:0] line);
    return shadow_tags.exists(line) ? shadow_tags[line] : initial_tags(line);
  endfunction

  function automatic logic [7:0] shadow_byte(logic [63:0] address);
    logic [63:0] word = shadow_word(address >> 3);
    return word[8*address[2:0] +: 8];
  endfunction

  function automatic void shadow_write_byte(logic [63:0] address, logic [7:0] value);
    logic [63:0] word = shadow_word(address >> 3);
    word[8*address[2:0] +: 8] = value;
    shadow_mem[address >> 3] = word;
  endfunction

  function automatic bit shadow_tag(logic [63:0] address);
    logic [63:0] tags = shadow_line(address >> 10);
    return tags[address[9:4]];
  endfunction

  function automatic void shadow_set_tag(logic [63:0] address, bit value);
    logic [63:0] tags = shadow_line(address >> 10);
    tags[address[9:4]] = value;
    shadow_tags[address >> 10] = tags;
  endfunction

  function automatic bit tc_tag(logic [63:0] address);
    logic [63:0] tags = tc_line(address >> 10);
    return tags[address[9:4]];
  endfunction

  // environment writes, applied to the L1, the controller and the scoreboard alike
  function automatic void preset_word(logic [63:0] address, logic [63:0] value);
    l1_mem[address >> 3] = value;
    shadow_mem[address >> 3] = value;
  endfunction

  function automatic void preset_tag(logic [63:0] address, bit value);
    logic [63:0] tags = tc_line(address >> 10);
    tags[address[9:4]] = value;
    tc_tags[address >> 10] = tags;
    shadow_tags[address >> 10] = tags;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard queues

  typedef struct {
    int op;
    int elem;
    logic [63:0] data;
    logic [7:0] required;
    logic [7:0] allowed;
    bit tag;
    bit check_tag;
    bit alternate;
    logic [63:0] alt_data;
    bit alt_tag;
    logic [63:0] address;
  } beat_t;

  typedef struct {
    logic [63:0] index;
    logic [63:0] data;
    logic [7:0] mask;
    bit tag;
  } input_t;

  beat_t expected_beats [16][$];
  input_t input_beats [16][$];
  int issue_queue[$];
  int inflight[$];

  // words and lines that in-flight operations may touch
  int permit_word [logic [63:0]];
  int permit_line [logic [63:0]];

  function automatic bit permitted(int number);
    return inflight.size() > 0 && number >= inflight[0];
  endfunction

  // Tag changes of each granule in issue order, as the scoreboard works
  // them out. Granules that another agent changes, or whose tag one
  // operation's elements leave in an order of the unit's choosing, are not
  // followed.
  typedef struct {
    int op;
    bit value;
    longint early_at;
  } tag_step_t;

  tag_step_t tag_steps [logic [63:0]][$];
  logic [63:0] op_tag_granules [int][$];

  // stores in flight on each granule, oldest first
  int granule_writers [logic [63:0]][$];
  logic [63:0] op_granules [int][$];
  bit tag_order_free [logic [63:0]];
  bit tag_order_foreign [logic [63:0]];

  // Note the tag changes of store n, before the scoreboard applies it
  function automatic void expect_tag_steps(int n, logic [3:0] causes[]);
    int w = op_width(n);
    bit value_of [logic [63:0]];
    bit mixed [logic [63:0]];
    for (int i = 0; i < ops[n].vl; i++) begin
      if (causes[i] == CAUSE_NONE && op_active(n, i)) begin
        logic [63:0] a = op_address(n, i);
        bit tag = ops[n].cap_elem ? op_store_tag(n, i) : 1'b0;
        for (logic [63:0] g = a >> 4; g <= (a + 64'(w) - 1) >> 4; g++) begin
          if (value_of.exists(g) && value_of[g] != tag) mixed[g] = 1;
          value_of[g] = tag;
        end
      end
    end
    foreach (value_of[g]) begin
      granule_writers[g].push_back(n);
      op_granules[n].push_back(g);
      if (tag_order_foreign.exists(g) || tag_order_free.exists(g)) continue;
      if (mixed.exists(g)) begin
        tag_order_free[g] = 1;
        tag_steps.delete(g);
      end else if (shadow_tag(g << 4) != value_of[g]) begin
        tag_step_t step;
        step.op = n;
        step.value = value_of[g];
        step.early_at = -1;
        tag_steps[g].push_back(step);
        op_tag_granules[n].push_back(g);
      end
    end
  endfunction

  // A tag write of a granule is its next change in issue order, or writes
  // the value already in place. The latter comes from a store issued before
  // the one whose change is next, or is a later store's change that came
  // early, which leaves that store's own change missing at its completion.
  function automatic void take_tag_step(logic [42:0] line, logic [63:0] g, bit value);
    if (!tag_steps.exists(g)) return;
    if (tag_steps[g][0].value == value) begin
      void'(tag_steps[g].pop_front());
      if (tag_steps[g].size() == 0) tag_steps.delete(g);
      return;
    end
    if (!granule_writers.exists(g) || granule_writers[g][0] >= tag_steps[g][0].op)
      fail($sformatf("tag write of line %h writes %0d to granule %016h ahead of op %0d's change of it to %0d, and no earlier store in flight writes that granule",
                     line, value, g << 4, tag_steps[g][0].op, tag_steps[g][0].value));
    foreach (tag_steps[g][k]) begin
      if (tag_steps[g][k].value == value) begin
        if (tag_steps[g][k].early_at < 0) tag_steps[g][k].early_at = cycle;
        break;
      end
    end
  endfunction

  // Every tag change of a completing store came after the earlier ones
  function automatic void check_tag_steps(int n);
    foreach (op_tag_granules[n][k]) begin
      logic [63:0] g = op_tag_granules[n][k];
      while (tag_steps.exists(g) && tag_steps[g][0].op == n) begin
        tag_step_t step = tag_steps[g].pop_front();
        if (tag_steps[g].size() == 0) tag_steps.delete(g);
        fail($sformatf("op %0d completed without a tag write of granule %016h to %0d after the earlier stores' changes of it%s",
                       n, g << 4, step.value,
                       step.early_at >= 0 ? $sformatf(" (one came early, in cycle %0d)", step.early_at) : ""));
      end
    end
    op_tag_granules.delete(n);
    foreach (op_granules[n][k]) begin
      logic [63:0] g = op_granules[n][k];
      if (granule_writers.exists(g) && granule_writers[g].size() > 0 && granule_writers[g][0] == n)
        void'(granule_writers[g].pop_front());
      if (granule_writers.exists(g) && granule_writers[g].size() == 0) granule_writers.delete(g);
    end
    op_granules.delete(n);
  endfunction

  function automatic void expect_beat(int p, int n, int elem, logic [63:0] data, logic [7:0] required,
                                      logic [7:0] allowed, bit tag, bit check_tag, logic [63:0] address);
    beat_t beat;
    beat.op = n;
    beat.elem = elem;
    beat.data = data;
    beat.required = required;
    beat.allowed = allowed;
    beat.tag = tag;
    beat.check_tag = check_tag;
    beat.alternate = 0;
    beat.alt_data = '0;
    beat.alt_tag = 0;
    beat.address = address;
    expected_beats[p].push_back(beat);
    if (required != 0) ops[n].beats_left++;
  endfunction

  function automatic void give_input(int p, logic [63:0] index, logic [63:0] data, logic [7:0] mask, bit tag);
    input_t beat;
    beat.index = index;
    beat.data = data;
    beat.mask = mask;
    beat.tag = tag;
    input_beats[p].push_back(beat);
  endfunction

  // Work out everything an operation must do, in issue order, against the
  // scoreboard's memory.
  function automatic void on_issue(int n);
    int w = op_width(n);
    int vl = ops[n].vl;
    int first = -1;
    int passing = 0;
    bit trimmed;
    bit load_cap = cap_perm_load_cap(ops[n].cap);
    logic [3:0] causes[];

    ops[n].issued_at = cycle;
    ops[n].beats_left = 0;
    causes = new[vl > 0 ? vl : 1];

    // element checks
    for (int i = 0; i < vl; i++) begin
      causes[i] = CAUSE_NONE;
      if (op_active(n, i)) begin
        causes[i] = element_cause(n, i);
        if (causes[i] != CAUSE_NONE && first < 0) first = i;
        if (causes[i] == CAUSE_NONE) passing++;
      end
    end

    // completion report
    ops[n].passing = passing;
    ops[n].result_vl = vl;
    ops[n].fault = 0;
    ops[n].cause = CAUSE_NONE;
    ops[n].elem = 0;
    if (ops[n].kind == KIND_RESERVED) begin
      ops[n].fault = 1;
      ops[n].cause = CAUSE_ILLEGAL;
      ops[n].passing = 0;
      passing = 0;
      first = 0;
    end else if (first > 0 && ops[n].fof && !ops[n].store) begin
      ops[n].result_vl = first;
    end else if (first >= 0) begin
      ops[n].fault = 1;
      ops[n].cause = causes[first];
      ops[n].elem = first;
    end
    trimmed = ops[n].fof && !ops[n].store && !ops[n].fault && first > 0;

    // agreement with the model's vector
    if (ops[n].vector) begin
      if (ops[n].vector_fault != ops[n].fault || ops[n].vector_vl != ops[n].result_vl ||
          (ops[n].fault && (ops[n].vector_cause != ops[n].cause || ops[n].vector_elem != ops[n].elem)) ||
          (ops[n].kind != KIND_RESERVED && ops[n].vector_passing != passing))
        fail($sformatf("op %0d: bench and model disagree: bench fault %0d cause %0d elem %0d vl %0d passing %0d, model fault %0d cause %0d elem %0d vl %0d passing %0d",
                       n, ops[n].fault, ops[n].cause, ops[n].elem, ops[n].result_vl, passing, ops[n].vector_fault,
                       ops[n].vector_cause, ops[n].vector_elem, ops[n].vector_vl, ops[n].vector_passing));
    end

    if (ops[n].kind == KIND_RESERVED) return;

    // register-file input beats
    if (ops[n].store || ops[n].kind == KIND_INDEXED || ops[n].masked) begin
      if (ops[n].cap_elem) begin
        for (int i = 0; i < vl; i++)
          for (int half = 0; half < 2; half++)
            give_input(2 * (i % 8) + half, op_index(n, i), register_word(ops[n].seed, 16 * i + 8 * half),
                       {7'b0, op_active(n, i)}, half == 0 ? op_store_tag(n, i) : 1'b0);
      end else if (ops[n].kind == KIND_UNIT) begin
        for (int start = 0; start < vl * w; start += 8) begin
          logic [7:0] mask = '0;
          for (int b = 0; b < 8; b += w)
            if (start + b < vl * w) mask[b] = op_active(n, (start + b) / w);
          give_input((start % 128) / 8, '0, register_word(ops[n].seed, start), mask, 1'b0);
        end
      end else begin
        for (int i = 0; i < vl; i++)
          give_input(((i * w) % 128) / 8, op_index(n, i), register_word(ops[n].seed, (i * w) & ~7),
                     {7'b0, op_active(n, i)}, 1'b0);
      end
    end

    // permitted words and lines
    for (int i = 0; i < vl; i++) begin
      if (causes[i] == CAUSE_NONE && op_active(n, i)) begin
        logic [63:0] a = op_address(n, i);
        for (logic [63:0] word = a >> 3; word <= (a + 64'(w) - 1) >> 3; word++) permit_word[word] = n;
        if (ops[n].store || ops[n].cap_elem) permit_line[a >> 10] = n;
      end
    end

    // expected beats of loads
    if (!ops[n].store) begin
      if (ops[n].cap_elem) begin
        for (int i = 0; i < vl; i++) begin
          if (causes[i] == CAUSE_NONE && op_active(n, i)) begin
            logic [63:0] a = op_address(n, i);
            bit tag = shadow_tag(a) & load_cap;
            logic [7:0] required = (trimmed && i >= ops[n].result_vl) ? 8'h00 : 8'hFF;
            expect_beat(2 * (i % 8), n, i, shadow_word(a >> 3), required, 8'hFF, tag, 1'b1, a);
            expect_beat(2 * (i % 8) + 1, n, i, shadow_word((a >> 3) + 1), required, 8'hFF, tag, 1'b1, a + 8);
          end
        end
      end else if (ops[n].kind == KIND_UNIT) begin
        for (int start = 0; start < vl * w; start += 8) begin
          logic [63:0] data = '0;
          logic [7:0] required = '0;
          logic [7:0] allowed = '0;
          for (int b = 0; b < 8; b++) begin
            int e = (start + b) / w;
            if (start + b < vl * w && op_active(n, e) && causes[e] == CAUSE_NONE) begin
              data[8*b +: 8] = shadow_byte(ops[n].address + 64'(start + b));
              allowed[b] = 1'b1;
              required[b] = !(trimmed && e >= ops[n].result_vl);
            end
          end
          if (allowed != 0)
            expect_beat((start % 128) / 8, n, start / w, data, required, allowed, 1'b0, 1'b0, ops[n].address + 64'(start));
        end
      end else begin
        for (int i = 0; i < vl; i++) begin
          if (causes[i] == CAUSE_NONE && op_active(n, i)) begin
            logic [63:0] a = op_address(n, i);
            int offset = (i * w) % 8;
            logic [63:0] data = '0;
            logic [7:0] enables = 8'((1 << w) - 1) << offset;
            for (int b = 0; b < w; b++) data[8*(offset + b) +: 8] = shadow_byte(a + 64'(b));
            expect_beat(((i * w) % 128) / 8, n, i, data, (trimmed && i >= ops[n].result_vl) ? 8'h00 : enables,
                        enables, 1'b0, 1'b0, a);
          end
        end
      end
    end

    // store effects on the scoreboard's memory and tags
    if (ops[n].store) expect_tag_steps(n, causes);
    if (ops[n].store) begin
      for (int i = 0; i < vl; i++) begin
        if (causes[i] == CAUSE_NONE && op_active(n, i)) begin
          logic [63:0] a = op_address(n, i);
          bit tag = ops[n].cap_elem ? op_store_tag(n, i) : 1'b0;
          for (int b = 0; b < w; b++) shadow_write_byte(a + 64'(b), register_byte(ops[n].seed, i * w + b));
          for (logic [63:0] g = a & ~64'hF; g < a + 64'(w); g += 16) shadow_set_tag(g, tag);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot of the unit's outputs, taken where they are stable

  logic s_iss_ready = '0;
  logic s_iss_cpl_valid = '0;
  logic [10:0] s_iss_cpl_vl = '0;
  logic s_iss_cpl_fault = '0;
  logic [3:0] s_iss_cpl_cause = '0;
  logic [10:0] s_iss_cpl_elem = '0;
  logic [15:0] s_vrf_in_ready = '0;
  logic [15:0] s_vrf_out_valid = '0;
  logic [16*64-1:0] s_vrf_out_data = '0;
  logic [16*8-1:0] s_vrf_out_be = '0;
  logic [15:0] s_vrf_out_tag = '0;
  logic [16*2-1:0] s_vrf_out_opn = '0;
  logic [16*11-1:0] s_vrf_out_elem = '0;
  logic [15:0] s_l1_req_valid = '0;
  logic [15:0] s_l1_req_ready = '0;
  logic [16*64-1:0] s_l1_req_addr = '0;
  logic [15:0] s_l1_req_we = '0;
  logic [16*8-1:0] s_l1_req_be = '0;
  logic [16*64-1:0] s_l1_req_wdata = '0;
  logic [16*4-1:0] s_l1_req_id = '0;
  logic [15:0] s_l1_req_gen = '0;
  logic [15:0] s_l1_req_pair = '0;
  logic s_tc_req_valid = '0;
  logic [1:0] s_tc_req_kind = '0;
  logic [42:0] s_tc_req_line = '0;
  logic [63:0] s_tc_req_mask = '0;
  logic [63:0] s_tc_req_value = '0;
  logic s_tc_req_gen = '0;
  logic s_tc_rsp_ready = '0;
  logic s_tc_active = '0;
  logic s_clk_div_phase = '0;
  logic s_ctl_awready = '0;
  logic s_ctl_wready = '0;
  logic s_ctl_bvalid = '0;
  logic [1:0] s_ctl_bresp = '0;
  logic s_ctl_arready = '0;
  logic s_ctl_rvalid = '0;
  logic [31:0] s_ctl_rdata = '0;
  logic [1:0] s_ctl_rresp = '0;

  always @(negedge clk) begin
    s_iss_ready <= iss_ready;
    s_iss_cpl_valid <= iss_cpl_valid;
    s_iss_cpl_vl <= iss_cpl_vl;
    s_iss_cpl_fault <= iss_cpl_fault;
    s_iss_cpl_cause <= iss_cpl_cause;
    s_iss_cpl_elem <= iss_cpl_elem;
    s_vrf_in_ready <= vrf_in_ready;
    s_vrf_out_valid <= vrf_out_valid;
    s_vrf_out_data <= vrf_out_data;
    s_vrf_out_be <= vrf_out_be;
    s_vrf_out_tag <= vrf_out_tag;
    s_vrf_out_opn <= vrf_out_opn;
    s_vrf_out_elem <= vrf_out_elem;
    s_l1_req_valid <= l1_req_valid;
    s_l1_req_ready <= l1_req_ready;
    s_l1_req_addr <= l1_req_addr;
    s_l1_req_we <= l1_req_we;
    s_l1_req_be <= l1_req_be;
    s_l1_req_wdata <= l1_req_wdata;
    s_l1_req_id <= l1_req_id;
    s_l1_req_gen <= l1_req_gen;
    s_l1_req_pair <= l1_req_pair;
    s_tc_req_valid <= tc_req_valid;
    s_tc_req_kind <= tc_req_kind;
    s_tc_req_line <= tc_req_line;
    s_tc_req_mask <= tc_req_mask;
    s_tc_req_value <= tc_req_value;
    s_tc_req_gen <= tc_req_gen;
    s_tc_rsp_ready <= tc_rsp_ready;
    s_tc_active <= tc_active;
    s_clk_div_phase <= clk_div_phase;
    s_ctl_awready <= ctl_awready;
    s_ctl_wready <= ctl_wready;
    s_ctl_bvalid <= ctl_bvalid;
    s_ctl_bresp <= ctl_bresp;
    s_ctl_arready <= ctl_arready;
    s_ctl_rvalid <= ctl_rvalid;
    s_ctl_rdata <= ctl_rdata;
    s_ctl_rresp <= ctl_rresp;
  end

  // ---------------------------------------------------------------------------
  // L1 ready: random per port, and a pair only as a whole

  logic [15:0] l1_port_chance = '0;
  logic [7:0] l1_lane_chance = '0;
  logic [63:0] hold_granule = '0;
  bit hold_active = 0;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic whole_pair;
      whole_pair = l1_req_valid[p] && l1_req_pair[p] && l1_req_valid[p ^ 1] && l1_req_pair[p ^ 1];
      l1_req_ready[p] = l1_req_pair[p] ? (l1_lane_chance[p / 2] && whole_pair) : l1_port_chance[p];
      if (hold_active && (l1_req_addr[64*p +: 64] >> 4) == hold_granule) l1_req_ready[p] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Environment state

  typedef struct {
    logic [3:0] id;
    bit gen;
    logic [63:0] rdata;
    longint accepted;
    longint due;
    bit we;
    bit pair;
    logic [63:0] address;
  } l1_response_t;

  // a fill answered at its MISS carries the tags of that time
  typedef struct {
    logic [42:0] line;
    bit gen;
    longint due;
    longint asked;
    bit answered;
    logic [63:0] tags;
  } fill_t;

  typedef struct {
    logic [42:0] line;
    bit gen;
    longint due;
  } ack_t;

  // a tag change waiting for its invalidation round: this unit's WRITE, or
  // another agent's capability store
  typedef struct {
    bit write;
    logic [63:0] address;
    logic [63:0] low;
    logic [63:0] high;
    bit tag;
    logic [63:0] mask;
    logic [63:0] value;
    bit gen;
    bit applied;
  } change_t;

  l1_response_t l1_pending [16][$];

  // a response whose header is on the port, with its data in the next cycle
  l1_response_t l1_announced [16];
  logic [15:0] l1_announcing = '0;

  // each lane's entries as the L1 sees them, busy from acceptance up to the
  // cycle of their response's data
  int entry_halves [8][16];
  bit entry_gen [8][16];
  longint entry_freed_at [8][16];

  fill_t fills[$];
  ack_t acks[$];
  change_t changes[$];
  int invalidate_requests[$];
  int invalidations_out[$];
  int pair_acked [logic [63:0]];

  // offered messages, held until taken
  logic [1:0] tc_offer_kind = 2'd3;
  int tc_offer_index;
  logic [63:0] l1_held_addr [16];
  logic [7:0] l1_held_be [16];
  logic [63:0] l1_held_wdata [16];
  logic [15:0] l1_held = '0;

  // a read address that the races wait for
  logic [63:0] watch_address = '0;
  bit watch_armed = 0;

  // the held granule's change is requested once
  bit hold_triggered = 0;

  // responses offered in this order ahead of every other once released,
  // with write acknowledgements held back until then
  typedef struct {
    logic [1:0] kind;
    int index;
    logic [42:0] line;
  } scripted_t;

  scripted_t tc_script[$];
  bit script_released = 0;
  bit hold_acks = 0;
  longint script_taken[$];

  // capability writes of one lane answered only when the run says
  int l1_hold_lane = -1;

  // a lane whose L1 ports take no request while the run says
  int l1_refuse_lane = -1;

  // writes of one granule answered late, when the latency is not 0
  logic [63:0] slow_write_granule = '0;
  int slow_write_latency = 0;

  // accepted L1 requests, kept while a run asks
  typedef struct {
    longint cycle;
    int port;
    bit we;
    logic [63:0] address;
    logic [7:0] be;
    logic [63:0] wdata;
  } l1_record_t;

  bit l1_logging = 0;
  l1_record_t l1_log[$];

  // tag writes as the controller takes them
  typedef struct {
    longint cycle;
    logic [42:0] line;
    logic [63:0] mask;
    logic [63:0] value;
  } tag_write_record_t;

  tag_write_record_t tag_write_log[$];

  // other agents' changes requested with each of this unit's tag writes
  int burst_size = 0;
  int chase_size = 0;
  int chases = 0;
  int bursts = 0;

  // statistics
  longint total_completions = 0;
  longint total_faults = 0;
  longint total_misses = 0;
  int line_misses [logic [63:0]];
  longint pairs_whole = 0;
  longint pair_alone_cycles = 0;
  longint stale_l1_responses = 0;
  longint stale_tc_responses = 0;
  longint stale_on_busy_entries = 0;
  longint stale_fills_on_waiting_lines = 0;
  longint inv_acks = 0;
  longint invalidations_sent = 0;
  longint tag_writes = 0;
  longint l1_accepted = 0;
  int most_in_flight = 0;

  // entry reuse and hit latency while a rate is measured
  longint measured_requests = 0;
  longint reused_in_data_cycle = 0;
  int latency_low = -1;
  int latency_high = -1;

  // rate measurement
  bit measuring = 0;
  int rate_log[$];
  // 0 elements, 1 capability elements, 2 load bytes, 3 store bytes,
  // 4 store elements, 5 capability store elements
  int rate_kind = 0;

  // the last index or store word taken, and the last register-file beat
  longint input_taken_at = 0;
  longint beat_seen_at = 0;

  // completion timing records
  bit recording = 0;
  int record_base = 0;
  longint record_start = 0;
  longint record_times [longint];

  // reset tracking
  bit in_reset = 1;
  int reset_cycles = 0;
  int since_release = -1;
  int ready_after_release = -1;

  // reset generation, unknown until the first request after power-up and
  // toggled at each release of rst_n
  bit expected_gen = 0;
  bit gen_known = 0;
  longint release_cycle = 0;

  // the first L1 request's generation after a release, when a run asks
  bit first_gen_wanted = 0;
  bit first_gen = 0;

  // MISSes answered at once, their FILLs held back on the way
  bit answer_misses_at_once = 0;

  // ctl_clk as clk_div_phase shows it, and the AXI4-Lite outputs it times
  int ctl_reset_cycles = 0;
  int ctl_run_cycles = 0;
  logic last_div_phase = 1'b0;
  logic [38:0] last_axi_outputs = '0;
  longint ctl_rises = 0;
  longint axi_output_changes = 0;

  // AXI4-Lite master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_request_t;

  axi_request_t axi_queue[$];
  logic [31:0] axi_results[$];
  int axi_state = 0;
  bit axi_aw_done;
  bit axi_w_done;
  longint axi_done = 0;

  // BREADY and RREADY, and responses that waited for them
  int axi_ready_percent = 100;
  bit axi_response_waiting = 0;
  logic [33:0] axi_waiting_response;
  longint axi_held_responses = 0;

  // ---------------------------------------------------------------------------
  // Clean environment after a core reset

  function automatic void core_reset_entered();
    for (int p = 0; p < 16; p++) begin
      expected_beats[p].delete();
      input_beats[p].delete();
    end
    foreach (inflight[k]) ops[inflight[k]].done = 1;
    inflight.delete();
    foreach (entry_halves[lane, id]) entry_halves[lane][id] = 0;
    issue_queue.delete();
    permit_word.delete();
    permit_line.delete();
    tag_steps.delete();
    op_tag_granules.delete();
    tag_order_free.delete();
    granule_writers.delete();
    op_granules.delete();
  endfunction

  // Partial effects of dropped operations stay in memory, so the scoreboard
  // takes the L1's and the controller's contents as they are.
  function automatic void sync_shadows();
    shadow_mem.delete();
    shadow_tags.delete();
    foreach (l1_mem[k]) shadow_mem[k] = l1_mem[k];
    foreach (tc_tags[k]) shadow_tags[k] = tc_tags[k];
  endfunction

  // ---------------------------------------------------------------------------
  // Tag changes, applied once the unit has acknowledged their invalidation

  function automatic void apply_change(int k);
    logic [63:0] a = changes[k].address;
    if (changes[k].applied) return;
    changes[k].applied = 1;

    // this unit's tag write, acknowledged in write order
    if (changes[k].write) begin
      ack_t ack;
      logic [63:0] tags = tc_line(a >> 10);
      tc_tags[a >> 10] = (tags & ~changes[k].mask) | (changes[k].value & changes[k].mask);
      ack.line = a[52:10];
      ack.gen = changes[k].gen;
      ack.due = cycle + longint'($urandom_range(tc_latency_max, tc_latency_min));
      acks.push_back(ack);

      // their invalidations go out ahead of the acknowledgement
      for (int j = 0; j < burst_size; j++) begin
        logic [63:0] granule = TAGGED_BASE + 64'hE000 + 64'(j) * 64'h400 + 64'(bursts % 64) * 64'h10;
        void'(external_change(granule, {$urandom, $urandom}, {$urandom, $urandom}, !tc_tag(granule)));
      end
      if (burst_size > 0) bursts++;
      return;
    end

    if ((a >> 4) == hold_granule) hold_active = 0;
    l1_mem[a >> 3] = changes[k].low;
    l1_mem[(a >> 3) + 1] = changes[k].high;
    shadow_mem[a >> 3] = changes[k].low;
    shadow_mem[(a >> 3) + 1] = changes[k].high;
    begin
      logic [63:0] tags = tc_line(a >> 10);
      tags[a[9:4]] = changes[k].tag;
      tc_tags[a >> 10] = tags;
      shadow_set_tag(a, changes[k].tag);
    end

    // loads still in flight may return either side of the change
    for (int p = 0; p < 16; p++)
      foreach (expected_beats[p][j])
        if (expected_beats[p][j].check_tag && (expected_beats[p][j].address >> 4) == (a >> 4)) begin
          expected_beats[p][j].alternate = 1;
          expected_beats[p][j].alt_data = p % 2 ? changes[k].high : changes[k].low;
          expected_beats[p][j].alt_tag = changes[k].tag && cap_perm_load_cap(ops[expected_beats[p][j].op].cap);
        end
  endfunction

  // ---------------------------------------------------------------------------
  // Handshakes at each rising edge

  function automatic void take_completion();
    int n;
    if (inflight.size() == 0) begin
      fail("completion with no operation in flight");
      return;
    end
    n = inflight.pop_front();
    ops[n].done = 1;
    ops[n].completed_at = cycle;
    total_completions++;
    last_progress = cycle;
    if (s_iss_cpl_fault) total_faults++;
    if (s_iss_cpl_fault != ops[n].fault || int'(s_iss_cpl_vl) != ops[n].result_vl ||
        (ops[n].fault && (s_iss_cpl_cause != ops[n].cause || int'(s_iss_cpl_elem) != ops[n].elem)))
      fail($sformatf("op %0d completion: fault %0d cause %0d elem %0d vl %0d, expected fault %0d cause %0d elem %0d vl %0d",
                     n, s_iss_cpl_fault, s_iss_cpl_cause, s_iss_cpl_elem, s_iss_cpl_vl, ops[n].fault, ops[n].cause,
                     ops[n].elem, ops[n].result_vl));
    if (ops[n].beats_left != 0)
      fail($sformatf("op %0d completed with %0d register-file beats missing", n, ops[n].beats_left));

    // a store completes only once its L1 writes and tag writes are acknowledged
    if (ops[n].store) begin
      for (int p = 0; p < 16; p++)
        foreach (l1_pending[p][k])
          if (l1_pending[p][k].we && permit_word.exists(l1_pending[p][k].address >> 3) &&
              permit_word[l1_pending[p][k].address >> 3] == n)
            fail($sformatf("op %0d completed before its L1 write to %016h was acknowledged", n,
                           l1_pending[p][k].address));
      for (int p = 0; p < 16; p++)
        if (l1_announcing[p] && l1_announced[p].we && permit_word.exists(l1_announced[p].address >> 3) &&
            permit_word[l1_announced[p].address >> 3] == n)
          fail($sformatf("op %0d completed on the header of its L1 write to %016h, before the data cycle", n,
                         l1_announced[p].address));
      foreach (acks[k])
        if (permit_line.exists(64'(acks[k].line)) && permit_line[64'(acks[k].line)] == n)
          fail($sformatf("op %0d completed before its tag write of line %h was acknowledged", n, acks[k].line));
      foreach (changes[k])
        if (changes[k].write && !changes[k].applied && permit_line.exists(changes[k].address >> 10) &&
            permit_line[changes[k].address >> 10] == n)
          fail($sformatf("op %0d completed before its tag write of line %h was acknowledged", n,
                         changes[k].address >> 10));
      check_tag_steps(n);
    end

    // the unit's own order holds again once nothing is in flight
    if (inflight.size() == 0 && issue_queue.size() == 0) tag_order_free.delete();
  endfunction

  function automatic bit beat_matches(beat_t expected, logic [63:0] data, logic [7:0] be, bit tag, int elem);
    logic [63:0] lanes;
    bit main_ok;
    bit alt_ok;
    for (int b = 0; b < 8; b++) lanes[8*b +: 8] = {8{be[b]}};
    if (elem != expected.elem || be == 0 || (be & ~expected.allowed) != 0) return 0;
    main_ok = ((data ^ expected.data) & lanes) == 0 && (!expected.check_tag || tag == expected.tag);
    alt_ok = expected.alternate && ((data ^ expected.alt_data) & lanes) == 0 && tag == expected.alt_tag;
    return main_ok || alt_ok;
  endfunction

  // A word may come in more than one beat (a unit-stride base that is not
  // 8-byte aligned runs in two passes), so bytes are ticked off as they come.
  function automatic void take_beat(int p);
    logic [63:0] data = s_vrf_out_data[64*p +: 64];
    logic [7:0] be = s_vrf_out_be[8*p +: 8];
    bit tag = s_vrf_out_tag[p];
    int elem = int'(s_vrf_out_elem[11*p +: 11]);
    int opn = int'(s_vrf_out_opn[2*p +: 2]);
    int n;

    // skip words whose required bytes are all in, and optional ones
    while (expected_beats[p].size() > 0 && expected_beats[p][0].required == 0 &&
           !beat_matches(expected_beats[p][0], data, be, tag, elem))
      void'(expected_beats[p].pop_front());
    if (expected_beats[p].size() == 0) begin
      fail($sformatf("unexpected register-file beat on slot %0d: elem %0d be %02h data %016h", p, elem, be, data));
      return;
    end

    n = expected_beats[p][0].op;
    if (!beat_matches(expected_beats[p][0], data, be, tag, elem)) begin
      beat_t expected = expected_beats[p].pop_front();
      fail($sformatf("op %0d slot %0d beat: elem %0d be %02h data %016h tag %0d, expected elem %0d be %02h/%02h data %016h tag %0d%s",
                     n, p, elem, be, data, tag, expected.elem, expected.required, expected.allowed, expected.data,
                     expected.tag, expected.alternate ? " or the changed capability" : ""));
      if (expected.required != 0) ops[n].beats_left--;
    end else begin
      bit had_required = expected_beats[p][0].required != 0;
      expected_beats[p][0].required &= ~be;
      expected_beats[p][0].allowed &= ~be;
      if (had_required && expected_beats[p][0].required == 0) ops[n].beats_left--;
      if (expected_beats[p][0].allowed == 0) void'(expected_beats[p].pop_front());
    end

    if (ops[n].opn < 0) ops[n].opn = opn;
    else if (ops[n].opn != opn)
      fail($sformatf("op %0d slot %0d beat carries operation number %0d, earlier beats %0d", n, p, opn, ops[n].opn));
    if (recording) record_times[longint'(n - record_base) * 65536 + longint'(elem) * 16 + p] = cycle - record_start;
    beat_seen_at = cycle;
  endfunction

  function automatic void check_held_request(int p);
    // an offered request keeps its payload until taken
    if (l1_held[p] && s_l1_req_valid[p]) begin
      if (s_l1_req_addr[64*p +: 64] != l1_held_addr[p] || s_l1_req_be[8*p +: 8] != l1_held_be[p] ||
          (s_l1_req_we[p] && s_l1_req_wdata[64*p +: 64] != l1_held_wdata[p]))
        fail($sformatf("L1 port %0d changed a request that was not accepted", p));
    end else if (l1_held[p] && !s_l1_req_valid[p]) begin
      fail($sformatf("L1 port %0d withdrew a request that was not accepted", p));
    end
  endfunction

  function automatic void take_l1_request(int p);
    logic [63:0] a = s_l1_req_addr[64*p +: 64];
    logic [7:0] be = s_l1_req_be[8*p +: 8];
    logic [63:0] wdata = s_l1_req_wdata[64*p +: 64];
    bit we = s_l1_req_we[p];
    bit pair = s_l1_req_pair[p];
    l1_response_t response;
    int latency;

    l1_accepted++;
    if (l1_logging) begin
      l1_record_t record;
      record.cycle = cycle;
      record.port = p;
      record.we = we;
      record.address = a;
      record.be = be;
      record.wdata = wdata;
      l1_log.push_back(record);
    end
    if (!gen_known) begin
      expected_gen = s_l1_req_gen[p];
      gen_known = 1;
    end
    if (first_gen_wanted) begin
      first_gen = s_l1_req_gen[p];
      first_gen_wanted = 0;
    end
    if (s_l1_req_gen[p] != expected_gen)
      fail($sformatf("L1 port %0d request carries generation %0d, expected %0d", p, s_l1_req_gen[p], expected_gen));
    if (watch_armed && !we && a == watch_address) watch_armed = 0;
    if (a[2:0] != 0 || be == 0) fail($sformatf("L1 port %0d request address %016h be %02h malformed", p, a, be));
    if (!permit_word.exists(a >> 3) || !permitted(permit_word[a >> 3]))
      fail($sformatf("L1 port %0d request to %016h, which no passing element of an operation in flight covers", p, a));

    // pair halves accepted together and forming one 16-byte access
    if (pair) begin
      int partner = p ^ 1;
      logic [63:0] other = s_l1_req_addr[64*partner +: 64];
      if (!(s_l1_req_valid[partner] && s_l1_req_ready[partner] && s_l1_req_pair[partner]))
        fail($sformatf("L1 port %0d pair half accepted without its partner", p));
      if (s_l1_req_we[partner] != we) fail($sformatf("L1 port %0d pair halves differ in direction", p));
      if (p % 2 == 0) begin
        if (a[3] != 1'b0 || other != a + 64'd8)
          fail($sformatf("L1 lane %0d pair at %016h and %016h is not one aligned 16-byte access", p / 2, a, other));
        pairs_whole++;
      end
    end

    // write applied in acceptance order
    if (we) begin
      logic [63:0] word = l1_word(a >> 3);

      // The controller clears a tag only after the invalidation round, so a
      // tag still set means the write did not wait for the clear.
      if (!pair && tc_tag(a))
        fail($sformatf("data write to %016h while its granule's tag is still set", a));
      for (int b = 0; b < 8; b++) if (be[b]) word[8*b +: 8] = wdata[8*b +: 8];
      l1_mem[a >> 3] = word;
    end

    // an entry is taken again from the cycle of its response's data on
    if (pair && p % 2 == 1) begin
      if (s_l1_req_id[4*p +: 4] != s_l1_req_id[4*(p - 1) +: 4])
        fail($sformatf("L1 lane %0d pair halves carry entries %0d and %0d", p / 2, s_l1_req_id[4*(p - 1) +: 4],
                       s_l1_req_id[4*p +: 4]));
    end else begin
      int lane = p / 2;
      int id = int'(s_l1_req_id[4*p +: 4]);
      if (entry_halves[lane][id] > 0)
        fail($sformatf("L1 port %0d request takes entry %0d before its response's data", p, id));
      if (measuring) begin
        measured_requests++;
        if (entry_freed_at[lane][id] == cycle - 1) reused_in_data_cycle++;
      end
      entry_halves[lane][id] = pair ? 2 : 1;
      entry_gen[lane][id] = s_l1_req_gen[p];
    end

    latency = $urandom_range(l1_latency_max, l1_latency_min);
    response.id = s_l1_req_id[4*p +: 4];
    response.gen = s_l1_req_gen[p];
    response.rdata = l1_word(a >> 3);
    response.accepted = cycle;
    response.due = cycle + longint'(latency);
    if (we && pair && p / 2 == l1_hold_lane) response.due = cycle + 1000000;
    if (we && slow_write_latency > 0 && (a >> 4) == slow_write_granule) response.due = cycle + longint'(slow_write_latency);
    response.we = we;
    response.pair = pair;
    response.address = a;
    l1_pending[p].push_back(response);
  endfunction

  function automatic int l1_outstanding();
    int count = 0;
    foreach (l1_pending[p]) count += l1_pending[p].size();
    return count;
  endfunction

  // The header goes out a cycle ahead of the data, which the unit samples at
  // the edge numbered by due.
  function automatic int due_header(int p);
    int pick = -1;
    foreach (l1_pending[p][k])
      if (l1_pending[p][k].due <= cycle + 2 && (pick < 0 || l1_pending[p][k].due < l1_pending[p][pick].due)) pick = k;
    return pick;
  endfunction

  function automatic void send_response_data(int p);
    l1_response_t response = l1_announced[p];
    int lane = p / 2;
    int id = int'(response.id);
    int latency = int'(cycle + 1 - response.accepted);
    l1_rsp_rdata[64*p +: 64] <= response.rdata;

    // a capability write counts as acknowledged from its data cycle
    if (response.we && response.pair) begin
      logic [63:0] granule = response.address >> 4;
      pair_acked[granule] = pair_acked.exists(granule) ? pair_acked[granule] + 1 : 1;
    end

    if (measuring) begin
      if (latency_low < 0 || latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
    end

    // free the entry once every half has its data
    if (entry_halves[lane][id] > 0 && entry_gen[lane][id] == response.gen) begin
      entry_halves[lane][id]--;
      if (entry_halves[lane][id] == 0) entry_freed_at[lane][id] = cycle;
    end
  endfunction

  function automatic void take_tc_request();
    logic [63:0] line = 64'(s_tc_req_line);
    if (s_tc_req_kind != TREQ_INV_ACK && !gen_known) begin
      expected_gen = s_tc_req_gen;
      gen_known = 1;
    end
    if (s_tc_req_kind != TREQ_INV_ACK && s_tc_req_gen != expected_gen)
      fail($sformatf("tag request carries generation %0d, expected %0d", s_tc_req_gen, expected_gen));
    case (s_tc_req_kind)
      TREQ_MISS: begin
        fill_t fill;
        total_misses++;
        line_misses[line] = line_misses.exists(line) ? line_misses[line] + 1 : 1;
        if (!permit_line.exists(line) || !permitted(permit_line[line]))
          fail($sformatf("MISS of line %h, which no capability load or store in flight uses", line));
        fill.line = s_tc_req_line;
        fill.gen = s_tc_req_gen;
        fill.due = cycle + longint'(slow_lines.exists(line) ? slow_latency : $urandom_range(tc_latency_max, tc_latency_min));
        fill.asked = cycle;
        fill.answered = answer_misses_at_once;
        fill.tags = tc_line(line);
        fills.push_back(fill);
      end
      TREQ_WRITE: begin
        change_t change;
        tag_write_record_t record;
        tag_writes++;
        record.cycle = cycle;
        record.line = s_tc_req_line;
        record.mask = s_tc_req_mask;
        record.value = s_tc_req_value;
        tag_write_log.push_back(record);
        for (int g = 0; g < 64; g++)
          if (s_tc_req_mask[g]) take_tag_step(s_tc_req_line, (line << 6) | 64'(g), s_tc_req_value[g]);
        if (!permit_line.exists(line) || !permitted(permit_line[line]))
          fail($sformatf("WRITE of line %h, which no store in flight uses", line));
        for (int g = 0; g < 64; g++) begin
          logic [63:0] granule = {line[53:0], 6'(g)};
          if (s_tc_req_mask[g] && s_tc_req_value[g]) begin
            if (!pair_acked.exists(granule) || pair_acked[granule] == 0)
              fail($sformatf("tag set of granule %h before the L1 acknowledged its capability data", granule << 4));
            else
              pair_acked[granule]--;
          end
        end

        // every active unit, this one too, drops the line before the change
        change.write = 1;
        change.address = line << 10;
        change.low = '0;
        change.high = '0;
        change.tag = 0;
        change.mask = s_tc_req_mask;
        change.value = s_tc_req_value;
        change.gen = s_tc_req_gen;
        change.applied = 0;
        changes.push_back(change);
        if (s_tc_active) invalidate_requests.push_back(changes.size() - 1);
        else apply_change(changes.size() - 1);
      end
      TREQ_INV_ACK: begin
        inv_acks++;
        if (invalidations_out.size() == 0) begin
          fail($sformatf("INV_ACK of line %h with no invalidation outstanding", line));
        end else begin
          int k = invalidations_out.pop_front();
          if ((changes[k].address >> 10) != line)
            fail($sformatf("INV_ACK of line %h, oldest invalidation is of line %h", line, changes[k].address >> 10));
          apply_change(k);
        end
      end
      default: fail($sformatf("tag request of unknown kind %0d", s_tc_req_kind));
    endcase
  endfunction

  function automatic void tc_response_taken();
    if (script_released) script_taken.push_back(cycle);
    if (tc_offer_kind != TRSP_INVALIDATE && tc_rsp_gen != expected_gen) stale_tc_responses++;
    case (tc_offer_kind)
      TRSP_FILL: begin
        // a stale fill of a line that a MISS since the release waits for
        if (tc_rsp_gen != expected_gen)
          foreach (fills[k])
            if (fills[k].line == tc_rsp_line && fills[k].asked >= release_cycle) begin
              stale_fills_on_waiting_lines++;
              break;
            end
      end
      TRSP_WRITE_ACK: begin
        void'(acks.pop_front());
        // invalidations of other lines right behind the acknowledgement
        for (int j = 0; j < chase_size; j++) begin
          logic [63:0] granule = TAGGED_BASE + 64'hF000 + 64'(j) * 64'h400 + 64'(chases % 64) * 64'h10;
          void'(external_change(granule, {$urandom, $urandom}, {$urandom, $urandom}, !tc_tag(granule)));
        end
        if (chase_size > 0) chases++;
      end
      TRSP_INVALIDATE: begin
        invalidations_out.push_back(tc_offer_index);
        invalidations_sent++;
      end
      default: ;
    endcase
  endfunction

  function automatic bit in_round(logic [63:0] line);
    foreach (changes[k]) if (!changes[k].applied && (changes[k].address >> 10) == line) return 1;
    return 0;
  endfunction

  function automatic void offer_tc_response();
    int pick = -1;

    // scripted responses, back to back
    if (script_released && tc_script.size() > 0) begin
      scripted_t next = tc_script.pop_front();
      tc_rsp_valid <= 1'b1;
      tc_rsp_kind <= next.kind;
      tc_offer_kind = next.kind;
      if (next.kind == TRSP_INVALIDATE) begin
        tc_rsp_line <= changes[next.index].address[52:10];
        tc_rsp_data <= '0;
        tc_rsp_gen <= 1'b0;
        tc_offer_index = next.index;
      end else if (next.kind == TRSP_FILL) begin
        int pick = -1;
        foreach (fills[k]) if (pick < 0 && fills[k].line == next.line) pick = k;
        if (pick < 0) begin
          fail($sformatf("scripted FILL of line %h, which no MISS asked for", next.line));
          tc_rsp_gen <= expected_gen;
        end else begin
          tc_rsp_gen <= fills[pick].gen;
          fills.delete(pick);
        end
        tc_rsp_line <= next.line;
        tc_rsp_data <= tc_line(64'(next.line));
      end else begin
        tc_rsp_line <= acks[0].line;
        tc_rsp_data <= '0;
        tc_rsp_gen <= acks[0].gen;
      end
      return;
    end
    if (script_released) script_released = 0;

    // invalidation rounds only for an active unit
    if (s_tc_active && invalidate_requests.size() > 0) begin
      int k = invalidate_requests.pop_front();
      tc_rsp_valid <= 1'b1;
      tc_rsp_kind <= TRSP_INVALIDATE;
      tc_rsp_line <= changes[k].address[52:10];
      tc_rsp_data <= '0;
      tc_rsp_gen <= 1'b0;
      tc_offer_kind = TRSP_INVALIDATE;
      tc_offer_index = k;
      return;
    end

    // A miss of a line in an invalidation round is held until the round
    // ends, or its fill would bring back the tags the round removes.
    foreach (fills[k])
      if (fills[k].due <= cycle + 1 && !in_round(64'(fills[k].line)) && (pick < 0 || fills[k].due < fills[pick].due))
        pick = k;
    if (pick >= 0) begin
      fill_t fill = fills[pick];
      fills.delete(pick);
      tc_rsp_valid <= 1'b1;
      tc_rsp_kind <= TRSP_FILL;
      tc_rsp_line <= fill.line;
      tc_rsp_data <= fill.answered ? fill.tags : tc_line(64'(fill.line));
      tc_rsp_gen <= fill.gen;
      tc_offer_kind = TRSP_FILL;
      return;
    end

    if (acks.size() > 0 && acks[0].due <= cycle + 1 && !hold_acks) begin
      tc_rsp_valid <= 1'b1;
      tc_rsp_kind <= TRSP_WRITE_ACK;
      tc_rsp_line <= acks[0].line;
      tc_rsp_data <= '0;
      tc_rsp_gen <= acks[0].gen;
      tc_offer_kind = TRSP_WRITE_ACK;
      return;
    end

    tc_rsp_valid <= 1'b0;
    tc_offer_kind = 2'd3;
  endfunction

  function automatic void drive_issue(int n);
    logic [127:0] word = cap_word(ops[n].cap);
    iss_valid <= 1'b1;
    iss_kind <= ops[n].kind;
    iss_store <= ops[n].store;
    iss_eew <= ops[n].eew;
    iss_cap_elem <= ops[n].cap_elem;
    iss_masked <= ops[n].masked;
    iss_fof <= ops[n].fof;
    iss_vl <= 11'(ops[n].vl);
    iss_stride <= ops[n].stride;
    iss_cap <= {word[127:64], ops[n].address};
    iss_cap_tag <= cap_tag_of(ops[n].cap);
  endfunction

  // ctl_clk runs at half the clk rate, and at the full rate while ctl_rst_n
  // is asserted. The AXI4-Lite outputs move only at its rising edges.
  function automatic void check_clocks();
    logic [38:0] axi_outputs = {s_ctl_awready, s_ctl_wready, s_ctl_bvalid, s_ctl_bresp, s_ctl_arready, s_ctl_rvalid,
                                s_ctl_rdata, s_ctl_rresp};
    if (!ctl_rst_n) begin
      axi_response_waiting = 0;
      ctl_run_cycles = 0;
      ctl_reset_cycles++;
      if (ctl_reset_cycles > 2 && !s_clk_div_phase) fail("clk_div_phase low while ctl_rst_n is asserted");
    end else begin
      ctl_reset_cycles = 0;
      ctl_run_cycles++;
      if (s_clk_div_phase) ctl_rises++;
      if (ctl_run_cycles > 4 && s_clk_div_phase == last_div_phase)
        fail($sformatf("clk_div_phase stayed %0d for two cycles, so ctl_clk is not clk divided by 2", s_clk_div_phase));
      if (ctl_run_cycles > 4 && axi_outputs != last_axi_outputs) begin
        axi_output_changes++;
        if (!s_clk_div_phase) fail("an AXI4-Lite output changed in a cycle with no ctl_clk rising edge");
      end
    end
    last_div_phase = s_clk_div_phase;
    last_axi_outputs = axi_outputs;
  endfunction

  // AXI4-Lite master, stepped at each ctl_clk rising edge
  function automatic void step_axi();
    case (axi_state)
      0: if (axi_queue.size() > 0) begin
        axi_request_t request = axi_queue[0];
        if (request.write) begin
          ctl_awvalid <= 1'b1;
          ctl_awaddr <= request.address;
          ctl_wvalid <= 1'b1;
          ctl_wdata <= request.data;
          ctl_wstrb <= request.strobe;
          axi_aw_done = 0;
          axi_w_done = 0;
          axi_state = 1;
        end else begin
          ctl_arvalid <= 1'b1;
          ctl_araddr <= request.address;
          axi_state = 2;
        end
      end
      1: begin
        if (ctl_awvalid && s_ctl_awready) begin
          ctl_awvalid <= 1'b0;
          axi_aw_done = 1;
        end
        if (ctl_wvalid && s_ctl_wready) begin
          ctl_wvalid <= 1'b0;
          axi_w_done = 1;
        end
        check_held_response(s_ctl_bvalid, {32'b0, s_ctl_bresp});
        if (s_ctl_bvalid && ctl_bready) begin
          if (!(axi_aw_done && axi_w_done)) fail("AXI write response before its address and data were taken");
          if (s_ctl_bresp != 2'b00) fail($sformatf("AXI write response %0d, expected OKAY", s_ctl_bresp));
          void'(axi_queue.pop_front());
          axi_results.push_back('0);
          axi_done++;
          axi_state = 0;
        end
      end
      2: begin
        if (ctl_arvalid && s_ctl_arready) ctl_arvalid <= 1'b0;
        check_held_response(s_ctl_rvalid, {s_ctl_rdata, s_ctl_rresp});
        if (s_ctl_rvalid && ctl_rready) begin
          if (ctl_arvalid && !s_ctl_arready) fail("AXI read data before its address was taken");
          if (s_ctl_rresp != 2'b00) fail($sformatf("AXI read response %0d, expected OKAY", s_ctl_rresp));
          void'(axi_queue.pop_front());
          axi_results.push_back(s_ctl_rdata);
          axi_done++;
          axi_state = 0;
        end
      end
      default: axi_state = 0;
    endcase

    ctl_bready <= $urandom_range(99) < axi_ready_percent;
    ctl_rready <= $urandom_range(99) < axi_ready_percent;
  endfunction

  // A response not yet taken stays valid and unchanged
  function automatic void check_held_response(bit valid, logic [33:0] response);
    bit ready = axi_state == 1 ? ctl_bready : ctl_rready;
    if (axi_response_waiting) begin
      if (!valid) fail("AXI response withdrawn before its ready");
      else if (response != axi_waiting_response) fail("AXI response changed before its ready");
    end
    axi_response_waiting = valid && !ready;
    axi_waiting_response = response;
    if (axi_response_waiting) axi_held_responses++;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    if ((inflight.size() > 0 || issue_queue.size() > 0) && cycle - last_progress > longint'(stall_limit)) begin
      fail($sformatf("watchdog: no progress for %0d cycles, %0d operations in flight, %0d waiting to issue",
                     stall_limit, inflight.size(), issue_queue.size()));
      $display("BENCH FAIL");
      $finish;
    end

    check_clocks();

    // AXI runs on ctl_clk whatever the core reset does
    if (!s_clk_div_phase) step_axi();

    if (!rst_n) begin
      if (!in_reset) core_reset_entered();
      in_reset = 1;
      reset_cycles++;
      since_release = -1;
      iss_valid <= 1'b0;
      vrf_in_valid <= '0;
      l1_held <= '0;
      last_progress = cycle;

      // every ready and valid output low in reset
      if (reset_cycles > 2 && (s_iss_ready || s_vrf_in_ready != 0 || s_tc_rsp_ready || s_tc_active ||
                               s_l1_req_valid != 0 || s_tc_req_valid || s_vrf_out_valid != 0 || s_iss_cpl_valid))
        fail("an output is not low while rst_n is asserted");
    end else begin
      if (in_reset) begin
        in_reset = 0;

        // A reset of 64 cycles or more clears the generation. The
        // synchronizer holds the clk domain about two cycles longer than
        // rst_n is low, and no run gives a reset near that length.
        expected_gen = reset_cycles >= 64 ? 1'b0 : !expected_gen;
        release_cycle = cycle;
        reset_cycles = 0;
        since_release = 0;
        ready_after_release = -1;
        sync_shadows();
      end
      if (since_release >= 0) begin
        since_release++;
        if (s_iss_ready && ready_after_release < 0) ready_after_release = since_release;
      end

      // completions first, so beats of the same cycle count
      for (int p = 0; p < 16; p++) if (s_vrf_out_valid[p]) take_beat(p);
      if (measuring) begin
        automatic int amount = 0;
        for (int p = 0; p < 16; p++) begin
          if (rate_kind == 3 && s_l1_req_valid[p] && s_l1_req_ready[p] && s_l1_req_we[p])
            amount += $countones(s_l1_req_be[8*p +: 8]);
          else if (rate_kind >= 4 && s_l1_req_valid[p] && s_l1_req_ready[p] && s_l1_req_we[p])
            amount += 1;
          else if (rate_kind < 3 && s_vrf_out_valid[p])
            amount += rate_kind == 2 ? $countones(s_vrf_out_be[8*p +: 8]) : 1;
        end
        rate_log.push_back(amount);
      end

      // L1 requests, after the beats they may allow
      for (int p = 0; p < 16; p++) begin
        if (hold_active && !hold_triggered && s_l1_req_valid[p] && (s_l1_req_addr[64*p +: 64] >> 4) == hold_granule) begin
          logic [63:0] a = hold_granule << 4;
          void'(external_change(a, {$urandom, $urandom}, {$urandom, $urandom}, !tc_tag(a)));
          hold_triggered = 1;
        end
        check_held_request(p);
        if (s_l1_req_valid[p] && s_l1_req_pair[p] && !(s_l1_req_valid[p ^ 1] && s_l1_req_pair[p ^ 1]))
          pair_alone_cycles++;
        if (s_l1_req_valid[p] && s_l1_req_ready[p]) take_l1_request(p);
      end
      for (int p = 0; p < 16; p++) begin
        l1_held[p] <= s_l1_req_valid[p] && !s_l1_req_ready[p];
        l1_held_addr[p] <= s_l1_req_addr[64*p +: 64];
        l1_held_be[p] <= s_l1_req_be[8*p +: 8];
        l1_held_wdata[p] <= s_l1_req_wdata[64*p +: 64];
      end

      if (s_iss_cpl_valid) take_completion();

      // issue
      if (iss_valid && s_iss_ready) begin
        automatic int n = issue_queue.pop_front();
        on_issue(n);
        inflight.push_back(n);
        if (inflight.size() > most_in_flight) most_in_flight = inflight.size();
        last_progress = cycle;
      end
      if ((!iss_valid || s_iss_ready) && issue_queue.size() > 0 && $urandom_range(99) >= issue_gap_percent)
        drive_issue(issue_queue[0]);
      else if (!iss_valid || s_iss_ready)
        iss_valid <= 1'b0;

      // register-file input beats
      for (int p = 0; p < 16; p++) begin
        automatic bit taken = vrf_in_valid[p] && s_vrf_in_ready[p];
        if (taken) begin
          void'(input_beats[p].pop_front());
          input_taken_at = cycle;
        end
        if ((!vrf_in_valid[p] || taken) && input_beats[p].size() > 0 && $urandom_range(99) < rf_valid_percent &&
            !rf_hold[p]) begin
          vrf_in_valid[p] <= 1'b1;
          vrf_in_index[64*p +: 64] <= input_beats[p][0].index;
          vrf_in_data[64*p +: 64] <= input_beats[p][0].data;
          vrf_in_mask[8*p +: 8] <= input_beats[p][0].mask;
          vrf_in_tag[p] <= input_beats[p][0].tag;
        end else if (!vrf_in_valid[p] || taken) begin
          vrf_in_valid[p] <= 1'b0;
        end
      end
    end

    // L1 responses go on through a reset, so stale ones arrive after it.
    // Each header is followed by its data, and the port may carry the next
    // header in that data cycle. Fields outside their cycle are random.
    for (int p = 0; p < 16; p++) begin
      automatic int k;
      if (l1_announcing[p]) send_response_data(p);
      else l1_rsp_rdata[64*p +: 64] <= {$urandom, $urandom};
      l1_announcing[p] = 1'b0;

      k = due_header(p);
      if (k >= 0) begin
        automatic l1_response_t response = l1_pending[p][k];
        l1_pending[p].delete(k);
        l1_rsp_valid[p] <= 1'b1;
        if (!in_reset && response.gen != expected_gen) begin
          stale_l1_responses++;
          if (entry_halves[p / 2][int'(response.id)] > 0) stale_on_busy_entries++;
        end
        l1_rsp_id[4*p +: 4] <= response.id;
        l1_rsp_gen[p] <= response.gen;
        l1_announced[p] = response;
        l1_announcing[p] = 1'b1;
      end else begin
        l1_rsp_valid[p] <= 1'b0;
        l1_rsp_id[4*p +: 4] <= 4'($urandom);
        l1_rsp_gen[p] <= 1'($urandom);
      end
      l1_port_chance[p] <= $urandom_range(99) < l1_ready_percent && p / 2 != l1_refuse_lane;
      if (p < 8) l1_lane_chance[p] <= $urandom_range(99) < l1_ready_percent && p != l1_refuse_lane;
    end

    // tag controller, with no transfer once rst_n has fallen since the snapshot
    if (rst_n && tc_req_ready && s_tc_req_valid) take_tc_request();
    tc_req_ready <= $urandom_range(99) < tc_ready_percent;
    if (!s_tc_active) begin
      // an inactive unit is left out of invalidation rounds
      while (invalidations_out.size() > 0) apply_change(invalidations_out.pop_front());
      if (tc_rsp_valid && tc_offer_kind == TRSP_INVALIDATE) begin
        invalidate_requests.push_front(tc_offer_index);
        tc_rsp_valid <= 1'b0;
        tc_offer_kind = 2'd3;
      end
    end
    if (rst_n && tc_rsp_valid && s_tc_rsp_ready && tc_offer_kind != 2'd3) begin
      tc_response_taken();
      offer_tc_response();
    end else if (!tc_rsp_valid || tc_offer_kind == 2'd3) begin
      offer_tc_response();
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing tasks for the runs, stepped on falling edges

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int add_op(op_t op);
    ops.push_back(op);
    issue_queue.push_back(ops.size() - 1);
    return ops.size() - 1;
  endfunction

  task automatic wait_idle();
    while (issue_queue.size() > 0 || inflight.size() > 0) @(negedge clk);
    idle(4);
  endtask

  task automatic wait_quiet();
    longint start;
    wait_idle();
    start = cycle;
    while (acks.size() > 0 || fills.size() > 0 || invalidations_out.size() > 0 || invalidate_requests.size() > 0) begin
      if (cycle - start > 5000) begin
        fail($sformatf("watchdog: %0d write acks, %0d fills and %0d invalidations still open", acks.size(),
                       fills.size(), invalidations_out.size() + invalidate_requests.size()));
        break;
      end
      @(negedge clk);
    end
    idle(20);
  endtask

  task automatic wait_issued(int n);
    while (ops[n].issued_at < 0 && !ops[n].done) @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_request_t request;
    longint target = axi_done + longint'(axi_queue.size()) + 1;
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    axi_queue.push_back(request);
    while (axi_done < target) @(negedge clk);
    void'(axi_results.pop_front());
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_request_t request;
    longint target = axi_done + longint'(axi_queue.size()) + 1;
    request.write = 0;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    axi_queue.push_back(request);
    while (axi_done < target) @(negedge clk);
    data = axi_results.pop_front();
  endtask

  task automatic check_memory();
    foreach (shadow_mem[k])
      if (l1_word(k) != shadow_mem[k])
        fail($sformatf("memory word %016h holds %016h, expected %016h", k << 3, l1_word(k), shadow_mem[k]));
    foreach (l1_mem[k])
      if (!shadow_mem.exists(k) && l1_mem[k] != initial_word(k))
        fail($sformatf("memory word %016h written to %016h unexpectedly", k << 3, l1_mem[k]));
    foreach (shadow_tags[k])
      if (tc_line(k) != shadow_tags[k])
        fail($sformatf("tag line %h holds %016h, expected %016h", k, tc_line(k), shadow_tags[k]));
    foreach (tc_tags[k])
      if (!shadow_tags.exists(k) && tc_tags[k] != initial_tags(k))
        fail($sformatf("tag line %h changed to %016h unexpectedly", k, tc_tags[k]));
  endtask

  function automatic void stress(int l1_ready, int l1_low, int l1_high, int tc_ready, int tc_low, int tc_high,
                                 int rf_valid, int issue_gap);
    l1_ready_percent = l1_ready;

    // The header comes a cycle after acceptance at the earliest, so the
    // data takes at least two.
    l1_latency_min = l1_low < 2 ? 2 : l1_low;
    l1_latency_max = l1_high;
    tc_ready_percent = tc_ready;
    tc_latency_min = tc_low;
    tc_latency_max = tc_high;
    rf_valid_percent = rf_valid;
    issue_gap_percent = issue_gap;
  endfunction

  function automatic void ideal();
    stress(100, REQ_ENTRIES / 2, REQ_ENTRIES / 2, 100, 3, 3, 100, 0);
  endfunction

  task automatic replay_group(int group, int limit = 1000);
    int count = 0;
    for (int row = 0; row < op_table_size && count < limit; row++)
      if (int'(op_table[row][575:568]) == group) begin
        void'(add_op(vector_op(row)));
        count++;
      end
  endtask

  function automatic int group_size(int group);
    int count = 0;
    for (int row = 0; row < op_table_size; row++) if (int'(op_table[row][575:568]) == group) count++;
    return count;
  endfunction

  // a run of completions counted against the model's vectors
  task automatic vector_check(string name, int group);
    int count = group_size(group);
    begin_check(name);
    replay_group(group);
    wait_quiet();
    check_memory();
    end_check($sformatf("%0d operations from the model", count));
  endtask

  function automatic real window_rate();
    longint total = 0;
    longint running = 0;
    int low = -1;
    int high = -1;
    longint low_count = 0;
    longint high_count = 0;
    foreach (rate_log[k]) total += rate_log[k];
    foreach (rate_log[k]) begin
      running += rate_log[k];
      if (low < 0 && running * 5 >= total) begin
        low = k;
        low_count = running;
      end
      if (high < 0 && running * 5 >= total * 4) begin
        high = k;
        high_count = running;
      end
    end
    if (low < 0 || high <= low) return 0.0;

    // capability elements take two beats
    return real'(high_count - low_count) / real'(high - low) / (rate_kind == 1 || rate_kind == 5 ? 2.0 : 1.0);
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // index overrides are keyed by op number, so gathers are added one by one
  function automatic int add_gather(bit cap_elem, int vl, logic [63:0] region, int region_size);
    op_t op = blank_op();
    int n;
    int width = cap_elem ? 16 : 8;
    op.kind = KIND_INDEXED;
    op.cap_elem = cap_elem;
    op.vl = vl;
    op.address = DATA_BASE;
    n = add_op(op);
    for (int i = 0; i < vl; i++)
      index_override[longint'(n) * 2048 + longint'(i)] =
          region - DATA_BASE + 64'($urandom_range(region_size / width - 1) * width);
    return n;
  endfunction

  // An indexed store of 64-bit elements on consecutive words from a region
  function automatic int add_word_store(int vl, logic [63:0] region);
    int n = add_op(blank_op());
    ops[n].kind = KIND_INDEXED;
    ops[n].store = 1;
    ops[n].vl = vl;
    for (int i = 0; i < vl; i++) index_override[longint'(n) * 2048 + i] = region + 64'(i) * 8 - DATA_BASE;
    return n;
  endfunction

  // An indexed capability store of 16 elements through CAP_WHOLE, elements 2
  // and partner on one granule and the others on granules of their own in
  // the next line, with only element tagged_element carrying a tag
  function automatic int add_meeting_store(logic [63:0] line, logic [63:0] granule, int partner, int tagged_element);
    op_t store = blank_op();
    int n;
    store.kind = KIND_INDEXED;
    store.store = 1;
    store.cap_elem = 1;
    store.cap = CAP_WHOLE;
    store.vl = 16;
    store.tag_pattern = '0;
    store.tag_pattern[tagged_element] = 1'b1;
    n = add_op(store);
    for (int i = 0; i < 16; i++)
      index_override[longint'(n) * 2048 + i] = (i == 2 || i == partner ? granule : line + 64'h400 + 64'(i) * 16) - DATA_BASE;
    return n;
  endfunction

  // The granule holds the data and tag of element 2 or partner of store n
  function automatic bit holds_meeting_element(int n, logic [63:0] granule, int partner);
    for (int i = 0; i < 16; i++)
      if ((i == 2 || i == partner) && l1_word(granule >> 3) == register_word(ops[n].seed, 16 * i) &&
          l1_word((granule >> 3) + 1) == register_word(ops[n].seed, 16 * i + 8) && tc_tag(granule) == op_store_tag(n, i))
        return 1;
    return 0;
  endfunction

  function automatic void clear_rate();
    rate_log.delete();
    measured_requests = 0;
    reused_in_data_cycle = 0;
    latency_low = -1;
    latency_high = -1;
  endfunction

  task automatic gather_rate(bit cap_elem, int count, int vl, logic [63:0] region, int region_size, output real rate);
    clear_rate();
    rate_kind = cap_elem ? 1 : 0;
    measuring = 1;
    for (int k = 0; k < count; k++) void'(add_gather(cap_elem, vl, region, region_size));
    wait_idle();
    measuring = 0;
    rate = window_rate();
  endtask

  task automatic stream_rate(logic [1:0] kind, bit store, int count, logic [63:0] region, logic [63:0] stride,
                             int kind_code, output real rate);
    clear_rate();
    rate_kind = kind_code;
    measuring = 1;
    for (int k = 0; k < count; k++) begin
      op_t op = blank_op();
      op.kind = kind;
      op.store = store;
      op.vl = 128;
      op.address = region + 64'(k % 8) * 64'h400;
      op.stride = stride;
      void'(add_op(op));
    end
    wait_idle();
    measuring = 0;
    rate = window_rate();
  endtask

  // Indexed stores of 64-bit or untagged capability elements, each a shuffle
  // of the words or granules of one line, store k on line k mod 8
  task automatic scatter_rate(bit cap_elem, int count, logic [63:0] region, output real rate);
    int width = cap_elem ? 16 : 8;
    clear_rate();
    rate_kind = cap_elem ? 5 : 4;
    measuring = 1;
    for (int k = 0; k < count; k++) begin
      op_t op = blank_op();
      int places[];
      int n;
      op.kind = KIND_INDEXED;
      op.store = 1;
      op.cap_elem = cap_elem;
      op.vl = 1024 / width;
      n = add_op(op);
      places = new[1024 / width];
      foreach (places[i]) places[i] = i;
      places.shuffle();
      foreach (places[i])
        index_override[longint'(n) * 2048 + longint'(i)] = region + 64'(k % 8) * 64'h400 + 64'(places[i] * width) - DATA_BASE;
    end
    wait_idle();
    measuring = 0;
    rate = window_rate();
  endtask

  // Indexed capability stores of distinct granules in a region, with random
  // tags or untagged
  task automatic capability_scatter_rate(int count, logic [63:0] region, int region_size, bit with_tags,
                                         output real rate);
    clear_rate();
    rate_kind = 5;
    measuring = 1;
    for (int k = 0; k < count; k++) begin
      op_t op = blank_op();
      int granules[];
      int n;
      op.kind = KIND_INDEXED;
      op.store = 1;
      op.cap_elem = 1;
      op.vl = 128;
      op.tag_pattern = with_tags ? {$urandom, $urandom} : '0;
      n = add_op(op);
      granules = new[region_size / 16];
      foreach (granules[i]) granules[i] = i;
      granules.shuffle();
      for (int i = 0; i < 128; i++)
        index_override[longint'(n) * 2048 + longint'(i)] = region + 64'(granules[i]) * 16 - DATA_BASE;
    end
    wait_idle();
    measuring = 0;
    rate = window_rate();
  endtask

  function automatic int add_capability_unit(bit store, int vl, logic [63:0] address, int cap, logic [63:0] tags);
    op_t op = blank_op();
    op.kind = KIND_UNIT;
    op.store = store;
    op.cap_elem = 1;
    op.vl = vl;
    op.cap = cap;
    op.address = address;
    op.tag_pattern = tags;
    return add_op(op);
  endfunction

  // Indexed capability stores of 64 untagged elements over the 16 lines of a
  // 16 KiB region: element j of store k on line j mod 16, granule
  // 4 * (j / 16) + 16 * (k mod 4), so that no granule is written by two
  // stores in a row
  task automatic capability_spread_rate(int count, logic [63:0] region, output real rate);
    clear_rate();
    rate_kind = 5;
    measuring = 1;
    for (int k = 0; k < count; k++) begin
      op_t op = blank_op();
      int n;
      op.kind = KIND_INDEXED;
      op.store = 1;
      op.cap_elem = 1;
      op.vl = 64;
      n = add_op(op);
      for (int j = 0; j < 64; j++)
        index_override[longint'(n) * 2048 + longint'(j)] =
          region + 64'(j % 16) * 64'h400 + 64'(4 * (j / 16) + 16 * (k % 4)) * 16 - DATA_BASE;
    end
    wait_idle();
    measuring = 0;
    rate = window_rate();
  endtask

  // Stores of one shape at L1 latencies 2 to 4, the lowest rate
  task automatic lowest_store_rate(int shape, logic [63:0] region, output real rate);
    rate = 1.0e9;
    for (int latency = 2; latency <= 4; latency++) begin
      real measured;
      stress(100, latency, latency, 100, 3, 3, 100, 0);
      case (shape)
        0: scatter_rate(0, 32, region, measured);
        1: stream_rate(KIND_STRIDED, 1, 32, region, 64'd8, 4, measured);
        2: scatter_rate(1, 32, region, measured);
        3: stream_rate(KIND_STRIDED, 1, 32, region, 64'd24, 4, measured);
        default: capability_spread_rate(32, region, measured);
      endcase
      $display("  shape %0d at L1 latency %0d: %0.2f per cycle", shape, latency, measured);
      if (measured < rate) rate = measured;
    end
    ideal();
  endtask

  // Warm every lane's tag banks with the lines of a region
  task automatic warm_lines(logic [63:0] region, int lines);
    op_t op = blank_op();
    op.kind = KIND_UNIT;
    op.cap_elem = 1;
    op.vl = 64 * lines;
    op.address = region;
    void'(add_op(op));
    wait_idle();
  endtask

  task automatic run_workload();
    real cap_rate;
    real indexed_rate;
    real strided_rate;
    real unit_rate;
    real indexed_store_rate;
    real strided_store_rate;
    real unit_store_rate;
    real capability_store_rate;
    real tagged_store_rate;
    real line_scatter_rate;
    real line_stride_rate;
    real capability_line_store_rate;
    real spread_stride_rate;
    real capability_spread_store_rate;
    realtime gather_start;
    realtime gather_end;
    longint misses_before;
    ideal();

    begin_check("workload.warm_tag_cache");
    for (int k = 0; k < 8; k++) begin
      op_t op = blank_op();
      op.kind = KIND_UNIT;
      op.cap_elem = 1;
      op.vl = 512;
      op.address = TAGGED_BASE + 64'(k) * 64'h2000;
      void'(add_op(op));
    end
    wait_idle();
    end_check("");

    // every line of the gather is cached in every lane after the warm-up
    begin_check("workload.capability_gather");
    misses_before = total_misses;
    gather_start = $realtime;
    gather_rate(1, 24, 128, TAGGED_BASE, 32'h10000, cap_rate);
    gather_end = $realtime;
    if (total_misses != misses_before)
      fail($sformatf("%0d MISS messages in the gather over warmed lines", total_misses - misses_before));

    // both slots of a lane serve one capability element
    if (cap_rate < 8.0) fail($sformatf("capability gather at %0.2f elements per cycle, below 8", cap_rate));
    end_check($sformatf("%0.2f capability elements per cycle", cap_rate));

    // DR-2: the rate at a hit latency of REQ_ENTRIES/2, counted to the data
    // cycle, with entries taken again in that cycle
    begin_check("workload.indexed_rate");
    gather_rate(0, 24, 128, DATA_BASE + 64'h10000, 32'h40000, indexed_rate);
    if (indexed_rate < 16.0) fail($sformatf("indexed gather at %0.2f elements per cycle, below 16", indexed_rate));
    if (latency_low != REQ_ENTRIES / 2 || latency_high != REQ_ENTRIES / 2)
      fail($sformatf("L1 data came %0d to %0d cycles after acceptance, not %0d", latency_low, latency_high,
                     REQ_ENTRIES / 2));
    if (measured_requests - reused_in_data_cycle > longint'(16 * (REQ_ENTRIES / 2)))
      fail($sformatf("only %0d of %0d requests took an entry in its response's data cycle", reused_in_data_cycle,
                     measured_requests));
    end_check($sformatf("%0.2f elements per cycle at hit latency %0d, %0d of %0d requests on an entry freed that cycle",
                        indexed_rate, REQ_ENTRIES / 2, reused_in_data_cycle, measured_requests));

    begin_check("workload.strided_rate");
    stream_rate(KIND_STRIDED, 0, 24, DATA_BASE + 64'h60000, 64'd24, 0, strided_rate);
    if (strided_rate < 16.0) fail($sformatf("strided loads at %0.2f elements per cycle, below 16", strided_rate));
    end_check($sformatf("%0.2f elements per cycle", strided_rate));

    begin_check("workload.unit_stride_rate");
    stream_rate(KIND_UNIT, 0, 24, DATA_BASE + 64'h70000, 64'd8, 2, unit_rate);
    if (unit_rate < 128.0) fail($sformatf("unit-stride loads at %0.2f bytes per cycle, below 128", unit_rate));
    end_check($sformatf("%0.2f bytes per cycle", unit_rate));

    // Stores of the loads' shapes, and stores of one line each, over lines
    // that every lane holds with tags 0
    begin_check("workload.store_rates");
    warm_lines(DATA_BASE + 64'h74000, 8);
    warm_lines(DATA_BASE + 64'h76000, 8);
    warm_lines(DATA_BASE + 64'h78000, 16);
    misses_before = total_misses;
    stream_rate(KIND_UNIT, 1, 48, DATA_BASE + 64'h74000, 64'd8, 3, unit_store_rate);
    if (unit_store_rate < 128.0)
      fail($sformatf("unit-stride stores at %0.2f bytes per cycle, below 128", unit_store_rate));
    scatter_rate(0, 24, DATA_BASE + 64'h76000, indexed_store_rate);
    stream_rate(KIND_STRIDED, 1, 24, DATA_BASE + 64'h78000, 64'd24, 4, strided_store_rate);

    // Stores of 1 KiB each, store k on line k mod 8, at latencies 2 to 4
    lowest_store_rate(0, DATA_BASE + 64'h76000, line_scatter_rate);
    lowest_store_rate(1, DATA_BASE + 64'h74000, line_stride_rate);

    // Stores of the loads' strided shape, 1 KiB apart, at latencies 2 to 4
    lowest_store_rate(3, DATA_BASE + 64'h78000, spread_stride_rate);
    if (line_scatter_rate < 16.0)
      fail($sformatf("indexed stores of one line each at %0.2f elements per cycle, below 16", line_scatter_rate));
    if (line_stride_rate < 16.0)
      fail($sformatf("strided stores of one line each at %0.2f elements per cycle, below 16", line_stride_rate));
    if (strided_store_rate < 16.0)
      fail($sformatf("strided stores of stride 24, 1 KiB apart, at %0.2f elements per cycle at L1 latency %0d, below 16",
                     strided_store_rate, REQ_ENTRIES / 2));
    if (spread_stride_rate < 16.0)
      fail($sformatf("strided stores of stride 24, 1 KiB apart, at %0.2f elements per cycle at L1 latencies 2 to 4, below 16",
                     spread_stride_rate));
    wait_quiet();
    check_memory();
    if (total_misses != misses_before)
      fail($sformatf("%0d MISS messages in stores over held lines", total_misses - misses_before));
    end_check($sformatf("unit-stride %0.2f bytes, indexed %0.2f and strided %0.2f elements per cycle, one line each %0.2f and %0.2f, strided 1 KiB apart at latencies 2 to 4 %0.2f",
                        unit_store_rate, indexed_store_rate, strided_store_rate, line_scatter_rate, line_stride_rate,
                        spread_stride_rate));
    if (line_scatter_rate < indexed_store_rate) indexed_store_rate = line_scatter_rate;
    if (line_stride_rate < strided_store_rate) strided_store_rate = line_stride_rate;
    if (spread_stride_rate < strided_store_rate) strided_store_rate = spread_stride_rate;

    // Indexed capability stores, untagged over untagged lines that every lane
    // holds, and with random tags over the tagged lines of the gather
    begin_check("workload.capability_scatter");
    misses_before = total_misses;
    capability_scatter_rate(8, DATA_BASE + 64'h78000, 32'h4000, 0, capability_store_rate);

    // 32 stores of 64 elements, store k on line k mod 8, at latencies 2 to 4
    lowest_store_rate(2, DATA_BASE + 64'h78000, capability_line_store_rate);

    // 32 stores of 64 elements over 16 lines, at latencies 2 to 4
    lowest_store_rate(4, DATA_BASE + 64'h78000, capability_spread_store_rate);
    if (capability_spread_store_rate < 8.0)
      fail($sformatf("untagged capability stores over 16 lines at %0.2f elements per cycle, below 8",
                     capability_spread_store_rate));
    if (capability_line_store_rate < 8.0)
      fail($sformatf("untagged capability stores of one line each at %0.2f elements per cycle, below 8",
                     capability_line_store_rate));
    wait_quiet();
    if (total_misses != misses_before)
      fail($sformatf("%0d MISS messages in untagged stores over held lines", total_misses - misses_before));
    capability_scatter_rate(8, TAGGED_BASE, 32'h10000, 1, tagged_store_rate);
    wait_quiet();
    check_memory();
    end_check($sformatf("%0.2f capability elements per cycle untagged, %0.2f of one line each, %0.2f over 16 lines at latencies 2 to 4, %0.2f with random tags",
                        capability_store_rate, capability_line_store_rate, capability_spread_store_rate,
                        tagged_store_rate));

    // Each figure is the lower of loads and stores
    $display("FIGURE indexed_elements_per_cycle %0.2f",
             indexed_store_rate < indexed_rate ? indexed_store_rate : indexed_rate);
    $display("FIGURE strided_elements_per_cycle %0.2f",
             strided_store_rate < strided_rate ? strided_store_rate : strided_rate);
    $display("FIGURE unit_stride_bytes_per_cycle %0.2f", unit_store_rate < unit_rate ? unit_store_rate : unit_rate);
    $display("capability gather: %0.2f elements per cycle (%0.1f bytes per cycle)", cap_rate, cap_rate * 16.0);
    $display("capability scatter: %0.2f elements per cycle, the lowest of the untagged shapes",
             capability_spread_store_rate < capability_store_rate ? capability_spread_store_rate : capability_store_rate);

    // window of the gather, for the power run
    $display("FIGURE gather_start_ns %0.2f", gather_start);
    $display("FIGURE gather_end_ns %0.2f", gather_end);
  endtask

  task automatic run_loads();
    stress(70, 1, 12, 80, 2, 20, 80, 20);
    vector_check("loads.every_kind_and_width", GROUP_LOADS);
    vector_check("loads.dr6_index_width", GROUP_INDEX_WIDTHS);
  endtask

  task automatic run_stores();
    real rate;
    stress(70, 1, 12, 80, 2, 20, 80, 20);
    vector_check("stores.every_kind_and_width", GROUP_STORES);

    // DR-8, and masked unit-stride stores keep the tags of granules they skip
    vector_check("stores.dr8_unit_over_tagged_masked", GROUP_TAGGED_STORES);
    ideal();
    begin_check("stores.unit_over_tagged_lines");
    stream_rate(KIND_UNIT, 1, 16, TAGGED_BASE + 64'h8000, 64'd8, 3, rate);
    wait_quiet();
    check_memory();
    end_check($sformatf("%0.2f bytes per cycle", rate));

    // Stores over lines that every lane holds find their tags without a MISS
    begin_check("stores.hits_on_held_lines");
    ideal();
    begin
      logic [63:0] region = DATA_BASE + 64'h58000;
      longint misses_before;
      op_t warm = blank_op();
      warm.kind = KIND_UNIT;
      warm.cap_elem = 1;
      warm.vl = 512;
      warm.address = region;
      void'(add_op(warm));
      wait_idle();
      misses_before = total_misses;
      for (int k = 0; k < 8; k++) begin
        op_t op = blank_op();
        op.kind = k % 2 == 0 ? KIND_STRIDED : KIND_INDEXED;
        op.store = 1;
        op.eew = 2'(k % 4);
        op.vl = 128;
        op.address = region + 64'(k) * 64'h400;
        op.stride = 64'(1 << op.eew);
        op.index_step = 64'(1 << op.eew);
        void'(add_op(op));
      end
      wait_quiet();
      check_memory();
      if (total_misses != misses_before)
        fail($sformatf("%0d MISS messages for stores over held lines", total_misses - misses_before));
      end_check($sformatf("%0d tag misses", total_misses - misses_before));
    end

    // Each lane alone clears a tag and then sets one, so every write and its
    // acknowledgement belong to that lane only.
    begin_check("stores.tag_write_from_each_lane");
    stress(100, 2, 4, 100, 3, 6, 100, 0);
    begin
      longint writes_before = tag_writes;
      for (int lane = 0; lane < 8; lane++) begin
        logic [63:0] line = TAGGED_BASE + 64'hB000 + 64'(lane) * 64'h400;
        int element = 2 * lane + lane % 2;
        op_t clear = blank_op();
        op_t set = blank_op();

        // data store of one word over a tagged granule
        preset_tag(line + 64'h40, 1'b1);
        clear.kind = KIND_INDEXED;
        clear.store = 1;
        clear.masked = 1;
        clear.mask_pattern = 64'd1 << element;
        clear.index_base = line + 64'h40 - DATA_BASE;
        clear.index_step = '0;
        void'(add_op(clear));
        wait_quiet();

        // capability store that sets the tag of another granule
        preset_tag(line + 64'h80, 1'b0);
        set.kind = KIND_STRIDED;
        set.store = 1;
        set.cap_elem = 1;
        set.vl = 8;
        set.masked = 1;
        set.mask_pattern = 64'd1 << lane;
        set.stride = 64'h10;
        set.address = line + 64'h80 - 64'(lane) * 64'h10;
        set.tag_pattern = '1;
        void'(add_op(set));
        wait_quiet();
      end
      check_memory();
      if (tag_writes - writes_before != 16)
        fail($sformatf("%0d tag writes for 8 cleared and 8 set tags", tag_writes - writes_before));
      end_check($sformatf("%0d tag writes", tag_writes - writes_before));
    end
  endtask

  task automatic run_capability();
    stress(60, 1, 10, 70, 2, 16, 80, 10);
    vector_check("capability.loads_and_stores", GROUP_CAPABILITY);

    // DR-8: lanes that miss one line while its MISS is out send no other
    begin_check("capability.one_miss_per_line");
    stress(100, 2, 4, 100, 3, 3, 100, 0);
    slow_latency = 150;
    begin
      logic [63:0] line = TAGGED_BASE + 64'h7000;
      logic [31:0] value;
      int misses_before = line_misses.exists(line >> 10) ? line_misses[line >> 10] : 0;

      // flush, so that no lane has the line
      axi_write(12'h000, 32'h0000_0003);
      do axi_read(12'h004, value); while (value[1]);
      slow_lines[line >> 10] = 1;
      for (int k = 0; k < 4; k++) begin
        op_t op = blank_op();
        int element = 2 * k + 1;
        op.kind = KIND_STRIDED;
        op.cap_elem = 1;
        op.vl = 8;
        op.masked = 1;
        op.mask_pattern = 64'd1 << element;
        op.stride = 64'h10;
        op.address = line + 64'(k) * 64'h40 - 64'(element) * 64'h10;
        void'(add_op(op));
        idle(6);
      end
      wait_quiet();
      slow_lines.delete();
      slow_latency = 300;
      if (!line_misses.exists(line >> 10) || line_misses[line >> 10] - misses_before != 1)
        fail($sformatf("%0d MISS messages of one line for lanes 1, 3, 5 and 7",
                       line_misses.exists(line >> 10) ? line_misses[line >> 10] - misses_before : 0));
      end_check("");
    end

    check_tag_set_after_own_data();
    check_one_store_on_one_granule(KIND_INDEXED);
    check_one_store_on_one_granule(KIND_STRIDED);

    begin_check("capability.pairs_accepted_whole");
    if (pairs_whole == 0) fail("no capability pair reached the L1");
    end_check($sformatf("%0d pairs accepted as a whole, %0d cycles with a half offered alone", pairs_whole,
                        pair_alone_cycles));
  endtask

  // Capability stores in lane 6, a plain element ahead of one that sets its
  // tag. The L1 answers lane 6's capability writes only when released, the
  // plain one first, so the tag write must wait for its own element's data.
  // Rounds of two elements and of one move the pair through every tracking
  // entry of the lane's slot 0.
  task automatic check_tag_set_after_own_data();
    int sets = 0;
    begin_check("capability.tag_set_after_own_data");
    stress(100, 2, 2, 100, 3, 3, 100, 0);
    for (int round = 0; round < 8; round++) begin
      logic [63:0] line = DATA_BASE + 64'hFC000 + 64'(round) * 64'h400;
      int elements = round % 2 == 0 ? 2 : 1;
      op_t store = blank_op();
      int held;
      int n;
      longint writes_before;

      store.kind = KIND_INDEXED;
      store.store = 1;
      store.cap_elem = 1;
      store.masked = 1;
      store.mask_pattern = elements == 2 ? 64'h4040 : 64'h4000;
      store.tag_pattern = 64'h4000;
      l1_hold_lane = 6;
      n = add_op(store);
      index_override[longint'(n) * 2048 + 6] = line - DATA_BASE;
      index_override[longint'(n) * 2048 + 14] = line + 64'h10 - DATA_BASE;

      // wait until the L1 holds every pair of the lane
      for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
        held = 0;
        foreach (l1_pending[12][k]) if (l1_pending[12][k].we && l1_pending[12][k].pair) held++;
        if (held == elements) break;
        @(negedge clk);
      end
      if (held != elements) fail($sformatf("round %0d: %0d of %0d capability writes reached the L1", round, held, elements));

      // answer the plain element, then the one that sets its tag
      writes_before = tag_writes;
      for (int k = 0; k < elements; k++) begin
        logic [63:0] granule = (k == elements - 1 ? line + 64'h10 : line) >> 4;
        for (int p = 12; p <= 13; p++)
          foreach (l1_pending[p][j]) if ((l1_pending[p][j].address >> 4) == granule) l1_pending[p][j].due = cycle + 2;
        idle(12);
        if (k < elements - 1 && tag_writes != writes_before)
          fail($sformatf("round %0d: tag write sent when only the plain element's data was acknowledged", round));
      end
      l1_hold_lane = -1;
      wait_quiet();
      if (tag_writes != writes_before + 1)
        fail($sformatf("round %0d: %0d tag writes for one tag set", round, tag_writes - writes_before));
      else
        sets++;
    end
    check_memory();
    end_check($sformatf("%0d tags set, each after its own element's data", sets));
  endtask

  // Several elements of one capability store on one granule, in different
  // lanes, one of them storing a tagged capability. The granule must end
  // with one element's data and that element's tag. Indexed rounds put
  // element 2 (lane 2) and element 11 (lane 3) or 14 (lane 6) on it, the
  // others on granules of their own in the next line. Strided rounds use a
  // stride of 0, so every element writes it, and only one of them is tagged.
  task automatic check_one_store_on_one_granule(logic [1:0] kind);
    int matched = 0;
    begin_check(kind == KIND_INDEXED ? "capability.indexed_store_on_one_granule"
                                     : "capability.stride_0_store_on_one_granule");
    for (int round = 0; round < 12; round++) begin
      logic [63:0] line = 64'h0000_1234_5678_2000 + 64'(round) * 64'h800 + (kind == KIND_STRIDED ? 64'h40_0000 : 64'h0);
      logic [63:0] granule = line + 64'h40;
      int partner = round % 2 == 0 ? 11 : 14;
      op_t store = blank_op();
      logic [63:0] low;
      logic [63:0] high;
      bit tag;
      bit found = 0;
      int n;

      ideal();
      warm_lines(line, 2);
      stress(50 + 5 * round, 2, 13, 30 + 6 * round, 2, 8, 100, 0);
      store.kind = kind;
      store.store = 1;
      store.cap_elem = 1;
      store.cap = CAP_WHOLE;
      store.vl = 16;
      store.address = kind == KIND_STRIDED ? granule : line;
      store.stride = '0;
      store.tag_pattern = kind == KIND_INDEXED ? {$urandom, $urandom} : '0;
      store.tag_pattern[2] = round < 6;
      store.tag_pattern[partner] = round >= 6;
      n = add_op(store);
      if (kind == KIND_INDEXED)
        for (int i = 0; i < 16; i++)
          index_override[longint'(n) * 2048 + i] = i == 2 || i == partner ? 64'h40 : 64'h400 + 64'(i) * 64'h10;
      wait_quiet();

      // one element's data with that element's tag
      low = l1_word(granule >> 3);
      high = l1_word((granule >> 3) + 1);
      tag = tc_tag(granule);
      for (int i = 0; i < 16; i++)
        if ((kind == KIND_STRIDED || i == 2 || i == partner) && low == register_word(ops[n].seed, 16 * i) &&
            high == register_word(ops[n].seed, 16 * i + 8) && tag == op_store_tag(n, i))
          found = 1;
      if (!found)
        fail($sformatf("round %0d: granule %016h ends with %016h_%016h and tag %0d, no element's data with its tag",
                       round, granule, high, low, tag));
      else
        matched++;

      // take the order that the unit chose
      shadow_mem[granule >> 3] = low;
      shadow_mem[(granule >> 3) + 1] = high;
      shadow_set_tag(granule, tag);
    end
    ideal();
    check_memory();
    end_check($sformatf("%0d of 12 rounds end with one element's data and tag", matched));
  endtask

  task automatic run_faults();
    stress(70, 1, 12, 80, 2, 20, 80, 20);
    vector_check("faults.every_cause", GROUP_CAUSES);
    vector_check("faults.fault_only_first_and_masked", GROUP_FAULT_ONLY_FIRST);

    // both slots of a lane failing on different operations, so no fault is lost
    vector_check("faults.two_slots_on_two_operations", GROUP_TWO_SLOT_FAULTS);
    check_unit_window_end();
    check_failing_element_timing();
    check_held_lane_fault();
    check_completion_latency();
  endtask

  // Time a lone element's completion on an idle unit. A failing element's
  // record goes through the first-fault reduction, so its operation has
  // iss_cpl_valid in E10; a passing one's five cycles after its register-file
  // beat. The index is held back until the lane has the operation, so that
  // it enters the slot at once. Both times are counted between the cycles
  // in which the unit's outputs show the events.
  task automatic check_completion_latency();
    longint fault_latency;
    longint pass_latency;
    int n;
    begin_check("faults.completion_latency");
    ideal();
    for (int pass = 0; pass < 2; pass++) begin
      op_t load = blank_op();
      wait_quiet();
      load.kind = KIND_INDEXED;
      load.vl = 1;
      load.index_base = pass == 0 ? GUARD_ABOVE - DATA_BASE + 64'h400 : 64'h400;
      rf_hold = 16'h0001;
      n = add_op(load);
      wait_issued(n);
      idle(20);
      rf_hold = '0;
      wait_idle();

      // E0 begins at the edge that takes the index
      if (pass == 0) begin
        fault_latency = ops[n].completed_at - 1 - input_taken_at;
        if (!ops[n].fault) fail("the failing element did not fault");
        if (fault_latency != 10)
          fail($sformatf("iss_cpl_valid of a failing element in E%0d, expected E10", fault_latency));
      end else begin
        pass_latency = ops[n].completed_at - beat_seen_at;
        if (pass_latency != 5)
          fail($sformatf("iss_cpl_valid %0d cycles after a passing element's beat, expected 5", pass_latency));
      end
    end
    end_check($sformatf("iss_cpl_valid in E%0d with a fault, %0d cycles after the beat without",
                        fault_latency, pass_latency));
  endtask

  // The unit-stride window ends at each word of a row in turn, at the top of
  // the bounds and at the top of tag memory, so each lane and slot reports
  // the first failing element and its cause.
  task automatic check_unit_window_end();
    begin_check("faults.unit_window_end_at_every_word");
    stress(100, 2, 6, 100, 3, 3, 100, 0);
    for (int word = 0; word < 16; word++) begin
      for (int limit = 0; limit < 3; limit++) begin
        op_t op = blank_op();
        op.kind = KIND_UNIT;
        op.eew = 2'(word % 4);
        op.vl = 128 >> (word % 4);
        op.store = limit == 2;
        op.cap = limit == 1 ? CAP_RANGE_EDGE : CAP_DATA;
        op.address = (limit == 1 ? 64'h0020_0000_0000_0000 : GUARD_ABOVE) - 64'(8 * word);
        void'(add_op(op));
      end
    end
    wait_quiet();
    check_memory();
    end_check("48 operations, loads and stores");

    // Small bounds near an address past 2^53 put the base itself out of tag
    // memory, and an exponent field above 52 is read as 52. Every element
    // fails RANGE there whatever the bounds.
    begin_check("faults.base_past_tag_memory");
    cap_table[CAP_WIDE_EXPONENT] = cap_table[CAP_WHOLE];
    cap_table[CAP_WIDE_EXPONENT][136 + 78 +: 3] = 3'b111;
    cap_table[CAP_WIDE_EXPONENT][136 + 64 +: 3] = 3'b111;
    for (int k = 0; k < 8; k++) begin
      op_t op = blank_op();
      op.kind = k % 2 == 0 ? KIND_UNIT : KIND_STRIDED;
      op.store = k % 4 >= 2;
      op.cap = k < 4 ? CAP_SMALL : CAP_WIDE_EXPONENT;
      op.address = 64'h0020_0000_0000_0040;
      op.vl = 8;
      void'(add_op(op));
    end
    wait_quiet();
    end_check("");

    // An address in the next 2^14 bytes after bounds that end a segment still
    // decodes to the same bounds, so every element fails BOUNDS.
    begin_check("faults.address_past_bounds_segment");
    for (int k = 0; k < 4; k++) begin
      op_t op = blank_op();
      op.kind = k % 2 == 0 ? KIND_UNIT : KIND_STRIDED;
      op.store = k >= 2;
      op.cap = CAP_NEAR_TOP;
      op.address = GUARD_ABOVE + 64'(k) * 64'h400;
      op.vl = 8;
      void'(add_op(op));
    end
    wait_quiet();
    end_check("");
  endtask

  // DR-3: a failing element changes no other element's timing
  task automatic check_failing_element_timing();
    longint first_times [longint];
    int compared = 0;
    begin_check("faults.dr3_failing_element_timing");
    ideal();
    for (int pass = 0; pass < 3; pass++) begin
      int base_op;
      wait_quiet();
      idle(8);
      while (s_clk_div_phase) @(negedge clk);
      record_times.delete();
      base_op = ops.size();
      record_base = base_op;
      record_start = cycle;
      recording = pass > 0;
      for (int k = 0; k < 4; k++) begin
        int n = add_gather(k % 2 == 0, 48, TAGGED_BASE + 64'h1000, 32'h800);
        // same indices in every pass
        for (int i = 0; i < 48; i++)
          index_override[longint'(n) * 2048 + longint'(i)] = TAGGED_BASE - DATA_BASE + 64'h1000 + 64'((i * 7 + k * 3) % 128) * 16;
        if (pass == 2 && k == 1) index_override[longint'(n) * 2048 + 9] = GUARD_ABOVE - DATA_BASE + 64'h400 + 64'h10;
        if (pass == 2 && k == 2) index_override[longint'(n) * 2048 + 20] = 64'h00FF_0000 - DATA_BASE;
      end
      wait_idle();
      recording = 0;
      if (pass == 1) first_times = record_times;
    end
    foreach (first_times[key]) begin
      bit failing = (key / 65536 == 1 && (key % 65536) / 16 == 9) || (key / 65536 == 2 && (key % 65536) / 16 == 20);
      if (failing) continue;
      compared++;
      if (!record_times.exists(key)) fail($sformatf("beat %0d missing in the pass with failing elements", key));
      else if (record_times[key] != first_times[key])
        fail($sformatf("op +%0d elem %0d slot %0d at cycle %0d with a failing element, %0d without", key / 65536,
                       (key % 65536) / 16, key % 16, record_times[key], first_times[key]));
    end
    end_check($sformatf("%0d beats compared", compared));
  endtask

  // DR-9: fault in a lane held back while another lane reports a later op's fault
  task automatic check_held_lane_fault();
    int a;
    int b;
    begin_check("faults.dr9_held_lane_fault");
    stress(100, 2, 6, 100, 3, 3, 100, 0);
    slow_lines[(TAGGED_BASE + 64'hF000) >> 10] = 1;
    a = add_gather(1, 32, TAGGED_BASE + 64'hE000, 32'h400);
    ops[a].fof = 1;
    index_override[longint'(a) * 2048 + 5] = TAGGED_BASE + 64'hF000 - DATA_BASE;
    index_override[longint'(a) * 2048 + 13] = GUARD_ABOVE - DATA_BASE + 64'h800;
    b = add_gather(0, 16, DATA_BASE + 64'h20000, 32'h1000);
    index_override[longint'(b) * 2048 + 3] = GUARD_ABOVE - DATA_BASE + 64'h900;
    wait_idle();
    if (ops[a].result_vl != 13 || ops[b].elem != 3) fail("scenario set up wrongly");
    slow_lines.delete();
    end_check($sformatf("op A trimmed to vl %0d, op B fault at element %0d", ops[a].result_vl, ops[b].elem));
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int n;
    begin_check("reset_core.mid_traffic");
    stress(80, 20, 90, 80, 10, 40, 90, 0);
    replay_group(GROUP_RANDOM, 20);
    for (int k = 0; k < 3; k++) void'(add_gather(1, 64, TAGGED_BASE, 32'h10000));
    idle(150);

    // wait for enough L1 reads out that some answer after the release
    for (int wait_cycles = 0; wait_cycles < 2000 && l1_outstanding() < 12; wait_cycles++) @(negedge clk);
    if (l1_outstanding() < 12) fail($sformatf("only %0d L1 requests outstanding at the reset", l1_outstanding()));

    // assert between edges, with traffic and AXI reads running
    #(period_ns * 0.3);
    rst_n = 1'b0;
    fork
      begin
        axi_read(12'h018, value);
        if (value != 32'h564C_5355) fail($sformatf("ID read during core reset gave %08h", value));
        axi_write(12'h000, 32'h0000_0001);
      end
      idle(30);
    join
    @(negedge clk);
    rst_n = 1'b1;
    end_check("reset held 30 cycles, AXI went on through it");

    // DR-1: stale responses land in the new generation's entries
    begin_check("reset_core.first_cycle_access");
    n = add_gather(1, 64, TAGGED_BASE, 32'h10000);
    for (int k = 0; k < 6; k++) void'(add_gather(k % 2 == 0, 64, TAGGED_BASE, 32'h10000));
    wait_idle();
    if (ready_after_release < 0 || ready_after_release > 4)
      fail($sformatf("iss_ready rose %0d cycles after the release", ready_after_release));
    if (ops[n].issued_at < 0) fail("the operation offered at release was not accepted");
    if (stale_l1_responses == 0) fail("no stale L1 response reached the unit after the release");
    end_check($sformatf("iss_ready after %0d cycles, %0d stale L1 responses after the release", ready_after_release,
                        stale_l1_responses));

    begin_check("reset_core.dr1_stale_fill_and_ack");
    stress(100, 2, 4, 100, 60, 60, 100, 0);
    begin
      // line B shares bank and index with line A, with other tags
      logic [63:0] line_a = 64'h0030_0000;
      logic [63:0] line_b = line_a + 64'h8_0000;
      for (int g = 0; g < 64; g++) preset_tag(line_b + 64'(g) * 16, 1'b1);
      slow_latency = 100;
      n = add_gather(1, 8, line_a, 32'h400);
      ops[n].cap = CAP_WHOLE;
      n = add_op(blank_op());
      ops[n].store = 1;
      ops[n].kind = KIND_UNIT;
      ops[n].cap = CAP_WHOLE;
      ops[n].address = line_b + 64'h200;
      ops[n].vl = 8;
      idle(20);
      #(period_ns * 0.6);
      rst_n = 1'b0;
      idle(3);
      rst_n = 1'b1;
      stress(100, 2, 4, 100, 2, 4, 100, 0);
      slow_lines[line_b >> 10] = 1;
      n = add_gather(1, 8, line_b, 32'h400);
      ops[n].cap = CAP_WHOLE;
      n = add_op(blank_op());
      ops[n].store = 1;
      ops[n].kind = KIND_UNIT;
      ops[n].cap = CAP_WHOLE;
      ops[n].address = line_b;
      ops[n].vl = 16;
      n = add_gather(1, 16, line_b, 32'h400);
      ops[n].cap = CAP_WHOLE;
    end
    wait_quiet();
    check_memory();
    slow_lines.delete();
    slow_latency = 300;
    if (stale_tc_responses == 0) fail("no stale fill or write acknowledgement reached the unit after the reset");
    end_check($sformatf("%0d stale tag-controller responses after the release", stale_tc_responses));

    check_reset_generation("reset_core.both_resets_together", 0);
    check_reset_generation("reset_core.ctl_then_core_reset", 1);
    check_long_reset_generation();
    check_reset_in_round();
  endtask

  // Core resets of 100, 100 and 20 cycles with nothing outstanding. The first
  // two clear the generation, so the first request after each carries 0,
  // and the short one toggles it to 1.
  task automatic check_long_reset_generation();
    int lengths [3] = '{100, 100, 20};
    bit wanted [3] = '{1'b0, 1'b0, 1'b1};
    bit seen [3];
    begin_check("reset_core.long_reset_clears_generation");
    ideal();
    foreach (lengths[k]) begin
      op_t load = blank_op();
      wait_quiet();
      #(period_ns * 0.3);
      rst_n = 1'b0;
      idle(lengths[k]);
      rst_n = 1'b1;
      first_gen_wanted = 1;
      load.vl = 16;
      load.address = DATA_BASE + 64'h7_0000 + 64'(k) * 64'h400;
      void'(add_op(load));
      wait_quiet();
      seen[k] = first_gen;
      if (first_gen_wanted) fail($sformatf("no L1 request after the reset of %0d cycles", lengths[k]));
      else if (first_gen != wanted[k])
        fail($sformatf("first L1 request after a reset of %0d cycles carries generation %0d, expected %0d", lengths[k],
                       first_gen, wanted[k]));
    end
    check_memory();
    end_check($sformatf("generations %0d, %0d, %0d after resets of 100, 100 and 20 cycles", seen[0], seen[1], seen[2]));
  endtask

  // A core reset while a tag-change round is open. Element 2 (lane 2) of an
  // indexed capability store sets the tag of a granule that element 3 (lane
  // 3) also writes, and lane 2's L1 holds the acknowledgement of its data,
  // so lane 2 keeps the token and lane 3 stays stopped. After the reset the
  // held acknowledgement arrives with the old generation, and a second such
  // store on the granule must take the token again and end with one
  // element's data and tag.
  task automatic check_reset_in_round();
    logic [63:0] line = DATA_BASE + 64'hE8000;
    logic [63:0] granule = line + 64'h60;
    int stores [2];
    int held = 0;
    begin_check("reset_core.reset_in_tag_round");
    ideal();
    warm_lines(line, 2);
    stress(100, 2, 4, 100, 2, 4, 100, 0);
    foreach (stores[k]) begin
      stores[k] = add_meeting_store(line, granule, k == 0 ? 3 : 11, k == 0 ? 2 : 11);

      // Hold lane 2's capability writes in the first store, then reset
      if (k == 0) begin
        l1_hold_lane = 2;
        for (int wait_cycles = 0; wait_cycles < 400 && held == 0; wait_cycles++) begin
          foreach (l1_pending[4][j]) if (l1_pending[4][j].we && l1_pending[4][j].pair &&
                                          (l1_pending[4][j].address >> 4) == (granule >> 4)) held++;
          @(negedge clk);
        end
        if (held == 0) fail("lane 2's capability write of the granule did not reach the L1");
        idle(20);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        idle(5);
        rst_n = 1'b1;
        l1_hold_lane = -1;
        for (int p = 4; p <= 5; p++) foreach (l1_pending[p][j]) if (l1_pending[p][j].due > cycle + 2) l1_pending[p][j].due = cycle + 2;
        idle(10);
      end
    end
    wait_quiet();

    // one element of the second store, with its tag
    if (!holds_meeting_element(stores[1], granule, 11))
      fail($sformatf("granule %016h ends with %016h_%016h and tag %0d, no element of the store after the reset", granule,
                     l1_word((granule >> 3) + 1), l1_word(granule >> 3), tc_tag(granule)));
    shadow_mem[granule >> 3] = l1_word(granule >> 3);
    shadow_mem[(granule >> 3) + 1] = l1_word((granule >> 3) + 1);
    shadow_set_tag(granule, tc_tag(granule));
    check_memory();
    end_check("");
  endtask

  // A reset of both domains in mid-traffic, given together or the control
  // reset first, must still change the generation. Reads of the old
  // generation answer 80 cycles after acceptance, so they arrive while new
  // reads hold their entries, and a FILL answered before the reset carries
  // tags that another agent changed while the unit was in reset.
  task automatic check_reset_generation(string name, bit control_first);
    logic [63:0] line = control_first ? 64'h0035_0000 : 64'h0034_0000;
    logic [63:0] region = DATA_BASE + (control_first ? 64'h6_0000 : 64'h4_0000);
    longint stale_before = stale_l1_responses;
    longint busy_before = stale_on_busy_entries;
    longint fills_before = stale_fills_on_waiting_lines;
    int outstanding;
    bit old_gen;
    int n;

    begin_check(name);
    wait_quiet();
    stress(100, 80, 80, 100, 120, 120, 100, 0);
    for (int g = 0; g < 64; g++) preset_tag(line + 64'(g) * 16, g % 2 == control_first);

    // Send the capability load's MISS, answered at once
    answer_misses_at_once = 1;
    n = add_gather(1, 1, line, 32'h400);
    ops[n].cap = CAP_WHOLE;
    for (int wait_cycles = 0; wait_cycles < 200 && fills.size() == 0; wait_cycles++) @(negedge clk);
    if (fills.size() == 0) fail($sformatf("the capability load of line %h sent no MISS", line >> 10));
    answer_misses_at_once = 0;

    // Start two loads of 1 KiB and let their reads build up
    for (int k = 0; k < 2; k++) begin
      op_t load = blank_op();
      load.vl = 128;
      load.address = region + 64'(k) * 64'h400;
      n = add_op(load);
    end
    wait_issued(n - 1);
    idle(30);
    outstanding = l1_outstanding();
    old_gen = expected_gen;
    if (outstanding < 32) fail($sformatf("only %0d L1 reads outstanding at the reset", outstanding));

    // Reset both domains between clock edges
    #(period_ns * 0.3);
    if (control_first) begin
      ctl_rst_n = 1'b0;
      idle(3);
      ctl_rst_n = 1'b1;
      idle(1);
      rst_n = 1'b0;
      for (int g = 0; g < 64; g++) preset_tag(line + 64'(g) * 16, g % 2 != control_first);
      idle(3);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      for (int g = 0; g < 64; g++) preset_tag(line + 64'(g) * 16, g % 2 != control_first);
      idle(4);
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
    end

    // Load 128 bytes and the changed line after the release
    first_gen_wanted = 1;
    begin
      op_t load = blank_op();
      load.vl = 16;
      load.address = region + 64'h2000;
      void'(add_op(load));
    end
    n = add_gather(1, 8, line, 32'h400);
    ops[n].cap = CAP_WHOLE;
    wait_quiet();
    check_memory();

    if (first_gen_wanted) fail("no L1 request after the release");
    else if (first_gen == old_gen)
      fail($sformatf("first L1 request after the reset carries generation %0d, that of the %0d reads outstanding",
                     first_gen, outstanding));
    if (stale_on_busy_entries == busy_before)
      fail("no stale L1 response met an entry that a new request holds");
    if (stale_fills_on_waiting_lines == fills_before)
      fail("no stale FILL arrived while a MISS of its line since the release waited");
    end_check($sformatf("%0d reads of generation %0d outstanding, first request after the release generation %0d, %0d stale responses (%0d on busy entries), %0d stale FILLs on a waited line",
                        outstanding, old_gen, first_gen, stale_l1_responses - stale_before,
                        stale_on_busy_entries - busy_before, stale_fills_on_waiting_lines - fills_before));
  endtask

  task automatic run_reset_ctl();
    logic [31:0] value;
    int held;
    begin_check("reset_ctl.mid_traffic");
    stress(80, 2, 12, 80, 2, 12, 90, 0);
    replay_group(GROUP_RANDOM, 25);
    idle(60);

    // ENABLE at 0 holds issue until the control reset restores it
    axi_write(12'h000, 32'h0000_0000);
    idle(20);
    held = issue_queue.size();
    #(period_ns * 0.7);
    ctl_rst_n = 1'b0;
    idle(4);
    repeat (12) begin
      @(negedge clk);
      if (ctl_awready || ctl_wready || ctl_bvalid || ctl_arready || ctl_rvalid)
        fail("an AXI4-Lite ready or valid output is high in ctl reset");
    end
    ctl_rst_n = 1'b1;
    if (held == 0) fail("no operation was waiting on ENABLE at the control reset");
    wait_idle();
    end_check($sformatf("%0d operations waited on ENABLE and went on after the control reset", held));

    begin_check("reset_ctl.first_cycle_access");
    axi_read(12'h018, value);
    if (value != 32'h564C_5355) fail($sformatf("ID read right after the control reset gave %08h", value));
    axi_read(12'h000, value);
    if (value[0] != 1'b1) fail("CTRL.ENABLE is not 1 after the control reset");
    wait_quiet();
    check_memory();
    end_check("");
  endtask

  // another agent's change, whose invalidation the caller sends
  function automatic int new_change(logic [63:0] address, logic [63:0] low, logic [63:0] high, bit tag);
    change_t change;
    tag_order_foreign[address >> 4] = 1;
    tag_steps.delete(address >> 4);
    change.write = 0;
    change.address = address;
    change.low = low;
    change.high = high;
    change.tag = tag;
    change.mask = '0;
    change.value = '0;
    change.gen = 0;
    change.applied = 0;
    changes.push_back(change);
    return changes.size() - 1;
  endfunction

  // another agent changes a capability; this unit must answer the invalidation
  function automatic int external_change(logic [63:0] address, logic [63:0] low, logic [63:0] high, bit tag);
    int k = new_change(address, low, high, tag);
    invalidate_requests.push_back(k);
    return k;
  endfunction

  // Three tag-clearing stores from each lane in turn, each with other
  // agents' changes whose invalidations go out just ahead of its write
  // acknowledgement (3 to 5 of them) or right behind it (2 to 4)
  task automatic tag_clears_per_lane(logic [63:0] offset, bit behind);
    stress(100, 2, 4, 100, 3, 3, 100, 0);
    for (int lane = 0; lane < 8; lane++) begin
      for (int round = 0; round < 3; round++) begin
        logic [63:0] granule = TAGGED_BASE + 64'h6000 + 64'(lane) * 64'h400 + offset + 64'(round) * 64'h10;
        op_t clear = blank_op();
        if (behind) chase_size = 2 + round;
        else burst_size = 3 + round;
        preset_tag(granule, 1'b1);
        clear.kind = KIND_INDEXED;
        clear.store = 1;
        clear.masked = 1;
        clear.mask_pattern = 64'd1 << (2 * lane + round % 2);
        clear.index_base = granule - DATA_BASE;
        clear.index_step = '0;
        void'(add_op(clear));
        wait_quiet();
      end
    end
    burst_size = 0;
    chase_size = 0;
    check_memory();
    if (inv_acks != invalidations_sent)
      fail($sformatf("%0d INV_ACKs for %0d invalidations", inv_acks, invalidations_sent));
  endtask

  // Send five responses back to back while a lane's tag write holds its link
  // port. The lane's tag write takes its link port as the first of two
  // invalidations arrives, so the second waits at the head for the first one's
  // INV_ACK while two write acknowledgements of other lanes and a third
  // invalidation come in behind it. The L1 acknowledgement that releases the
  // tag write is swept over nine cycles around that point. The check was
  // written to fill the lane's response queue to its last entry; since the
  // link chains the lanes' requests, the port frees within about a cycle and
  // no lane's queue reaches its fourth entry here.
  task automatic fill_response_queue(int lane);
    stress(100, 2, 2, 100, 3, 3, 100, 0);
    for (int offset = 0; offset < 9; offset++) begin
      int round = lane * 9 + offset;
      int writers[3] = '{lane, (lane + 1) % 8, (lane + 2) % 8};
      int n;
      longint release_at;

      // Hold this lane's L1 acknowledgement and every write acknowledgement
      // while capability stores set one tag in this lane and two others, on
      // three lines that no lane holds. Unit-stride stores on different lines
      // share no granule, so the three run together.
      l1_hold_lane = lane;
      hold_acks = 1;
      foreach (writers[k]) begin
        op_t store = blank_op();
        logic [63:0] line = DATA_BASE + 64'h000C_0000 + 64'(round * 3 + k) * 64'h400;
        store.kind = KIND_UNIT;
        store.store = 1;
        store.cap_elem = 1;
        store.vl = 8;
        store.masked = 1;
        store.mask_pattern = 64'd1 << writers[k];
        store.tag_pattern = '1;
        store.address = line - 64'(writers[k]) * 64'h10;
        if (k == 0) n = add_op(store);
        else void'(add_op(store));
      end
      while (acks.size() < 2 || fills.size() > 0 || invalidate_requests.size() > 0 || tc_offer_kind != 2'd3 ||
             l1_pending[2 * lane].size() == 0 || l1_pending[2 * lane + 1].size() == 0) begin
        if (ops[n].done) break;
        @(negedge clk);
      end
      if (acks.size() != 2 || ops[n].done) begin
        fail($sformatf("lane %0d: %0d write acknowledgements held, expected 2", lane, acks.size()));
        l1_hold_lane = -1;
        hold_acks = 0;
        for (int p = 2 * lane; p <= 2 * lane + 1; p++) foreach (l1_pending[p][k]) l1_pending[p][k].due = cycle + 2;
        wait_quiet();
        continue;
      end

      // INVALIDATE, INVALIDATE, WRITE_ACK, WRITE_ACK, INVALIDATE
      for (int k = 0; k < 5; k++) begin
        scripted_t next;
        next.kind = k == 2 || k == 3 ? TRSP_WRITE_ACK : TRSP_INVALIDATE;
        next.index = -1;
        if (next.kind == TRSP_INVALIDATE) begin
          logic [63:0] granule = TAGGED_BASE + 64'h4000 + 64'(k) * 64'h400 + 64'(round % 64) * 64'h10;
          next.index = new_change(granule, {$urandom, $urandom}, {$urandom, $urandom}, !tc_tag(granule));
        end
        tc_script.push_back(next);
      end

      // time the lane's L1 acknowledgement from 4 cycles before to 4 after
      // the one that releases its tag write as the first invalidation lands
      release_at = cycle;
      for (int p = 2 * lane; p <= 2 * lane + 1; p++)
        foreach (l1_pending[p][k])
          if (l1_pending[p][k].we && l1_pending[p][k].pair) l1_pending[p][k].due = release_at + longint'(offset) + 2;
      l1_hold_lane = -1;
      idle(2);
      script_taken.delete();
      script_released = 1;
      while (tc_script.size() > 0 || script_released) @(negedge clk);
      hold_acks = 0;
      wait_quiet();
      check_memory();
      if (script_taken.size() != 5 || script_taken[4] - script_taken[0] != 4)
        fail($sformatf("lane %0d offset %0d: the five responses were not taken on consecutive cycles", lane, offset));
    end
  endtask

  // Hold the controller's request ready low while a store misses two lines
  // in every lane, so that the chained requests back up into the link ports
  // of the lanes in held_lanes, whose beats come last. Their INV_ACKs then
  // wait at the port while two invalidations, the fills of the two misses
  // taken and a third invalidation arrive back to back, which fills their
  // response queues to the last entry. The ready rises again after delay
  // cycles.
  task automatic queue_behind_held_port(int round, int delay, logic [15:0] held_lanes);
    logic [63:0] region = DATA_BASE + 64'hF8000;
    logic [42:0] filled [2];
    logic [31:0] value;
    longint acks_before = inv_acks;
    op_t burst = blank_op();
    int n;

    stress(100, 2, 2, 100, 3, 3, 100, 0);
    axi_write(12'h000, 32'h0000_0003);
    do axi_read(12'h004, value); while (value[1]);

    // one line per element, so each slot misses in its own bank
    for (int i = 0; i < 16; i++) slow_lines[(region >> 10) + 64'(i)] = 1;
    slow_latency = 1000000;
    burst.kind = KIND_INDEXED;
    burst.store = 1;
    n = add_op(burst);
    for (int i = 0; i < 16; i++) index_override[longint'(n) * 2048 + longint'(i)] = region + 64'(i) * 64'h400 - DATA_BASE;
    rf_hold = held_lanes;
    while (fills.size() < 2) @(negedge clk);
    tc_ready_percent = 0;
    filled[0] = fills[0].line;
    filled[1] = fills[1].line;
    idle(40);
    rf_hold = '0;
    idle(40);

    // INVALIDATE, INVALIDATE, FILL, FILL, INVALIDATE
    for (int k = 0; k < 5; k++) begin
      scripted_t next;
      next.kind = k == 2 || k == 3 ? TRSP_FILL : TRSP_INVALIDATE;
      next.index = -1;
      next.line = '0;
      if (next.kind == TRSP_FILL) begin
        next.line = filled[k - 2];
      end else begin
        logic [63:0] granule = TAGGED_BASE + 64'h4000 + 64'(k) * 64'h400 + 64'(round % 64) * 64'h10;
        next.index = new_change(granule, {$urandom, $urandom}, {$urandom, $urandom}, !tc_tag(granule));
      end
      tc_script.push_back(next);
    end
    script_taken.delete();
    script_released = 1;
    idle(delay);
    tc_ready_percent = 100;
    while (tc_script.size() > 0 || script_released) @(negedge clk);

    // Release the other fills
    slow_lines.delete();
    slow_latency = 300;
    foreach (fills[k]) fills[k].due = cycle;
    wait_quiet();
    check_memory();
    if (script_taken.size() != 5 || script_taken[4] - script_taken[0] != 4)
      fail($sformatf("round %0d: the five responses were not taken on consecutive cycles", round));
    if (inv_acks - acks_before != 3)
      fail($sformatf("round %0d: %0d INV_ACKs for 3 invalidations", round, inv_acks - acks_before));
  endtask

  task automatic run_tag_races();
    int changed = 0;
    begin_check("tag_races.invalidations_under_gather");
    stress(80, 6, 20, 80, 2, 12, 100, 0);
    for (int k = 0; k < 30; k++) begin
      int n = add_gather(1, 64, TAGGED_BASE, 32'h4000);

      // change a granule just after its element has read the tag and sent the L1 read
      for (int j = 0; j < 3; j++) begin
        logic [63:0] a = op_address(n, $urandom_range(63));
        watch_address = a;
        watch_armed = 1;
        while (watch_armed && !ops[n].done) @(negedge clk);
        watch_armed = 0;
        void'(external_change(a, {$urandom, $urandom}, {$urandom, $urandom}, !tc_tag(a)));
        changed++;
      end
    end
    wait_quiet();
    check_memory();
    if (inv_acks != invalidations_sent)
      fail($sformatf("%0d INV_ACKs for %0d invalidations", inv_acks, invalidations_sent));
    end_check($sformatf("%0d changes by another agent, %0d invalidations acknowledged", changed, inv_acks));

    // The L1 holds a read whose element has its tag until the change is
    // applied, so the element must be replayed to stay consistent.
    begin_check("tag_races.invalidation_while_read_waits");
    changed = 0;
    for (int k = 0; k < 12; k++) begin
      int n = add_gather(1, 32, TAGGED_BASE + 64'h4000, 32'h2000);
      hold_granule = op_address(n, $urandom_range(31)) >> 4;
      hold_triggered = 0;
      hold_active = 1;
      while (hold_active && !ops[n].done) @(negedge clk);
      if (hold_triggered) changed++;
      hold_active = 0;
      wait_idle();
    end
    if (changed == 0) fail("no held read met its invalidation");
    end_check($sformatf("%0d held reads met their invalidation", changed));

    // a replayed load must not see this unit's younger store
    begin_check("tag_races.replay_before_younger_store");
    stress(100, 20, 20, 100, 3, 3, 100, 0);
    begin
      logic [63:0] a = TAGGED_BASE + 64'h5000;
      int load;
      int store;
      load = add_capability_unit(0, 16, a, CAP_DATA, '0);
      store = add_capability_unit(1, 16, a, CAP_DATA, 64'h5555);
      wait_issued(load);
      idle(8);
      // another granule of the same line, so the store and the change never meet
      void'(external_change(a + 64'h280, 64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888, 1'b1));
      wait_quiet();
    end
    check_memory();
    end_check("");

    // A capability load whose reads wait at the L1 when another agent's
    // invalidation of its line arrives replays its pairs, while a capability
    // store of the next line sets a tag in every lane. Each lane's tag write
    // waits for its data acknowledgement, its pair write for the port entry
    // that the load's marked pair holds, so the replay must not wait for that
    // tag write, which is of another granule.
    begin_check("tag_races.replay_beside_tag_setting_store");
    stress(100, 30, 30, 100, 2, 2, 100, 0);
    begin
      logic [63:0] a = 64'h0000_1234_5678_6000;
      int load;
      int store;
      int reads;
      longint start;
      load = add_capability_unit(0, 32, a, CAP_WHOLE, '0);
      store = add_capability_unit(1, 8, a + 64'h400, CAP_WHOLE, '1);
      wait_issued(load);

      // the invalidation comes once all 32 of the load's pair reads are out
      start = cycle;
      do begin
        @(negedge clk);
        reads = 0;
        for (int p = 0; p < 16; p++)
          foreach (l1_pending[p][k]) if (!l1_pending[p][k].we && (l1_pending[p][k].address >> 10) == (a >> 10)) reads++;
      end while (reads < 32 && cycle - start < 200);
      if (reads < 32) fail($sformatf("%0d of the load's 32 pair reads reached the L1", reads));
      // granule 40 of the line, which the load does not read
      void'(external_change(a + 64'h280, 64'h0123_4567_89ab_cdef, 64'hfedc_ba98_7654_3210, 1'b1));

      start = cycle;
      while (!(ops[load].done && ops[store].done) && cycle - start < 3000) @(negedge clk);
      if (!ops[load].done || !ops[store].done)
        fail($sformatf("hang: load %0s, store %0s, 3000 cycles after the invalidation",
                       ops[load].done ? "complete" : "not complete", ops[store].done ? "complete" : "not complete"));
      else
        wait_quiet();
    end
    check_memory();
    end_check("");

    // Invalidations just ahead of a write acknowledgement fill the lane's
    // response queue up to the deliveries it takes after lowering its ready.
    begin_check("tag_races.invalidations_before_write_ack");
    tag_clears_per_lane(64'h40, 0);
    end_check($sformatf("%0d write acknowledgements behind 3 to 5 invalidations", bursts));

    // Invalidations right behind a write acknowledgement reach each lane's
    // response queue in the cycles after it, while the acknowledgement may
    // still wait there, so they must not disturb its bits.
    begin_check("tag_races.invalidations_behind_write_ack");
    chases = 0;
    tag_clears_per_lane(64'h80, 1);
    if (chases == 0) fail("no write acknowledgement had invalidations behind it");
    end_check($sformatf("%0d write acknowledgements ahead of 2 to 4 invalidations", chases));

    // Five responses back to back while a tag write holds the lane's link port
    begin_check("tag_races.response_queue_full");
    for (int lane = 0; lane < 8; lane++) fill_response_queue(lane);
    if (inv_acks != invalidations_sent)
      fail($sformatf("%0d INV_ACKs for %0d invalidations", inv_acks, invalidations_sent));
    end_check("8 lanes, 9 release times each, five responses on consecutive cycles every time");

    // Each pair of lanes p and p+4 comes last in turn, with the ready
    // raised 0 to 5 cycles after the responses start
    begin_check("tag_races.response_queue_last_entry");
    for (int lane = 0; lane < 4; lane++)
      for (int delay = 0; delay < 6; delay++) queue_behind_held_port(6 * lane + delay, delay, 16'h0303 << (2 * lane));
    if (inv_acks != invalidations_sent)
      fail($sformatf("%0d INV_ACKs for %0d invalidations", inv_acks, invalidations_sent));
    end_check("4 lane pairs, 6 release times each, five responses on consecutive cycles every time");

    begin_check("tag_races.flush");
    begin
      logic [31:0] value;
      longint misses_before;
      void'(add_gather(1, 64, TAGGED_BASE + 64'h8000, 32'h400));
      wait_quiet();
      misses_before = total_misses;
      axi_write(12'h000, 32'h0000_0003);
      do axi_read(12'h004, value); while (value[1]);
      void'(add_gather(1, 64, TAGGED_BASE + 64'h8000, 32'h400));
      wait_quiet();
      if (total_misses == misses_before) fail("no MISS after a flush of the tag caches");
      end_check($sformatf("%0d misses after the flush", total_misses - misses_before));
    end
  endtask

  // A capability store sets the tag of granule 15 of a line whose granule 7
  // an earlier one has set, and a unit-stride data store over the whole line
  // follows it in the next cycle. Lane 7's row-0 element clears granules 7,
  // 15, ... 63 in one tag write, and the set of granule 15 waits for its L1
  // write, which is answered 10 cycles late, so the clear must wait for it.
  task automatic check_line_clear_after_tag_set();
    logic [63:0] line = 64'h0000_1234_5678_8000;
    logic [63:0] granule = line + 64'hF0;
    longint set_at = -1;
    longint clear_after_set = -1;
    int setter;
    int writer;
    op_t whole_line = blank_op();

    begin_check("ordering.line_clear_after_tag_set");
    stress(100, 2, 2, 100, 3, 3, 100, 0);
    cap_table[CAP_HIGH_WINDOW] = CAP_HIGH_WINDOW_ROW;

    // Set granule 7 and let that store complete
    void'(add_capability_unit(1, 1, line + 64'h70, CAP_HIGH_WINDOW, 64'h1));
    wait_quiet();
    if (!tc_tag(line + 64'h70)) fail("granule 7 is not tagged after the first capability store");

    // The set of granule 15, and the whole line right behind it
    slow_write_granule = granule >> 4;
    slow_write_latency = 10;
    tag_write_log.delete();
    setter = add_capability_unit(1, 1, granule, CAP_HIGH_WINDOW, 64'h1);
    whole_line.store = 1;
    whole_line.vl = 128;
    whole_line.cap = CAP_HIGH_WINDOW;
    whole_line.address = line;
    writer = add_op(whole_line);
    wait_quiet();
    slow_write_latency = 0;
    if (ops[writer].issued_at != ops[setter].issued_at + 1)
      fail($sformatf("the data store was accepted %0d cycles after the capability store, not in the next cycle",
                     ops[writer].issued_at - ops[setter].issued_at));

    // Granule 15 set first, then cleared
    foreach (tag_write_log[k]) begin
      if (64'(tag_write_log[k].line) == (line >> 10) && tag_write_log[k].mask[15]) begin
        if (tag_write_log[k].value[15] && set_at < 0) set_at = tag_write_log[k].cycle;
        if (!tag_write_log[k].value[15] && set_at >= 0 && clear_after_set < 0) clear_after_set = tag_write_log[k].cycle;
        if (!tag_write_log[k].value[15] && set_at < 0)
          fail($sformatf("tag write of line %h in cycle %0d (mask %016h, value %016h) clears granule 15 before its set",
                         tag_write_log[k].line, tag_write_log[k].cycle, tag_write_log[k].mask, tag_write_log[k].value));
      end
    end
    if (set_at < 0) fail("no tag write set granule 15");
    if (clear_after_set < 0) fail("no tag write cleared granule 15 after its set");

    // The data store's words and tag 0 remain
    if (tc_tag(granule) || l1_word(granule >> 3) != register_word(ops[writer].seed, 240) ||
        l1_word((granule >> 3) + 1) != register_word(ops[writer].seed, 248))
      fail($sformatf("granule 15 ends with %016h_%016h and tag %0d, not the data store's words and tag 0",
                     l1_word((granule >> 3) + 1), l1_word(granule >> 3), tc_tag(granule)));
    check_memory();
    end_check($sformatf("set of granule 15 in cycle %0d, its clear in cycle %0d", set_at, clear_after_set));
  endtask

  // Expected timing of a later operation against the first of a case
  typedef enum {NOT_TIMED, AHEAD, HELD} release_t;

  function automatic op_t strided_op(bit store, logic [63:0] address, logic [63:0] stride, logic [1:0] eew, int vl);
    op_t op = blank_op();
    op.kind = KIND_STRIDED;
    op.store = store;
    op.eew = eew;
    op.vl = vl;
    op.cap = CAP_WHOLE;
    op.address = address;
    op.stride = stride;
    return op;
  endfunction

  function automatic logic [63:0] element_address(op_t op, int i);
    int w = op.cap_elem ? 16 : (1 << op.eew);
    return op.kind == KIND_UNIT ? op.address + 64'(i * w) : op.address + 64'(i) * op.stride;
  endfunction

  function automatic logic [7:0] l1_byte(logic [63:0] address);
    logic [63:0] word = l1_word(address >> 3);
    return word[8*address[2:0] +: 8];
  endfunction

  function automatic int element_lane(op_t op, int i);
    int w = op.cap_elem ? 16 : (1 << op.eew);
    return op.cap_elem ? i % 8 : ((i * w) % 128) / 16;
  endfunction

  // Operations back to back, the first held in one lane's L1 ports for hold
  // cycles. That lane is one where the first operation has a byte that a
  // later one writes from another lane, so a later store let go too early
  // would have its data overwritten there. Every byte that two stores write
  // ends with the later one's data. A later operation marked AHEAD has every
  // request outside the held lane accepted before the first one's last, and
  // one marked HELD has none on the first one's lines and blocks before it.
  task automatic check_store_stream(string name, op_t stream[$], release_t expected[$], int hold);
    int count = stream.size();
    int numbers[6];
    logic [7:0] bytes [6][logic [63:0]];
    int element_at [6][logic [63:0]];
    bit lines [16];
    bit blocks [16];
    int held_lane = -1;
    longint first_last = -1;
    int ahead [6];
    int after [6];
    int on_first_lines [6];
    int misplaced [6];
    longint misplaced_at [6];
    int owners[];
    bit case_chunks [logic [63:0]];
    bit timed_ahead = 0;
    int shared = 0;
    string detail;

    begin_check({"ordering.", name});
    stress(100, 2, 4, 100, 3, 3, 100, 0);

    // Bytes and elements of each operation, with other data than every
    // earlier store's on the bytes they share
    for (int k = 0; k < count; k++) begin
      int w = stream[k].cap_elem ? 16 : (1 << stream[k].eew);
      bit distinct = 0;
      for (int attempt = 0; attempt < 64 && !distinct; attempt++) begin
        if (attempt > 0) stream[k].seed = $urandom_range(65535);
        distinct = 1;
        bytes[k].delete();
        element_at[k].delete();
        for (int i = 0; i < stream[k].vl; i++) begin
          logic [63:0] a = element_address(stream[k], i);
          if ((a & 64'(w - 1)) != 0) continue;
          for (int b = 0; b < w; b++) begin
            bytes[k][a + 64'(b)] = register_byte(stream[k].seed, i * w + b);
            element_at[k][a + 64'(b)] = i;
          end
        end
        if (stream[k].store)
          foreach (bytes[k][x])
            for (int j = 0; j < k; j++)
              if (stream[j].store && bytes[j].exists(x) && bytes[j][x] == bytes[k][x]) distinct = 0;
      end
      if (!distinct) fail($sformatf("no data found for operation %0d of the case that differs from the earlier stores' on every shared byte", k));
    end

    // Hold a lane where the first operation shares a byte with a later one
    // in another lane, else the lane of its first element
    for (int k = 1; k < count && held_lane < 0; k++)
      foreach (bytes[k][x])
        if (held_lane < 0 && bytes[0].exists(x) &&
            element_lane(stream[0], element_at[0][x]) != element_lane(stream[k], element_at[k][x]))
          held_lane = element_lane(stream[0], element_at[0][x]);
    if (held_lane < 0) held_lane = element_lane(stream[0], 0);

    // Lines and blocks of the first operation
    foreach (lines[k]) lines[k] = 0;
    foreach (blocks[k]) blocks[k] = 0;
    for (int i = 0; i < stream[0].vl; i++) begin
      logic [63:0] a = element_address(stream[0], i);
      lines[a[13:10]] = 1;
      blocks[a[9:6]] = 1;
    end

    // Warm every lane's banks with the case's lines, 16 KiB at a time
    // A lane misses successive lines one after another, about 15 cycles
    // each, which alone would keep an operation expected AHEAD past the hold.
    foreach (expected[k]) timed_ahead |= expected[k] == AHEAD;
    for (int k = 0; k < count && timed_ahead; k++)
      for (int i = 0; i < stream[k].vl; i++) case_chunks[element_address(stream[k], i) >> 14] = 1;
    foreach (case_chunks[chunk]) void'(add_capability_unit(0, 1024, chunk << 14, CAP_WHOLE, '0));
    wait_idle();

    // Run with the lane held
    l1_log.delete();
    l1_logging = 1;
    l1_refuse_lane = held_lane;
    for (int k = 0; k < count; k++) numbers[k] = add_op(stream[k]);
    idle(hold);
    l1_refuse_lane = -1;
    wait_quiet();
    l1_logging = 0;

    // Credit each request to its operation: a read to the load on its
    // address, a write to the latest store whose bytes and data it carries
    owners = new[l1_log.size()];
    foreach (l1_log[r]) begin
      owners[r] = -1;
      for (int k = count - 1; k >= 0 && owners[r] < 0; k--) begin
        bit carries = stream[k].store == l1_log[r].we;
        for (int b = 0; b < 8; b++)
          if (l1_log[r].be[b] && (!bytes[k].exists(l1_log[r].address + 64'(b)) ||
                                  (l1_log[r].we && bytes[k][l1_log[r].address + 64'(b)] != l1_log[r].wdata[8*b +: 8])))
            carries = 0;
        if (carries) owners[r] = k;
      end
      if (owners[r] < 0)
        fail($sformatf("L1 %0s of %016h be %02h on port %0d in cycle %0d belongs to no operation of the case",
                       l1_log[r].we ? "write" : "read", l1_log[r].address, l1_log[r].be, l1_log[r].port, l1_log[r].cycle));
      if (owners[r] == 0 && l1_log[r].cycle > first_last) first_last = l1_log[r].cycle;
    end

    // Count each later operation's requests against the first one's last
    foreach (ahead[k]) begin
      ahead[k] = 0;
      after[k] = 0;
      on_first_lines[k] = 0;
      misplaced[k] = 0;
      misplaced_at[k] = -1;
    end
    foreach (l1_log[r]) begin
      int k = owners[r];
      logic [63:0] a = l1_log[r].address;
      bit early = l1_log[r].cycle <= first_last;
      if (k <= 0) continue;
      if (early) ahead[k]++;
      else after[k]++;
      if (lines[a[13:10]] && blocks[a[9:6]]) on_first_lines[k]++;
      if ((expected[k - 1] == HELD && early && lines[a[13:10]] && blocks[a[9:6]]) ||
          (expected[k - 1] == AHEAD && !early && l1_log[r].port / 2 != held_lane)) begin
        misplaced[k]++;
        if (misplaced_at[k] < 0) misplaced_at[k] = l1_log[r].cycle;
      end
    end
    for (int k = 1; k < count; k++) begin
      if (expected[k - 1] == HELD && misplaced[k] > 0)
        fail($sformatf("op %0d: %0d requests on the first store's lines and blocks accepted by its last in cycle %0d, the first in cycle %0d",
                       numbers[k], misplaced[k], first_last, misplaced_at[k]));
      if (expected[k - 1] == HELD && on_first_lines[k] == 0)
        fail($sformatf("op %0d: no request on the first store's lines and blocks", numbers[k]));
      if (expected[k - 1] == AHEAD && misplaced[k] > 0)
        fail($sformatf("op %0d: %0d requests outside lane %0d accepted after the first store's last in cycle %0d, the first in cycle %0d",
                       numbers[k], misplaced[k], held_lane, first_last, misplaced_at[k]));
      if (expected[k - 1] == AHEAD && ahead[k] == 0)
        fail($sformatf("op %0d: no request accepted ahead of the first store's last", numbers[k]));
    end

    // Bytes that two stores write hold the later one's data
    for (int k = 1; k < count; k++) begin
      if (!stream[k].store) continue;
      foreach (bytes[k][x]) begin
        bit later = 0;
        bit earlier = 0;
        for (int j = k + 1; j < count; j++) if (stream[j].store && bytes[j].exists(x)) later = 1;
        for (int j = 0; j < k; j++) if (stream[j].store && bytes[j].exists(x)) earlier = 1;
        if (later || !earlier) continue;
        shared++;
        if (l1_byte(x) != bytes[k][x])
          fail($sformatf("byte %016h holds %02h, not %02h of op %0d, its last writer", x, l1_byte(x), bytes[k][x],
                         numbers[k]));
      end
    end
    check_memory();

    detail = $sformatf("lane %0d held, %0d shared bytes, requests ahead/after the first's last:", held_lane, shared);
    for (int k = 1; k < count; k++) detail = {detail, $sformatf(" %0d/%0d", ahead[k], after[k])};
    end_check(detail);
  endtask

  // Pairs and short streams of strided stores of one stride and width,
  // whose starts leave each remainder, against pairs the spine keeps in
  // order: outside its stride and distance limits, of other strides,
  // widths or kinds, capability stores, and loads
  task automatic check_apart_stores();
    logic [63:0] base;
    op_t stream[$];

    // remainders 0, w and s - w
    base = 64'h0000_2000_0008_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd24, 64'd24, 2'd3, 64)};
    check_store_stream("apart_remainder_0", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base, 64'd24, 2'd3, 64)};
    check_store_stream("apart_same_start", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd24, 2'd3, 64)};
    check_store_stream("apart_remainder_width", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd16, 64'd24, 2'd3, 64)};
    check_store_stream("apart_remainder_stride_less_width", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd12, 2'd2, 64), strided_op(1, base + 64'd4, 64'd12, 2'd2, 64)};
    check_store_stream("apart_words_remainder_width", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd3, 2'd0, 128), strided_op(1, base + 64'd2, 64'd3, 2'd0, 128)};
    check_store_stream("apart_bytes_remainder_stride_less_width", stream, '{AHEAD}, 60);

    // Remainders below w and above s - w, from strides that are no multiple
    // of w, whose misaligned elements fail: the passing elements write no
    // common byte, but the spine keeps such pairs in order
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd20, 2'd3, 64), strided_op(1, base + 64'd16, 64'd20, 2'd3, 64)};
    check_store_stream("apart_remainder_above_stride_less_width", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd5, 2'd1, 64), strided_op(1, base + 64'd1, 64'd5, 2'd1, 64)};
    check_store_stream("apart_remainder_below_width", stream, '{HELD}, 60);

    // negative strides and distances, and the stride limits
    base += 64'h20_0000;
    stream = '{strided_op(1, base, -64'sd24, 2'd3, 64), strided_op(1, base + 64'd8, -64'sd24, 2'd3, 64)};
    check_store_stream("apart_negative_stride", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, -64'sd24, 2'd3, 64), strided_op(1, base - 64'd24, -64'sd24, 2'd3, 64)};
    check_store_stream("apart_negative_stride_remainder_0", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base - 64'd16, 64'd24, 2'd3, 64)};
    check_store_stream("apart_negative_distance", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd776, -64'sd24, 2'd3, 32)};
    check_store_stream("apart_opposite_strides", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base - 64'd8, 64'd24, 2'd3, 64), strided_op(1, base, 64'd24, 2'd3, 64)};
    check_store_stream("apart_across_2_19_boundary", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd16, 2'd3, 64), strided_op(1, base + 64'd8, 64'd16, 2'd3, 64)};
    check_store_stream("apart_stride_twice_width", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, -64'sd2048, 2'd3, 64), strided_op(1, base + 64'd8, -64'sd2048, 2'd3, 64)};
    check_store_stream("apart_stride_minus_2048", stream, '{AHEAD}, 200);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd2048, 2'd3, 64), strided_op(1, base + 64'd8, 64'd2048, 2'd3, 64)};
    check_store_stream("apart_stride_2048", stream, '{AHEAD}, 200);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd2056, 2'd3, 64), strided_op(1, base + 64'd2056, 64'd2056, 2'd3, 64)};
    check_store_stream("apart_stride_2056_remainder_0", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd2056, 2'd3, 64), strided_op(1, base + 64'd8, 64'd2056, 2'd3, 64)};
    check_store_stream("apart_stride_2056", stream, '{HELD}, 60);

    // A stride whose low 13 bits read as 2040, which would leave 32
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd10232, 2'd3, 16), strided_op(1, base + 64'd10232, 64'd10232, 2'd3, 16)};
    check_store_stream("apart_stride_10232_remainder_0", stream, '{HELD}, 60);

    // distance limits: 255 and 256 strides, and 2^19 bytes
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 300), strided_op(1, base + 64'd6128, 64'd24, 2'd3, 64)};
    check_store_stream("apart_255_strides_and_width", stream, '{AHEAD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 300), strided_op(1, base + 64'd6152, 64'd24, 2'd3, 64)};
    check_store_stream("apart_256_strides_and_width", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 300), strided_op(1, base + 64'd6168, 64'd24, 2'd3, 64)};
    check_store_stream("apart_257_strides_remainder_0", stream, '{HELD}, 60);

    // Starts 255 strides and 8 bytes apart, just under 2^19 bytes, and 600
    // strides apart, over 2^19 bytes, where the distance less 2^19 would
    // leave 712. The first store's start is 8 bytes into a granule, so
    // that the second meets it in a granule.
    base += 64'h20_0000;
    stream = '{strided_op(1, base + 64'd8, -64'sd2048, 2'd3, 256), strided_op(1, base + 64'd8 - 64'd522248, -64'sd2048, 2'd3, 8)};
    check_store_stream("apart_just_under_2_19", stream, '{AHEAD}, 600);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd1000, 2'd3, 608), strided_op(1, base + 64'd600000, 64'd1000, 2'd3, 8)};
    check_store_stream("apart_over_2_19_remainder_0", stream, '{HELD}, 60);

    // other strides, widths and kinds
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd32, 2'd3, 64)};
    check_store_stream("apart_other_stride", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd4, 64'd24, 2'd2, 64)};
    check_store_stream("apart_other_width", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd24, 2'd3, 64)};
    stream[1].kind = KIND_UNIT;
    check_store_stream("apart_unit_after_strided", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd24, 2'd3, 64)};
    stream[0].kind = KIND_UNIT;
    check_store_stream("apart_strided_after_unit", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd48, 2'd3, 32), strided_op(1, base + 64'd16, 64'd48, 2'd3, 32)};
    stream[0].cap_elem = 1;
    stream[1].cap_elem = 1;
    check_store_stream("apart_capability_stores", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(0, base + 64'd8, 64'd24, 2'd3, 64)};
    check_store_stream("apart_load_after_store", stream, '{HELD}, 60);
    base += 64'h20_0000;
    stream = '{strided_op(0, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd24, 2'd3, 64)};
    check_store_stream("apart_store_after_load", stream, '{HELD}, 60);

    // Over tagged granules, which both stores clear
    base = TAGGED_BASE + 64'h5000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd24, 2'd3, 64)};
    stream[0].cap = CAP_DATA;
    stream[1].cap = CAP_DATA;
    check_store_stream("apart_over_tagged_granules", stream, '{AHEAD}, 400);

    // Streams: the third meets the first's bytes, the fourth the second's;
    // then the workload's shape, stores 1 KiB apart
    base = 64'h0000_2000_0008_0000 + 64'h400_0000;
    stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd24, 2'd3, 64),
               strided_op(1, base + 64'd24, 64'd24, 2'd3, 64), strided_op(1, base + 64'd32, 64'd24, 2'd3, 64)};
    check_store_stream("apart_stream_of_four", stream, '{AHEAD, HELD, NOT_TIMED}, 60);
    base += 64'h20_0000;
    stream.delete();
    for (int k = 0; k < 6; k++) stream.push_back(strided_op(1, base + 64'(k) * 64'h400, 64'd24, 2'd3, 128));
    check_store_stream("apart_stream_1_kib_apart", stream, '{AHEAD, AHEAD, AHEAD, NOT_TIMED, NOT_TIMED}, 60);

    // The fourth meets the first's bytes and is apart from the second, so
    // each slot of the spine's test must report its own number. An
    // operation of vl 0 between the two cases takes a number, so the fourth
    // store has an even number in one case and an odd one in the other.
    for (int shift = 0; shift < 2; shift++) begin
      base += 64'h20_0000;
      if (shift == 1) begin
        op_t gap = blank_op();
        gap.vl = 0;
        void'(add_op(gap));
        wait_idle();
      end
      stream = '{strided_op(1, base, 64'd24, 2'd3, 64), strided_op(1, base + 64'd8, 64'd24, 2'd3, 64),
                 strided_op(1, base + 64'd16, 64'd24, 2'd3, 64), strided_op(1, base + 64'd48, 64'd24, 2'd3, 64)};
      check_store_stream($sformatf("apart_fourth_meets_first_%0d", shift), stream, '{AHEAD, AHEAD, HELD}, 60);
    end
  endtask

  // one store held back in one lane by a slow tag miss
  task automatic run_ordering();
    logic [63:0] x = DATA_BASE + 64'h30000;
    logic [63:0] slow = TAGGED_BASE + 64'hC000;
    int s;
    int l;
    stress(100, 2, 4, 100, 3, 3, 100, 0);
    slow_latency = 200;

    // DR-7: store then load of one address, the store held back in lane 3
    begin_check("ordering.dr7_store_then_load");
    slow_lines[slow >> 10] = 1;
    s = add_op(blank_op());
    ops[s].kind = KIND_INDEXED;
    ops[s].store = 1;
    ops[s].vl = 32;
    ops[s].address = DATA_BASE;
    for (int i = 0; i < 32; i++) index_override[longint'(s) * 2048 + i] = x - DATA_BASE + 64'h1000 + 64'(i) * 8;
    index_override[longint'(s) * 2048 + 6] = slow - DATA_BASE;
    index_override[longint'(s) * 2048 + 22] = x - DATA_BASE;
    l = add_op(blank_op());
    ops[l].kind = KIND_UNIT;
    ops[l].vl = 16;
    ops[l].address = x - 64'd80;
    wait_quiet();
    check_memory();
    end_check("");

    // load then store, the load held back in lane 3
    begin_check("ordering.dr7_load_then_store");
    slow_lines.delete();
    slow_lines[(slow + 64'h400) >> 10] = 1;
    l = add_gather(1, 16, TAGGED_BASE + 64'h3000, 32'h100);
    index_override[longint'(l) * 2048 + 3] = slow + 64'h400 - DATA_BASE;
    index_override[longint'(l) * 2048 + 11] = TAGGED_BASE + 64'h3800 - DATA_BASE;
    s = add_op(blank_op());
    ops[s].kind = KIND_UNIT;
    ops[s].store = 1;
    ops[s].vl = 16;
    ops[s].address = TAGGED_BASE + 64'h3800 - 64'd80;
    wait_quiet();
    check_memory();
    end_check("");

    // an older store must not overwrite a younger one
    begin_check("ordering.older_store_after_younger");
    slow_lines.delete();
    slow_lines[(slow + 64'h800) >> 10] = 1;
    s = add_op(blank_op());
    ops[s].kind = KIND_INDEXED;
    ops[s].store = 1;
    ops[s].vl = 32;
    ops[s].address = DATA_BASE;
    for (int i = 0; i < 32; i++) index_override[longint'(s) * 2048 + i] = x - DATA_BASE + 64'h2000 + 64'(i) * 8;
    index_override[longint'(s) * 2048 + 6] = slow + 64'h800 - DATA_BASE;
    index_override[longint'(s) * 2048 + 22] = x + 64'h100 - DATA_BASE;
    l = add_op(blank_op());
    ops[l].kind = KIND_UNIT;
    ops[l].store = 1;
    ops[l].vl = 16;
    ops[l].address = x + 64'h100 - 64'd80;
    wait_quiet();
    check_memory();
    end_check("");

    // A capability store sets a tag in lane 6, whose L1 acknowledgement is
    // held, and a capability load in another lane then reads the granule.
    // The load must return the stored capability with its tag.
    begin_check("ordering.capability_load_after_tag_set");
    slow_lines.delete();
    stress(100, 2, 4, 100, 3, 3, 100, 0);
    for (int round = 0; round < 8; round++) begin
      logic [63:0] granule = DATA_BASE + 64'hEC000 + 64'(round) * 64'h400 + 64'h60;
      int lane = round == 6 ? 7 : round;
      int store;
      int load;
      warm_lines(granule & ~64'h3FF, 1);
      store = add_op(blank_op());
      ops[store].kind = KIND_STRIDED;
      ops[store].store = 1;
      ops[store].cap_elem = 1;
      ops[store].vl = 8;
      ops[store].masked = 1;
      ops[store].mask_pattern = 64'h40;
      ops[store].stride = 64'h10;
      ops[store].address = granule - 64'h60;
      ops[store].tag_pattern = '1;
      load = add_gather(1, 8, DATA_BASE, 32'h10);
      ops[load].masked = 1;
      ops[load].mask_pattern = 64'd1 << lane;
      index_override[longint'(load) * 2048 + lane] = granule - DATA_BASE;
      l1_hold_lane = 6;
      for (int wait_cycles = 0; wait_cycles < 300 && !ops[load].done; wait_cycles++) @(negedge clk);
      l1_hold_lane = -1;
      for (int p = 12; p <= 13; p++) foreach (l1_pending[p][k]) if (l1_pending[p][k].due > cycle + 2) l1_pending[p][k].due = cycle + 2;
      wait_quiet();
    end
    check_memory();
    end_check("");

    // a data store racing a tag-setting capability store
    begin_check("ordering.data_store_and_tag_set");
    slow_lines.delete();
    stress(70, 1, 15, 70, 1, 15, 90, 0);
    for (int k = 0; k < 48; k++) begin
      logic [63:0] a = TAGGED_BASE + 64'hA000 + 64'(k) * 64'h40;
      op_t capability_store = blank_op();
      op_t data_store = blank_op();
      capability_store.kind = KIND_STRIDED;
      capability_store.store = 1;
      capability_store.cap_elem = 1;
      capability_store.vl = 4;
      capability_store.stride = 64'h10;
      capability_store.address = a;
      capability_store.tag_pattern = '1;
      data_store.kind = KIND_UNIT;
      data_store.store = 1;
      data_store.eew = 2'd2;
      data_store.vl = 2;
      data_store.address = a + 64'h10 * 64'(k % 4);

      // even rounds set the tag first, odd rounds clear it first
      if (k % 2 == 0) begin
        void'(add_op(capability_store));
        void'(add_op(data_store));
      end else begin
        void'(add_op(data_store));
        void'(add_op(capability_store));
      end
    end
    wait_quiet();
    check_memory();
    end_check("");

    // Indexed stores back to back on words of one to three of four lines,
    // so that a later store's element meets an earlier store's word in
    // another lane, or misses its lines. The L1 takes requests at 50 to 100%
    // and answers in 2 to 13 cycles.
    begin_check("ordering.indexed_stores_meeting");

    // First hold lane 3 on a slow tag fill with the last two rows of a store
    // still before E2, then offer a store whose element in lane 1 meets one
    // of those rows' words. The later store must wait for lane 3's lines.
    slow_latency = 150;
    for (int round = 0; round < 4; round++) begin
      logic [63:0] region = x + 64'h20000 + 64'(round) * 64'h1000;
      int first;
      int second;
      stress(100, 2, 4, 100, 3, 3, 100, 0);
      slow_lines.delete();
      slow_lines[(region + 64'hC00) >> 10] = 1;
      first = add_word_store(80, region);
      index_override[longint'(first) * 2048 + 6] = region + 64'hC00 - DATA_BASE;
      for (int i = 54; i < 72; i++)
        if ((i / 2) % 8 == 3) index_override[longint'(first) * 2048 + i] = region + 64'h400 + 64'(i) * 8 - DATA_BASE;
      second = add_word_store(16, region + 64'h400);
      index_override[longint'(second) * 2048 + 2 + round % 2] = region + 64'h400 + 64'(70 + round / 2) * 8 - DATA_BASE;
      wait_quiet();
    end
    slow_lines.delete();
    slow_latency = 300;

    for (int round = 0; round < 8; round++) begin
      stress(50 + 7 * round, 2, 13, 100, 3, 3, 100, 0);
      for (int k = 0; k < 12; k++) begin
        logic [63:0] words[$];
        int n;
        int lines = $urandom_range(3, 1);
        int first = $urandom_range(3, 0);
        for (int line = 0; line < lines; line++)
          for (int word = 0; word < 16; word++)
            words.push_back(64'((first + line) % 4) * 64'h400 + 64'(word) * 8);
        words.shuffle();
        n = add_word_store(lines * 16, DATA_BASE);
        for (int i = 0; i < lines * 16; i++)
          index_override[longint'(n) * 2048 + i] = x + 64'h4000 + 64'(round) * 64'h1000 + words[i] - DATA_BASE;
      end
      wait_quiet();
    end
    check_memory();
    end_check("");

    // Indexed capability stores back to back, each element on one of 16
    // granules of two lines, so that elements of one store and of the next
    // meet on a granule in different lanes, with random tags over granules
    // of random tags. Each granule must end with the data and tag of one
    // element of the last store that wrote it.
    begin_check("ordering.capability_stores_sharing_granules");

    // Elements 2 (lane 2) and 3 or 11 (lane 3) of one store write one
    // granule, one of them with a tag. In the first four rounds lane 3's
    // ports take nothing for 60 cycles, so the element that sets the tag
    // must not take the token while the other's data still waits there. In
    // the last two, element 3 waits for a slow fill and the controller takes
    // no message for 60 cycles once it has taken that MISS, so element 11
    // reaches E4 during the round of element 2's tag set, before its
    // invalidation, and must wait for the round to end.
    slow_latency = 30;
    for (int round = 0; round < 6; round++) begin
      logic [63:0] line = DATA_BASE + 64'hC0000 + 64'(round) * 64'h1000;
      logic [63:0] granule = line + 64'h60;
      int partner = round < 4 ? 3 : 11;
      longint misses_before;
      int n;
      ideal();
      warm_lines(line, 2);
      slow_lines.delete();
      slow_lines[(line + 64'hC00) >> 10] = 1;
      stress(100, 2, 6, 100, 2, 6, 100, 0);
      misses_before = total_misses;
      n = add_meeting_store(line, granule, partner, round < 4 && round % 2 == 1 ? partner : 2);
      if (round < 4) begin
        l1_refuse_lane = 3;
        idle(60);
        l1_refuse_lane = -1;
      end else begin
        index_override[longint'(n) * 2048 + 3] = line + 64'hC00 - DATA_BASE;
        for (int wait_cycles = 0; wait_cycles < 200 && total_misses == misses_before; wait_cycles++) @(negedge clk);
        tc_ready_percent = 0;
        idle(60);
        tc_ready_percent = 100;
      end
      wait_quiet();
      if (!holds_meeting_element(n, granule, partner))
        fail($sformatf("round %0d: granule %016h ends with %016h_%016h and tag %0d, no element's data with its tag",
                       round, granule, l1_word((granule >> 3) + 1), l1_word(granule >> 3), tc_tag(granule)));
      shadow_mem[granule >> 3] = l1_word(granule >> 3);
      shadow_mem[(granule >> 3) + 1] = l1_word((granule >> 3) + 1);
      shadow_set_tag(granule, tc_tag(granule));
    end
    slow_lines.delete();
    slow_latency = 300;

    for (int round = 0; round < 6; round++) begin
      logic [63:0] base = TAGGED_BASE + 64'h8000 + 64'(round) * 64'h800;
      int stores[3];
      int matched = 0;
      stress(50 + 10 * round, 2, 13, 30 + 14 * round, 2, 8, 100, 0);
      foreach (stores[k]) begin
        op_t store = blank_op();
        store.kind = KIND_INDEXED;
        store.store = 1;
        store.cap_elem = 1;
        store.cap = CAP_WHOLE;
        store.vl = 32;
        store.tag_pattern = {$urandom, $urandom};
        stores[k] = add_op(store);
        for (int i = 0; i < 32; i++) begin
          int g = $urandom_range(15, 0);
          index_override[longint'(stores[k]) * 2048 + i] = base + 64'(g % 2) * 64'h400 + 64'(g / 2) * 16 - DATA_BASE;
        end
      end
      wait_quiet();
      for (int g = 0; g < 16; g++) begin
        logic [63:0] granule = base + 64'(g % 2) * 64'h400 + 64'(g / 2) * 16;
        logic [63:0] low = l1_word(granule >> 3);
        logic [63:0] high = l1_word((granule >> 3) + 1);
        bit tag = tc_tag(granule);
        bit written = 0;
        bit found = 0;
        for (int k = 2; k >= 0 && !written; k--)
          for (int i = 0; i < 32; i++)
            if (index_override[longint'(stores[k]) * 2048 + i] == granule - DATA_BASE) begin
              written = 1;
              if (low == register_word(ops[stores[k]].seed, 16 * i) &&
                  high == register_word(ops[stores[k]].seed, 16 * i + 8) && tag == op_store_tag(stores[k], i))
                found = 1;
            end
        if (written && !found)
          fail($sformatf("round %0d: granule %016h ends with %016h_%016h and tag %0d, no element of its last store",
                         round, granule, high, low, tag));
        matched += found;

        // take the order that the unit chose within the last store
        shadow_mem[granule >> 3] = low;
        shadow_mem[(granule >> 3) + 1] = high;
        shadow_set_tag(granule, tag);
      end
      $display("  round %0d: %0d granules end with one element of their last store", round, matched);
    end
    check_memory();
    end_check("");

    // A unit-stride or strided store whose elements wrap past 2^64 onto
    // granule 0, and a load of granule 0 behind it, each way round. The
    // store's elements above 2^53 fail RANGE, the wrapped ones pass. The
    // store's tag fill is slow, so an unordered load would pass it.
    stress(100, 3, 3, 100, 3, 3, 100, 0);
    for (int round = 0; round < 4; round++) begin
      op_t wrapping = blank_op();
      op_t plain = blank_op();
      begin_check($sformatf("ordering.wrap_%0s_%0s", round < 2 ? "unit" : "strided",
                            round % 2 == 0 ? "store_then_load" : "load_then_store"));
      wrapping.kind = round < 2 ? KIND_UNIT : KIND_STRIDED;
      wrapping.store = round % 2 == 0;
      wrapping.vl = 6;
      wrapping.cap = CAP_WHOLE;
      wrapping.address = 64'hFFFF_FFFF_FFFF_FFF0 - (round < 2 ? 64'd0 : 64'(round) * 64'h400);
      wrapping.stride = 64'(round) * 64'h400 + 64'd8;
      plain.store = round % 2 == 1;
      plain.vl = 4;
      plain.cap = CAP_WHOLE;
      plain.address = round < 2 ? 64'h0 : 64'(round) * 64'h400;
      slow_lines.delete();
      slow_lines[plain.address >> 10] = 1;
      void'(add_op(round % 2 == 0 ? wrapping : plain));
      void'(add_op(round % 2 == 0 ? plain : wrapping));
      wait_quiet();
      check_memory();
      end_check("");
    end

    // A strided store with a negative or a positive stride, then a load of
    // its farthest element in lane 7, which the store does not use. The
    // store's tag fill is slow, so an unordered load would pass it.
    for (int round = 0; round < 2; round++) begin
      logic [63:0] farthest = DATA_BASE + 64'hD5000 + 64'(round) * 64'h440;
      begin_check($sformatf("ordering.strided_%0s_stride", round == 0 ? "negative" : "positive"));
      slow_lines.delete();
      slow_lines[farthest >> 10] = 1;
      s = add_op(blank_op());
      ops[s].kind = KIND_STRIDED;
      ops[s].store = 1;
      ops[s].vl = 5;
      ops[s].address = round == 0 ? farthest + 64'h40 : farthest - 64'h40;
      ops[s].stride = round == 0 ? -64'sd16 : 64'sd16;
      l = add_op(blank_op());
      ops[l].vl = 15;
      ops[l].address = farthest - 64'd112;
      wait_quiet();
      check_memory();
      slow_lines.delete();
      end_check("");
    end
    slow_latency = 300;
    check_mixed_stores(10);
    check_line_clear_after_tag_set();
    check_apart_stores();
  endtask

  // Answer the capability writes that l1_hold_lane kept back
  function automatic void release_held_writes();
    if (l1_hold_lane < 0) return;
    for (int p = 2 * l1_hold_lane; p <= 2 * l1_hold_lane + 1; p++)
      foreach (l1_pending[p][k]) if (l1_pending[p][k].due > cycle + 2) l1_pending[p][k].due = cycle + 2;
  endfunction

  // Stores of every kind back to back with loads between them, over six
  // lines of which pairs lie 16 KiB apart and share a bit of the line sets.
  // The mix takes operations of vl 0, of the reserved kind, stores whose
  // elements all fail, and capability stores, most with PERMIT_STORE_CAP,
  // whose elements meet on four granules kept for them. One lane at a time
  // has its L1 ports refuse requests, its register-file beats held back or
  // its capability writes answered late, and other agents' changes go out
  // with the unit's tag writes. Every load must see every earlier store, and
  // each kept granule must end with the data and tag of one element of the
  // last store that wrote it.
  task automatic check_mixed_stores(int rounds);
    logic [63:0] lines [6] = '{TAGGED_BASE + 64'h0000, TAGGED_BASE + 64'h0400, TAGGED_BASE + 64'h4000,
                               TAGGED_BASE + 64'h4400, TAGGED_BASE + 64'h8000, TAGGED_BASE + 64'hC400};
    logic [63:0] kept [4] = '{TAGGED_BASE + 64'hD000, TAGGED_BASE + 64'hD010, TAGGED_BASE + 64'hD400,
                              TAGGED_BASE + 64'h11000};
    int last_writer [logic [63:0]];
    int matched = 0;
    begin_check("ordering.mixed_stores_on_aliased_lines");
    for (int round = 0; round < rounds; round++) begin
      stress($urandom_range(100, 40), 2, $urandom_range(14, 2), $urandom_range(100, 40), 2, $urandom_range(10, 2),
             $urandom_range(100, 60), $urandom_range(20));
      slow_lines.delete();
      if ($urandom_range(1)) slow_lines[lines[$urandom_range(5)] >> 10] = 1;
      slow_latency = $urandom_range(60, 10);

      // Queue the round's operations
      for (int k = 0; k < 16; k++) begin
        int kind = $urandom_range(13);
        op_t op = blank_op();
        bit used [logic [63:0]];
        int n;
        op.cap = CAP_WHOLE;
        op.kind = KIND_INDEXED;
        op.store = kind < 5 || kind >= 8;
        op.vl = $urandom_range(16, 1);
        case (kind)
          0, 1: op.vl = $urandom_range(24, 1);
          2, 3: begin
            op.cap_elem = 1;
            op.tag_pattern = {$urandom, $urandom};
          end
          4: begin
            op.kind = KIND_UNIT;
            op.eew = 2'($urandom_range(3));
            op.vl = $urandom_range(32, 1);
            op.address = lines[$urandom_range(5)] + 64'($urandom_range(7) * 8);
          end
          5: ;
          6, 7: op.cap_elem = 1;
          8: begin
            op.kind = $urandom_range(1) ? KIND_RESERVED : KIND_INDEXED;
            op.vl = 0;
          end
          9: begin
            if ($urandom_range(1)) begin
              op.cap = 4;
            end else begin
              op.masked = 1;
              op.mask_pattern = '0;
            end
          end
          10: begin
            op.kind = KIND_STRIDED;
            op.stride = $urandom_range(1) ? 64'h400 : -64'sh3F0;
            op.address = lines[$urandom_range(3)] + 64'($urandom_range(7) * 16);
          end
          11: begin
            op.kind = KIND_UNIT;
            op.cap_elem = 1;
            op.vl = $urandom_range(8, 1);
            op.tag_pattern = {$urandom, $urandom};
            op.address = lines[$urandom_range(5)] + 64'($urandom_range(7) * 16);
          end
          default: begin
            op.kind = kind == 12 ? KIND_STRIDED : KIND_INDEXED;
            op.cap_elem = 1;
            op.vl = $urandom_range(12, 2);
            op.stride = '0;
            op.tag_pattern = {$urandom, $urandom};
            op.address = kind == 12 ? kept[$urandom_range(3)] : DATA_BASE;
            if ($urandom_range(2) == 0) op.cap = 5;
          end
        endcase
        n = add_op(op);

        // Place indexed elements, a store's on words or granules of their own
        if (kind >= 12) begin
          if (kind == 13)
            for (int i = 0; i < op.vl; i++) index_override[longint'(n) * 2048 + i] = kept[$urandom_range(3)] - DATA_BASE;
          for (int i = 0; i < op.vl; i++) if (element_cause(n, i) == CAUSE_NONE) last_writer[op_address(n, i)] = n;
        end else if (op.kind != KIND_UNIT && op.kind != KIND_STRIDED) begin
          for (int i = 0; i < op.vl; i++) begin
            logic [63:0] a;
            do a = lines[$urandom_range(5)] + 64'($urandom_range(7)) * 16 + (op.cap_elem ? 64'd0 : 64'($urandom_range(1)) * 8);
            while (op.store && used.exists(a));
            used[a] = 1;
            index_override[longint'(n) * 2048 + i] = a - DATA_BASE;
          end
        end
      end

      // Hold back one lane at a time while the round runs
      for (int t = 0; t < 400 && (issue_queue.size() > 0 || inflight.size() > 0); t++) begin
        if (t % 17 == 0) l1_refuse_lane = $urandom_range(9) < 8 ? $urandom_range(7) : -1;
        if (t % 19 == 0) rf_hold = $urandom_range(1) ? 16'h3 << (2 * $urandom_range(7)) : '0;
        if (t % 23 == 0) burst_size = $urandom_range(2);
        if (t % 29 == 0) begin
          release_held_writes();
          l1_hold_lane = $urandom_range(1) ? $urandom_range(7) : -1;
        end
        @(negedge clk);
      end
      l1_refuse_lane = -1;
      rf_hold = '0;
      burst_size = 0;
      release_held_writes();
      l1_hold_lane = -1;
      wait_quiet();

      // Check the kept granules, then take their contents
      foreach (last_writer[g]) begin
        int w = last_writer[g];
        bit found = 0;
        for (int i = 0; i < ops[w].vl; i++)
          if (op_address(w, i) == g && element_cause(w, i) == CAUSE_NONE &&
              l1_word(g >> 3) == register_word(ops[w].seed, 16 * i) &&
              l1_word((g >> 3) + 1) == register_word(ops[w].seed, 16 * i + 8) && tc_tag(g) == op_store_tag(w, i))
            found = 1;
        if (!found)
          fail($sformatf("round %0d: granule %016h ends with %016h_%016h and tag %0d, no element of its last store",
                         round, g, l1_word((g >> 3) + 1), l1_word(g >> 3), tc_tag(g)));
        matched += found;
        shadow_mem[g >> 3] = l1_word(g >> 3);
        shadow_mem[(g >> 3) + 1] = l1_word((g >> 3) + 1);
        shadow_set_tag(g, tc_tag(g));
      end
      last_writer.delete();
      check_memory();
    end
    slow_lines.delete();
    slow_latency = 300;
    end_check($sformatf("%0d rounds of 16 operations, %0d kept granules ended with one element of their last store",
                        rounds, matched));
  endtask

  // DR-5: long miss under back-to-back operations
  task automatic run_long_miss();
    int n;
    begin_check("long_miss.return_buffer_wrap");
    stress(90, 2, 6, 100, 3, 3, 100, 0);
    slow_lines[(TAGGED_BASE + 64'hD000) >> 10] = 1;
    n = add_gather(1, 8, TAGGED_BASE, 32'h400);
    index_override[longint'(n) * 2048 + 0] = TAGGED_BASE + 64'hD000 - DATA_BASE;
    for (int k = 0; k < 5; k++) begin
      op_t op = blank_op();
      op.kind = KIND_INDEXED;
      op.eew = 2'd0;
      op.vl = 1024;
      op.address = DATA_BASE + 64'h40000;
      op.index_base = 64'(k) * 64'h400;
      op.index_step = 64'd1;
      op.masked = k >= 3;
      op.mask_pattern = {$urandom, $urandom};
      if (k == 4) begin
        op.bad_element = 700;
        op.bad_index = GUARD_ABOVE - op.address;
      end
      void'(add_op(op));
    end
    wait_quiet();
    check_memory();
    slow_lines.delete();
    end_check($sformatf("slot 0 of lane 0 waited %0d cycles on a tag fill", slow_latency));

    begin_check("long_miss.masked_and_failing");
    stress(60, 1, 30, 60, 1, 40, 70, 10);
    for (int k = 0; k < 16; k++) begin
      op_t op = blank_op();
      op.kind = k % 3 == 0 ? KIND_STRIDED : KIND_INDEXED;
      op.cap_elem = k % 4 == 1;
      op.eew = 2'(k % 4);
      op.vl = 64;
      op.address = TAGGED_BASE + 64'(k) * 64'h400;
      op.stride = op.cap_elem ? 64'd32 : 64'(1 << op.eew);
      op.index_step = op.cap_elem ? 64'd16 : 64'(1 << op.eew);
      op.masked = 1;
      op.mask_pattern = {$urandom, $urandom};
      op.bad_element = k;
      op.bad_index = GUARD_ABOVE - op.address;
      op.store = k % 5 == 2;
      void'(add_op(op));
    end
    wait_quiet();
    check_memory();
    end_check("");
  endtask

  task automatic run_control();
    logic [31:0] value;
    int n;

    // the master takes responses only now and then
    axi_ready_percent = 40;
    begin_check("control.id_and_unmapped");
    axi_read(12'h018, value);
    if (value != 32'h564C_5355) fail($sformatf("ID reads %08h", value));
    axi_read(12'h100, value);
    if (value != 0) fail($sformatf("unmapped address reads %08h", value));
    axi_write(12'h000, 32'h0, 4'h0);
    axi_read(12'h000, value);
    if (value[0] != 1'b1) fail("a write with no strobe changed CTRL");
    end_check("");

    begin_check("control.enable_holds_issue");
    axi_write(12'h000, 32'h0);
    n = add_op(blank_op());
    idle(40);
    if (ops[n].issued_at >= 0) fail("an operation was accepted with ENABLE at 0");
    axi_write(12'h000, 32'h1);
    wait_idle();
    end_check("");

    begin_check("control.counters_and_fault");
    axi_read(12'h008, value);
    if (value[0]) axi_write(12'h008, 32'h1);
    replay_group(GROUP_CAUSES, 12);
    wait_quiet();
    axi_read(12'h00C, value);
    if (longint'(value) != total_completions) fail($sformatf("OPS reads %0d, %0d completions seen", value, total_completions));
    axi_read(12'h010, value);
    if (longint'(value) != total_faults) fail($sformatf("FAULTS reads %0d, %0d faults seen", value, total_faults));
    axi_read(12'h014, value);
    if (longint'(value) != total_misses) fail($sformatf("TAG_MISSES reads %0d, %0d MISS messages seen", value, total_misses));
    axi_read(12'h008, value);
    begin
      int first = -1;
      foreach (ops[k]) if (first < 0 && ops[k].done && ops[k].fault) first = k;
      if (first < 0 || !value[0] || value[7:4] != ops[first].cause || int'(value[26:16]) != ops[first].elem)
        fail($sformatf("FAULT reads %08h", value));
    end
    axi_write(12'h008, 32'h1);
    axi_read(12'h008, value);
    if (value[0]) fail("FAULT.VALID did not clear on a write of 1");
    axi_read(12'h004, value);
    if (value[0]) fail("STATUS.BUSY set while idle");
    end_check("");

    begin_check("control.responses_held_for_ready");
    if (axi_held_responses == 0) fail("no AXI4-Lite response had to wait for its ready");
    end_check($sformatf("%0d cycles with a response waiting for its ready", axi_held_responses));
    axi_ready_percent = 100;

    // the phase checks run on every cycle, so this one only makes sure they met traffic
    begin_check("control.ctl_clock_phase");
    if (axi_output_changes == 0) fail("no AXI4-Lite output moved, so the ctl_clk phase went unchecked");
    end_check($sformatf("%0d ctl_clk rising edges, %0d cycles with an AXI4-Lite output change", ctl_rises,
                        axi_output_changes));

    // Scan mode with clk stopped and both resets released. The phases start
    // within 16 scan_clk cycles, and scan_phase0 then rises every fourth
    // scan_clk cycle. ctl_clk follows scan_phase0 through its gate's test
    // enable, and clk_div_phase, the control domain's divider registered on
    // that clock, turns over at each of its rising edges.
    // scan_en stays at 0, since clk_div_phase's register is a scan flop in the
    // final netlist and would show its chain's data while shifting.
    begin_check("control.scan_phases");
    wait_quiet();
    begin
      int turns = 0;
      int last_turn = -1;
      int shortest = 1000;
      int longest = 0;
      logic last;
      @(negedge clk);
      clk_stopped = 1;
      #(period_ns);

      // Run scan_clk for six cycles before scan_mode rises
      // The generator's reset is level-sensitive in silicon but an edge in
      // the RTL, so a simulation that starts with the reset already low
      // keeps the generator's start value until scan_clk has an edge. Six
      // cycles, not a multiple of four, also leave a generator that runs
      // with scan_mode at 0, from a start of zeros, with scan_phase0 high,
      // which the checks below then see as an extra turn.
      last = clk_div_phase;
      for (int k = 0; k < 6; k++) begin
        #2.5 scan_clk = 1'b1;
        #2.5 scan_clk = 1'b0;
        if (clk_div_phase !== last) fail("clk_div_phase turned over with scan_mode at 0 and clk stopped");
      end

      scan_mode = 1'b1;
      last = clk_div_phase;
      for (int k = 0; k < 96; k++) begin
        #2.5 scan_clk = 1'b1;
        #2.5 scan_clk = 1'b0;
        if (clk_div_phase !== last) begin
          if (last_turn >= 0 && k - last_turn < shortest) shortest = k - last_turn;
          if (last_turn >= 0 && k - last_turn > longest) longest = k - last_turn;
          if (last_turn < 0 && k > 16 + 4) fail($sformatf("clk_div_phase first turned over after %0d scan_clk cycles", k));
          last_turn = k;
          turns++;
          last = clk_div_phase;
        end
      end
      scan_mode = 1'b0;
      #(period_ns);
      clk_stopped = 0;
      // the divider's phase against clk is new, so its check starts again
      ctl_run_cycles = 0;
      if (turns < 18) fail($sformatf("clk_div_phase turned over %0d times in 96 scan_clk cycles", turns));
      if (shortest != 4 || longest != 4)
        fail($sformatf("clk_div_phase turned over every %0d to %0d scan_clk cycles, not every 4", shortest, longest));
      end_check($sformatf("%0d turns of clk_div_phase, every %0d scan_clk cycles", turns, shortest));
    end

    check_reset_on_scan_phases();
    check_short_reset_on_scan_phases();
  endtask

  task automatic scan_clock(int cycles);
    repeat (cycles) begin
      #2.5 scan_clk = 1'b1;
      #2.5 scan_clk = 1'b0;
    end
  endtask

  // Return to clk after a core reset in scan mode
  // No clk edge saw the reset, so the scoreboard is cleared here.
  task automatic return_from_scan_reset();
    scan_mode = 1'b0;
    #(period_ns);
    clk_stopped = 0;
    ctl_run_cycles = 0;
    core_reset_entered();
    expected_gen = !expected_gen;
    sync_shadows();
  endtask

  // A core reset given with scan_mode at 1 reaches each lane on its own
  // phase, so every lane must miss its line again afterwards. Each lane's
  // elements fall on a line of their own, since the link sends one MISS for
  // lanes that miss one line together.
  task automatic check_reset_on_scan_phases();
    logic [63:0] region = TAGGED_BASE + 64'h9000;
    op_t load = blank_op();
    longint misses_before;
    longint misses_at_reset;
    int line_count [8];
    logic [31:0] value;

    begin_check("control.core_reset_on_scan_phases");
    ideal();
    wait_quiet();
    load.kind = KIND_STRIDED;
    load.cap_elem = 1;
    load.vl = 8;
    load.stride = 64'h400;
    load.address = region;

    // Warm each lane's line, then load it again without a MISS
    void'(add_op(load));
    wait_quiet();
    misses_before = total_misses;
    void'(add_op(load));
    wait_quiet();
    if (total_misses != misses_before)
      fail($sformatf("%0d MISS messages for lines that every lane holds", total_misses - misses_before));
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] line = (region + 64'(lane) * 64'h400) >> 10;
      line_count[lane] = line_misses.exists(line) ? line_misses[line] : 0;
    end

    // Stop clk and start the phases
    @(negedge clk);
    clk_stopped = 1;
    #(period_ns);
    scan_mode = 1'b1;
    scan_clock(24);

    // Hold rst_n for four turns of each phase
    $display("control.core_reset_on_scan_phases: rst_n asserted at %0t with scan_mode at 1", $realtime);
    rst_n = 1'b0;
    scan_clock(16);
    if (tc_active || iss_ready || tc_rsp_ready || tc_req_valid || iss_cpl_valid || vrf_in_ready != 0 ||
        vrf_out_valid != 0 || l1_req_valid != 0)
      fail("a ready or valid output is not low while rst_n is asserted in scan mode");

    // Release it while the phases still run
    rst_n = 1'b1;
    scan_clock(24);
    if (!tc_active) fail("tc_active still low 24 scan_clk cycles after the release of rst_n");

    return_from_scan_reset();
    misses_at_reset = total_misses;
    idle(8);

    // Reload the lines that every lane held
    void'(add_op(load));
    wait_quiet();
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] line = (region + 64'(lane) * 64'h400) >> 10;
      int count = (line_misses.exists(line) ? line_misses[line] : 0) - line_count[lane];
      if (count != 1)
        fail($sformatf("lane %0d (scan_phase%0d) sent %0d MISS messages of its line after the reset, expected 1", lane,
                       lane % 4, count));
    end
    axi_read(12'h014, value);
    if (longint'(value) != total_misses - misses_at_reset)
      fail($sformatf("TAG_MISSES reads %0d, %0d MISS messages since the reset", value, total_misses - misses_at_reset));
    end_check($sformatf("%0d MISS messages for the 8 lanes' lines after the reset", total_misses - misses_at_reset));
  endtask

  // A core reset pulse with scan_mode at 1 that spans no rising edge of
  // scan_phase0 or scan_phase2. The port gates must still stay closed until
  // the third scan_phase0 edge after the release, although lanes 2 and 6,
  // on scan_phase2, keep their open readies until their next edge.
  task automatic check_short_reset_on_scan_phases();
    op_t load = blank_op();
    logic last;
    int turns = 0;
    int open_before;
    int samples = 0;

    begin_check("control.port_gates_after_short_reset");
    ideal();
    wait_quiet();

    // Stop clk and start the phases
    @(negedge clk);
    clk_stopped = 1;
    #(period_ns);
    scan_mode = 1'b1;
    scan_clock(24);

    // Find a rising edge of scan_phase0 by clk_div_phase turning over
    last = clk_div_phase;
    for (int k = 0; k < 8 && clk_div_phase === last; k++) scan_clock(1);
    if (clk_div_phase === last) fail("clk_div_phase did not turn over in 8 scan_clk cycles");

    // Pulse rst_n between the rises of scan_phase2 and the next scan_phase0
    scan_clock(1);
    open_before = $countones(vrf_in_ready);
    #2.5 scan_clk = 1'b1;
    #1.0 rst_n = 1'b0;
    $display("control.port_gates_after_short_reset: rst_n pulsed at %0t with scan_mode at 1", $realtime);
    #1.5 scan_clk = 1'b0;
    #2.5 scan_clk = 1'b1;
    #1.0 rst_n = 1'b1;
    #1.5 scan_clk = 1'b0;

    // Sample the gated outputs at every scan_clk edge up to the third turn
    last = clk_div_phase;
    while (turns < 3 && samples < 64) begin
      #2.5 scan_clk = ~scan_clk;
      if (clk_div_phase !== last) begin
        turns++;
        last = clk_div_phase;
      end
      if (turns < 3) begin
        samples++;
        if (vrf_in_ready != 0 || vrf_out_valid != 0 || l1_req_valid != 0)
          fail($sformatf("port gates open %0d scan_phase0 edges after the release of rst_n: vrf_in_ready %04h, vrf_out_valid %04h, l1_req_valid %04h",
                         turns, vrf_in_ready, vrf_out_valid, l1_req_valid));
      end
    end
    if (turns < 3) fail($sformatf("clk_div_phase turned over %0d times in 32 scan_clk cycles after the release", turns));
    scan_clock(24);
    if (!tc_active) fail("tc_active still low 24 scan_clk cycles after the release of rst_n");

    return_from_scan_reset();
    idle(8);

    // Load from every lane after the reset
    load.kind = KIND_STRIDED;
    load.cap_elem = 1;
    load.vl = 8;
    load.stride = 64'h400;
    load.address = TAGGED_BASE + 64'h9000;
    void'(add_op(load));
    wait_quiet();
    check_memory();
    if (open_before == 0) fail("no vrf_in_ready was high before the pulse, so the gates were not exercised");
    end_check($sformatf("%0d ports open before the pulse, %0d samples with the gates closed", open_before, samples));
  endtask

  task automatic run_random();
    for (int round = 0; round < 2; round++) begin
      stress($urandom_range(100, 40), 1, $urandom_range(30, 2), $urandom_range(100, 40), 1, $urandom_range(30, 2),
             $urandom_range(100, 50), $urandom_range(30));
      vector_check($sformatf("random.round%0d", round), GROUP_RANDOM);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Top sequence

  initial begin
    string test;
    int seed;
    int caps_loaded = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("stall_limit=%d", stall_limit)) cycle_limit = 100 * longint'(stall_limit);

    foreach (cap_table[k]) cap_table[k] = '0;
    foreach (op_table[k]) op_table[k] = '0;
    $readmemh("tests/cases/caps.hex", cap_table);
    $readmemh("tests/cases/ops.hex", op_table);
    while (op_table_size < 512 && op_table[op_table_size][575:568] != 0) op_table_size++;
    foreach (cap_table[k]) if (cap_table[k] != '0) caps_loaded++;
    $display("run %s: %0d capabilities, %0d operation vectors", test, caps_loaded, op_table_size);

    // both resets at power-up
    #0.1;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    idle(6);
    ctl_rst_n = 1'b1;
    rst_n = 1'b1;
    idle(6);

    begin_check("power_up");
    if (op_table_size == 0 || cap_word(CAP_DATA) == '0) fail("test vectors not found in tests/cases");
    end_check("");

    case (test)
      "workload": run_workload();
      "loads": run_loads();
      "stores": run_stores();
      "capability": run_capability();
      "faults": run_faults();
      "reset_core": run_reset_core();
      "reset_ctl": run_reset_ctl();
      "tag_races": run_tag_races();
      "ordering": run_ordering();
      "long_miss": run_long_miss();
      "control": run_control();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet();
    $display("run %s: %0d cycles, %0d operations (at most %0d accepted and not complete), %0d L1 requests, %0d tag misses, %0d tag writes, %0d errors",
             test, cycle, total_completions, most_in_flight, l1_accepted, total_misses, tag_writes, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
