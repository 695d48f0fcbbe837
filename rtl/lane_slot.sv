// Element slot: address and checks

module lane_slot
  import vlsu_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic [2:0]             lane_number,

  // register file beats (E0)
  input  logic                   vrf_in_valid,
  output logic                   vrf_in_ready,
  input  logic [63:0]            vrf_in_index,
  input  logic [63:0]            vrf_in_data,
  input  logic [7:0]             vrf_in_mask,
  input  logic                   vrf_in_tag,
  output logic                   beat_valid,

  // unit of work from the element counters
  input  logic                   issue,
  input  logic                   issue_pop,
  input  logic [OPN_W-1:0]       issue_opn,
  input  logic [ELEM_W-1:0]      issue_elem,
  input  logic                   issue_pass,
  input  logic [2:0]             issue_step,

  // operation table
  input  logic [3:0][1:0]        op_kind,
  input  logic [3:0]             op_store,
  input  logic [3:0][1:0]        op_eew,
  input  logic [3:0]             op_capability,
  input  logic [3:0]             op_masked,
  input  logic [3:0][ELEM_W-1:0] op_vl,
  input  logic [3:0][3:0]        op_cause,
  input  logic [3:0]             op_load_cap,
  input  logic [3:0]             op_store_cap,
  input  logic [3:0][ELEM_W-1:0] op_us_first,
  input  logic [3:0][ELEM_W-1:0] op_us_end,
  input  logic [3:0][3:0]        op_us_cause,
  input  logic [3:0][63:0]       op_base,
  input  logic [3:0][63:0]       op_stride,
  input  logic [3:0][63:0]       op_jump,
  input  logic [3:0][53:0]       op_lo,
  input  logic [3:0][53:0]       op_limit,
  input  logic [3:0]             op_limit_low,

  // pipeline moves from the spare and E1 on, and units may issue
  input  logic                   advance,
  input  logic                   room,
  output logic                   spare_busy,
  output logic [3:0]             front_ops,

  // E2 results
  output logic                   e2_valid,
  output logic [OPN_W-1:0]       e2_opn,
  output logic [ELEM_W-1:0]      e2_elem,
  output logic                   e2_store,
  output logic                   e2_capability,
  output logic                   e2_load_cap,
  output logic                   e2_request,
  output logic [63:0]            e2_address,
  output logic [7:0]             e2_register_be,
  output logic [7:0]             e2_memory_be,
  output logic [2:0]             e2_rotate,
  output logic [63:0]            e2_write_data,
  output logic                   e2_store_tag,
  output logic [7:0]             e2_clear_rows,
  output logic                   e2_fault,
  output logic [ELEM_W-1:0]      e2_fault_elem,
  output logic [3:0]             e2_fault_cause
);

  // Step codes of the element counters
  localparam logic [2:0] STEP_START = 3'd0;
  localparam logic [2:0] STEP_UNIT = 3'd1;
  localparam logic [2:0] STEP_SECOND = 3'd2;
  localparam logic [2:0] STEP_STRIDE = 3'd3;
  localparam logic [2:0] STEP_JUMP = 3'd4;
  localparam logic [2:0] STEP_8 = 3'd5;
  localparam logic [2:0] STEP_120 = 3'd6;
  localparam logic [2:0] STEP_128 = 3'd7;

  // Input queue of two beats, so ready comes from a register
  logic [1:0]       queue_valid;
  logic [1:0][63:0] queue_index;
  logic [1:0][63:0] queue_data;
  logic [1:0][7:0]  queue_mask;
  logic [1:0]       queue_tag;
  logic [1:0]       queue_next;
  logic             push;
  logic             pop;

  assign push = vrf_in_valid && vrf_in_ready;
  assign pop = issue && issue_pop;
  assign beat_valid = queue_valid[0];

  always_comb begin
    case ({push, pop})
      2'b10: queue_next = {queue_valid[0], 1'b1};
      2'b01: queue_next = {1'b0, queue_valid[1]};
      default: queue_next = queue_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      vrf_in_ready <= 1'b0;
    end else begin
      vrf_in_ready <= !queue_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_index[0] <= queue_index[1];
      queue_data[0] <= queue_data[1];
      queue_mask[0] <= queue_mask[1];
      queue_tag[0] <= queue_tag[1];
    end
    if (push && (pop ? queue_valid[1] : queue_valid[0])) begin
      queue_index[1] <= vrf_in_index;
      queue_data[1] <= vrf_in_data;
      queue_mask[1] <= vrf_in_mask;
      queue_tag[1] <= vrf_in_tag;
    end else if (push) begin
      queue_index[0] <= vrf_in_index;
      queue_data[0] <= vrf_in_data;
      queue_mask[0] <= vrf_in_mask;
      queue_tag[0] <= vrf_in_tag;
    end
  end

  // E1 operands
  logic                   e1_valid;
  logic [OPN_W-1:0]       e1_opn;
  logic [ELEM_W-1:0]      e1_elem;
  logic                   e1_pass;
  logic                   e1_from_base;
  logic [63:0]            e1_operand;
  logic [63:0]            e1_data;
  logic [7:0]             e1_mask;
  logic                   e1_tag;
  logic [63:0]            step;
  logic [1:0]             issue_eew;
  logic [63:0]            issue_stride;

  assign issue_eew = op_eew[issue_opn];
  assign issue_stride = op_stride[issue_opn];

  // Select the addend of the next address
  always_comb begin
    case (issue_step)
      STEP_START: step = '0;
      STEP_UNIT: step = 64'({lane_number, 1'(SLOT), 3'b000});
      STEP_SECOND: step = op_capability[issue_opn] ? 64'd8 : issue_stride << (2'd3 - issue_eew);
      STEP_STRIDE: step = issue_stride;
      STEP_JUMP: step = op_jump[issue_opn];
      STEP_8: step = 64'd8;
      STEP_120: step = 64'd120;
      STEP_128: step = 64'd128;
      default: step = '0;
    endcase
  end

  // Spare E1 entry
  // A unit issues whenever both slots' spares are empty (room). It goes into
  // E1 as the pipeline advances, and into the spare while it stalls, so the
  // late advance only moves registers and never reaches the element counters.
  logic              spare_valid;
  logic [OPN_W-1:0]  spare_opn;
  logic [ELEM_W-1:0] spare_elem;
  logic              spare_pass;
  logic              spare_from_base;
  logic [63:0]       spare_operand;
  logic [63:0]       spare_data;
  logic [7:0]        spare_mask;
  logic              spare_tag;
  logic              issue_from_base;
  logic [63:0]       issue_operand;

  assign spare_busy = spare_valid;
  assign issue_from_base = issue_step == STEP_START || issue_step == STEP_UNIT || issue_step == STEP_SECOND ||
                           op_kind[issue_opn] == KIND_INDEXED;
  assign issue_operand = op_kind[issue_opn] == KIND_INDEXED ? queue_index[0] : step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      e1_valid <= spare_valid || issue;
      spare_valid <= 1'b0;
    end else if (issue) begin
      spare_valid <= 1'b1;
    end
  end

  // Take the operation number whether or not this slot issues, so both slots
  // hold the same number and share one read of the operation table
  always_ff @(posedge clk) begin
    if (advance) begin
      e1_opn <= room ? issue_opn : spare_opn;
    end else if (room) begin
      spare_opn <= issue_opn;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      e1_elem <= spare_elem;
      e1_pass <= spare_pass;
      e1_from_base <= spare_from_base;
      e1_operand <= spare_operand;
      e1_data <= spare_data;
      e1_mask <= spare_mask;
      e1_tag <= spare_tag;
    end else if (advance && issue) begin
      e1_elem <= issue_elem;
      e1_pass <= issue_pass;
      e1_from_base <= issue_from_base;
      e1_operand <= issue_operand;
      e1_data <= queue_data[0];
      e1_mask <= queue_mask[0];
      e1_tag <= queue_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && issue) begin
      spare_elem <= issue_elem;
      spare_pass <= issue_pass;
      spare_from_base <= issue_from_base;
      spare_operand <= issue_operand;
      spare_data <= queue_data[0];
      spare_mask <= queue_mask[0];
      spare_tag <= queue_tag[0];
    end
  end

  // Operations with a unit in the spare or E1, whose addresses are not yet known
  always_comb begin
    front_ops = '0;
    if (spare_valid) begin
      front_ops[spare_opn] = 1'b1;
    end
    if (e1_valid) begin
      front_ops[e1_opn] = 1'b1;
    end
  end

  // E1 address add
  logic [63:0] base_operand;
  logic [63:0] next_address;
  logic        e2_pass;
  logic [63:0] e2_data;
  logic [7:0]  e2_mask;
  logic        e2_tag;
  logic [63:0] address;

  always_comb begin
    base_operand = op_base[e1_opn];
    if (op_kind[e1_opn] == KIND_UNIT && !op_capability[e1_opn]) begin
      base_operand[2:0] = 3'b000;
    end
  end

  assign next_address = (e1_from_base ? base_operand : address) + e1_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else if (advance) begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e2_opn <= e1_opn;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && e1_valid) begin
      address <= next_address;
      e2_elem <= e1_elem;
      e2_pass <= e1_pass;
      e2_data <= e1_data;
      e2_mask <= e1_mask;
      e2_tag <= e1_tag;
    end
  end

  // E2 checks
  logic [1:0]        kind;
  logic [1:0]        eew;
  logic              capability;
  logic [63:0]       e2_base;
  logic [2:0]        offset;
  logic [3:0]        align_mask;
  logic              align_fault;
  logic              range_fault;
  logic              bounds_fault;
  logic              store_cap_fault;
  logic [3:0]        element_cause;
  logic [7:0]        start;
  logic [7:0]        active;
  logic [7:0]        failing;
  logic [7:0]        passing;
  logic [7:0]        register_be;
  logic [2:0]        register_byte;
  logic [2:0]        rotate;
  logic [ELEM_W:0]   to_vl;
  logic [ELEM_W:0]   to_first;
  logic [ELEM_W:0]   to_end;
  logic [2:0]        fault_offset;
  logic [ELEM_W-1:0] vl;

  assign kind = op_kind[e2_opn];
  assign eew = op_eew[e2_opn];
  assign capability = op_capability[e2_opn];
  assign vl = op_vl[e2_opn];
  assign e2_base = op_base[e2_opn];
  assign offset = e2_base[2:0];
  assign align_mask = capability ? 4'hF : 4'((1 << eew) - 1);
  assign store_cap_fault = capability && op_store[e2_opn] && e2_tag && !op_store_cap[e2_opn];
  assign range_fault = |address[63:53];
  assign bounds_fault = {1'b0, address[52:0]} < op_lo[e2_opn] || {1'b0, address[52:0]} > op_limit[e2_opn] ||
                        op_limit_low[e2_opn];
  assign register_byte = capability ? 3'd0 : 3'(e2_elem << eew);

  // Check unit-stride alignment on the base, other kinds on the element
  always_comb begin
    if (kind == KIND_UNIT) begin
      align_fault = |(e2_base[3:0] & align_mask);
    end else begin
      align_fault = |(address[3:0] & align_mask);
    end
  end

  // Cause of a strided or indexed element, in the order of the specification
  always_comb begin
    if (op_cause[e2_opn] != CAUSE_NONE) begin
      element_cause = op_cause[e2_opn];
    end else if (store_cap_fault) begin
      element_cause = CAUSE_PERM_STORE_CAP;
    end else if (align_fault) begin
      element_cause = CAUSE_ALIGN;
    end else if (kind == KIND_UNIT) begin
      element_cause = op_us_cause[e2_opn];
    end else if (range_fault) begin
      element_cause = CAUSE_RANGE;
    end else if (bounds_fault) begin
      element_cause = CAUSE_BOUNDS;
    end else begin
      element_cause = CAUSE_NONE;
    end
  end

  // Distances from the word's first element to the limits, so each byte compares a small offset
  assign to_vl = {1'b0, vl} - {1'b0, e2_elem};
  assign to_first = {1'b0, op_us_first[e2_opn]} - {1'b0, e2_elem};
  assign to_end = {1'b0, op_us_end[e2_opn]} - {1'b0, e2_elem};

  // Elements starting at each byte of the word
  logic [7:0][ELEM_W:0] offset_elem;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      offset_elem[b] = (ELEM_W + 1)'(b >> eew);
    end
  end

  always_comb begin
    start = '0;
    active = '0;
    failing = '0;
    if (kind == KIND_UNIT && !capability) begin
      for (int b = 0; b < 8; b++) begin
        start[b] = (b[2:0] & align_mask[2:0]) == 3'd0;
        if (offset != 3'd0) begin
          start[b] = start[b] && ((b[3:0] < 4'd8 - {1'b0, offset}) != e2_pass);
        end
        active[b] = start[b] && $signed(offset_elem[b]) < $signed(to_vl) && (!op_masked[e2_opn] || e2_mask[b]);
        failing[b] = active[b] && (op_cause[e2_opn] != CAUSE_NONE || align_fault ||
                                   $signed(offset_elem[b]) < $signed(to_first) ||
                                   $signed(offset_elem[b]) >= $signed(to_end));
      end
    end else begin
      active[0] = !op_masked[e2_opn] || e2_mask[0];
      if (kind == KIND_UNIT) begin
        failing[0] = active[0] && (op_cause[e2_opn] != CAUSE_NONE || store_cap_fault || align_fault ||
                                   e2_elem < op_us_first[e2_opn] || e2_elem >= op_us_end[e2_opn]);
      end else begin
        failing[0] = active[0] && element_cause != CAUSE_NONE;
      end
    end
    passing = active & ~failing;
  end

  // Bytes of passing elements at their register positions
  always_comb begin
    register_be = '0;
    if (capability) begin
      register_be = {8{passing[0]}};
    end else if (kind == KIND_UNIT) begin
      for (int b = 0; b < 8; b++) begin
        register_be[b] = passing[b & ~int'(align_mask[2:0])];
      end
    end else begin
      register_be = 8'((passing[0] ? (9'd1 << (1 << eew)) - 9'd1 : 9'd0) << register_byte);
    end
  end

  assign rotate = capability ? 3'd0 : kind == KIND_UNIT ? offset : address[2:0] - register_byte;

  // Lowest failing element of the word
  always_comb begin
    fault_offset = '0;
    for (int b = 7; b >= 0; b--) begin
      if (failing[b]) begin
        fault_offset = 3'(b >> eew);
      end
    end
  end

  assign e2_fault_elem = e2_elem + ELEM_W'(fault_offset);

  // Rotate toward memory byte positions
  logic [15:0]  be_twice;
  logic [127:0] data_twice;

  assign be_twice = {register_be, register_be} << rotate;
  assign data_twice = {e2_data, e2_data} << {rotate, 3'b000};
  assign e2_memory_be = be_twice[15:8];
  assign e2_write_data = data_twice[127:64];

  // Rows of this line whose word this slot will write, so that one tag write can
  // clear them all. Only unmasked, aligned unit-stride stores know this ahead, and other
  // elements clear their own word.
  logic [ELEM_W:0]   pass_low;
  logic [ELEM_W:0]   pass_high;
  logic              whole_line;

  assign pass_low = {1'b0, op_us_first[e2_opn]};
  assign pass_high = op_us_end[e2_opn] < vl ? {1'b0, op_us_end[e2_opn]} : {1'b0, vl};
  assign whole_line = kind == KIND_UNIT && !capability && !op_masked[e2_opn] && offset == 3'd0;

  // Rows k of the line start k * (128 / w) elements on, so the bounds on k
  // come from two differences instead of a sum and compare per row
  logic signed [ELEM_W+1:0] high_room;
  logic signed [ELEM_W+1:0] low_room;
  logic signed [ELEM_W+1:0] high_row;
  logic signed [ELEM_W+1:0] low_row;

  assign high_room = $signed({1'b0, pass_high}) - $signed({2'b00, e2_elem}) - 13'sd1;
  assign low_room = $signed({1'b0, pass_low}) - $signed({2'b00, e2_elem}) - $signed(13'(4'd8 >> eew));
  assign high_row = high_room >>> (3'd7 - {1'b0, eew});
  assign low_row = low_room >>> (3'd7 - {1'b0, eew});

  always_comb begin
    e2_clear_rows = 8'd1;
    if (whole_line) begin
      for (int k = 1; k < 8; k++) begin
        e2_clear_rows[k] = k <= 7 - int'(address[9:7]) && k <= int'(high_row) && k > int'(low_row);
      end
    end
  end

  // A capability element's upper half follows the lower slot's checks
  assign e2_fault = e2_valid && |failing && !(capability && SLOT == 1);
  assign e2_fault_cause = element_cause;
  assign e2_request = |register_be;
  assign e2_register_be = register_be;
  assign e2_rotate = rotate;
  assign e2_address = address;
  assign e2_store = op_store[e2_opn];
  assign e2_capability = capability;
  assign e2_load_cap = op_load_cap[e2_opn];
  assign e2_store_tag = e2_tag;

endmodule
