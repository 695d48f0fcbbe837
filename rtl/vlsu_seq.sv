// Sequencer

module vlsu_seq
  import vlsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              decode_clk,
  input  logic                              core_run,
  input  logic                              enable,
  input  logic                              flush_request,
  output logic                              busy,
  output logic                              flush_pending,

  input  logic                              iss_valid,
  output logic                              iss_ready,
  input  logic [1:0]                        iss_kind,
  input  logic                              iss_store,
  input  logic [1:0]                        iss_eew,
  input  logic                              iss_cap_elem,
  input  logic                              iss_masked,
  input  logic                              iss_fof,
  input  logic [ELEM_W-1:0]                 iss_vl,
  input  logic [63:0]                       iss_stride,
  input  logic [127:0]                      iss_cap,
  input  logic                              iss_cap_tag,
  output logic                              iss_cpl_valid,
  output logic [ELEM_W-1:0]                 iss_cpl_vl,
  output logic                              iss_cpl_fault,
  output logic [3:0]                        iss_cpl_cause,
  output logic [ELEM_W-1:0]                 iss_cpl_elem,

  output logic                              seq_valid,
  output logic [OPN_W-1:0]                  seq_opn,
  output logic [1:0]                        seq_kind,
  output logic                              seq_store,
  output logic [1:0]                        seq_eew,
  output logic                              seq_cap_elem,
  output logic                              seq_masked,
  output logic [ELEM_W-1:0]                 seq_vl,
  output logic [63:0]                       seq_base,
  output logic [63:0]                       seq_stride,
  output logic [63:0]                       seq_lo,
  output logic [64:0]                       seq_top,
  output logic [3:0]                        seq_cause,
  output logic                              seq_load_cap,
  output logic                              seq_store_cap,
  output logic [ELEM_W-1:0]                 seq_us_first,
  output logic [ELEM_W-1:0]                 seq_us_end,
  output logic [3:0]                        seq_us_cause,
  output logic                              seq_flush,
  output logic [3:0]                        seq_req_done,
  output logic [3:0]                        seq_op_done,
  output logic [3:0]                        seq_overlap,

  input  logic [NUM_LANES-1:0]              lane_req,
  input  logic [NUM_LANES-1:0][OPN_W-1:0]   lane_req_opn,
  input  logic [NUM_LANES-1:0]              lane_done,
  input  logic [NUM_LANES-1:0][OPN_W-1:0]   lane_done_opn,
  input  logic [NUM_LANES-1:0]              flt_valid,
  input  logic [NUM_LANES-1:0][OPN_W-1:0]   flt_opn,
  input  logic [NUM_LANES-1:0][ELEM_W-1:0]  flt_elem,
  input  logic [NUM_LANES-1:0][3:0]         flt_cause
);

  typedef struct packed {
    logic [1:0]        kind;
    logic              store;
    logic [1:0]        eew;
    logic              cap_elem;
    logic              masked;
    logic              fof;
    logic [ELEM_W-1:0] vl;
    logic [63:0]       stride;
    logic              tag;
  } operation_t;

  localparam logic [65:0] RANGE_LIMIT = 66'h0_0020_0000_0000_0000;

  // Issue buffer
  operation_t        issue_entry;
  operation_t [1:0]  issue_operation;
  logic [1:0][127:0] issue_capability;
  logic              issue_read;
  logic              issue_write;
  logic [1:0]        issue_count;
  logic [1:0]        issue_count_next;
  logic              issue_open;
  logic              issue_push;
  logic              issue_pop;
  logic              flush_pending_next;

  // Pipeline stages
  operation_t        first_operation;
  operation_t        second_operation;
  operation_t        third_operation;
  logic              first_valid;
  logic              second_valid;
  logic              third_valid;
  logic              first_load;
  logic              second_load;
  logic              third_load;
  logic              first_advance;
  logic              second_advance;
  logic              third_advance;

  // Decoded capability
  logic [63:0]       decoded_address;
  logic [63:0]       decoded_base;
  logic [64:0]       decoded_top;
  logic              decoded_load;
  logic              decoded_store;
  logic              decoded_load_cap;
  logic              decoded_store_cap;
  logic              decoded_sealed;

  // Set-up stage
  logic [3:0]        operation_cause;
  logic [65:0]       signed_address;
  logic [63:0]       third_address;
  logic [63:0]       third_base;
  logic [64:0]       third_top;
  logic [3:0]        third_cause;
  logic              third_load_cap;
  logic              third_store_cap;
  logic              third_local;
  logic [4:0]        first_width;
  logic [4:0]        second_width;
  logic [65:0]       inverse_address;
  logic              top_above;
  logic [11:0]       high_limit_count;
  logic [11:0]       first_count;
  logic [11:0]       end_count;
  logic [11:0]       low_count;
  logic [11:0]       high_count;
  logic [ELEM_W-1:0] window_first;
  logic [ELEM_W-1:0] window_end;
  logic [ELEM_W-1:0] range_low;
  logic [ELEM_W-1:0] range_high;
  logic              window_empty;
  logic              low_cause;
  logic              end_cause;
  logic [ELEM_W-1:0] setup_first;
  logic [ELEM_W-1:0] setup_end;
  logic [3:0]        setup_cause;
  logic              unit_kind;

  // Granules that an operation's passing elements can touch
  logic [ELEM_W-1:0] last_offset;
  logic [53:0]       last_byte;
  logic [49:0]       range_first;
  logic [49:0]       range_last;
  logic [ELEM_W-1:0] vl_less;
  logic [75:0]       stride_wide;
  logic [3:0]        span_shift;
  logic [75:0]       first_span;
  logic [75:0]       second_low_offset;
  logic [75:0]       second_high_offset;
  logic [75:0]       stride_low;
  logic [75:0]       stride_high;
  logic              stride_wraps;
  logic [49:0]       third_first;
  logic [49:0]       third_last;

  // Operations in flight
  logic [3:0]                       opn_busy;
  logic [OPN_W-1:0]                 opn_tail;
  logic [OPN_W-1:0]                 opn_head;
  logic                             opn_free;
  logic [3:0]                       opn_busy_next;
  logic [OPN_W-1:0]                 head_next;
  logic [OPN_W-1:0]                 head_step;
  logic [OPN_W-1:0]                 tail_next;
  logic                             head_busy;
  logic [NUM_LANES-1:0]             head_done;
  logic [NUM_LANES-1:0]             head_report;
  logic                             tail_free;
  logic [3:0]                       allocate;
  logic                             complete;
  logic [NUM_LANES-1:0]             report_req;
  logic [NUM_LANES-1:0][OPN_W-1:0]  report_req_opn;
  logic [NUM_LANES-1:0]             report_done;
  logic [NUM_LANES-1:0][OPN_W-1:0]  report_done_opn;
  logic [3:0][NUM_LANES-1:0]        lanes_requested;
  logic [3:0][NUM_LANES-1:0]        lanes_done;
  logic [3:0][NUM_LANES-1:0]        lanes_requested_seen;
  logic [3:0][NUM_LANES-1:0]        lanes_done_seen;
  logic [3:0][NUM_LANES-1:0]        lanes_requested_next;
  logic [3:0][NUM_LANES-1:0]        lanes_done_next;
  logic [3:0][ELEM_W-1:0]           op_vl;
  logic [3:0]                       op_trim;
  logic [3:0]                       op_unit;
  logic [3:0][ELEM_W-1:0]           op_range_low;
  logic [3:0][ELEM_W-1:0]           op_range_high;
  logic [3:0][49:0]                 op_first;
  logic [3:0][49:0]                 op_last;
  logic [3:0]                       trim_valid;
  logic [3:0][ELEM_W-1:0]           trim_elem;
  logic [3:0][3:0]                  trim_cause;
  logic [3:0]                       reduced_valid;
  logic [3:0][ELEM_W-1:0]           reduced_elem;
  logic [3:0][3:0]                  reduced_cause;

  // Completion
  logic              head_fault;
  logic [ELEM_W-1:0] head_elem;
  logic [3:0]        head_cause;
  logic [3:0]        head_exact_cause;
  logic              head_trimmed;
  logic              completion_valid;
  logic              idle;

  // Turn a byte distance into elements, 0 below zero and 2048 above 2047
  // The distance is left + right + addend, with the element width one-hot.
  // Only eleven quotient bits are kept, so only bits 14:0 are added in full.
  // The bits above are tested for zero, which needs no carry chain, and for
  // their sign, so neither test waits for the low part's carry.
  function automatic logic [11:0] element_count(logic [65:0] left, logic [65:0] right, logic [4:0] addend,
                                                 logic [4:0] width);
    logic [15:0] low_sum;
    logic [50:0] upper_left;
    logic [50:0] upper_right;
    logic [50:0] upper_sum;
    logic        upper_zero;
    logic        upper_zero_carry;
    logic        below_zero;
    logic        upper_clear;
    logic [10:0] quotient;
    logic        above;

    // Add the low part
    low_sum = {1'b0, left[14:0]} + {1'b0, right[14:0]} + 16'(addend);

    // Test the upper part for zero
    // A sum of two terms is zero when each bit's half sum equals the carry
    // that the bits below must give, the OR of the bit pair below. With a
    // carry in, the sum is zero when the terms are complements.
    upper_left = left[65:15];
    upper_right = right[65:15];
    upper_zero = ~(upper_left[0] ^ upper_right[0])
                 & (&(~(upper_left[50:1] ^ upper_right[50:1] ^ (upper_left[49:0] | upper_right[49:0]))));
    upper_zero_carry = &(upper_left ^ upper_right);

    // Take the sign without the low part's carry
    // Both terms carry two sign bits, so the carry can change the sign only
    // by taking the upper part from -1 to 0, which the zero test covers.
    upper_sum = upper_left + upper_right;
    below_zero = upper_sum[50];
    upper_clear = low_sum[15] ? upper_zero_carry : upper_zero;

    // Select the quotient bits of the low part
    quotient = '0;
    above = 1'b0;
    for (int shift = 0; shift < 5; shift++) begin
      quotient = quotient | ({11{width[shift]}} & low_sum[shift +: 11]);
    end
    for (int shift = 0; shift < 4; shift++) begin
      above = above | (width[shift] & (|(low_sum[14:11] >> shift)));
    end

    if (!upper_clear) begin
      return below_zero ? 12'h000 : 12'h800;
    end else if (above) begin
      return 12'h800;
    end else begin
      return {1'b0, quotient};
    end
  endfunction

  // Limit an element count to vl
  function automatic logic [ELEM_W-1:0] clamp_count(logic [11:0] count, logic [ELEM_W-1:0] vl);
    if (count >= {1'b0, vl}) begin
      return vl;
    end else begin
      return count[ELEM_W-1:0];
    end
  endfunction

  // Accept operations
  // The ready is a register, set for the next cycle from the next count. It
  // follows ENABLE one cycle late.
  assign iss_ready = issue_open & core_run;
  assign issue_push = iss_valid & iss_ready;
  assign issue_pop = issue_count != 2'd0 && first_load;
  assign issue_count_next = issue_count + 2'(issue_push) - 2'(issue_pop);

  always_ff @(posedge clk) begin
    if (!core_run) begin
      issue_read <= 1'b0;
      issue_write <= 1'b0;
      issue_count <= '0;
      issue_open <= enable;
    end else begin
      issue_read <= issue_read ^ issue_pop;
      issue_write <= issue_write ^ issue_push;
      issue_count <= issue_count_next;
      issue_open <= enable && !flush_pending_next && issue_count_next != 2'd2;
    end
  end

  // Pack the issue fields
  always_comb begin
    issue_entry.kind = iss_kind;
    issue_entry.store = iss_store;
    issue_entry.eew = iss_eew;
    issue_entry.cap_elem = iss_cap_elem;
    issue_entry.masked = iss_masked;
    issue_entry.fof = iss_fof;
    issue_entry.vl = iss_vl;
    issue_entry.stride = iss_stride;
    issue_entry.tag = iss_cap_tag;
  end

  // Capture the offer whenever the free entry is open, valid or not
  always_ff @(posedge clk) begin
    if (issue_open) begin
      issue_operation[issue_write] <= issue_entry;
      issue_capability[issue_write] <= iss_cap;
    end
  end

  // Advance the pipeline
  // Only the set-up stage waits, for a free operation number.
  assign third_advance = third_valid & opn_free;
  assign third_load = ~third_valid | third_advance;
  assign second_advance = second_valid & third_load;
  assign second_load = ~second_valid | second_advance;
  assign first_advance = first_valid & second_load;
  assign first_load = ~first_valid | first_advance;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      if (first_load) begin
        first_valid <= issue_count != 2'd0;
      end
      if (second_load) begin
        second_valid <= first_valid;
      end
      if (third_load) begin
        third_valid <= second_valid;
      end
    end
  end

  // Decode the capability in stages 1 and 2
  vlsu_cap_decode u_decode (
    .clk             (decode_clk),
    .load_first      (issue_pop),
    .load_second     (first_advance),
    .capability      (issue_capability[issue_read]),
    .address         (decoded_address),
    .base            (decoded_base),
    .top             (decoded_top),
    .permit_load     (decoded_load),
    .permit_store    (decoded_store),
    .permit_load_cap (decoded_load_cap),
    .permit_store_cap(decoded_store_cap),
    .sealed          (decoded_sealed)
  );

  // Make the element width one-hot in stage 2
  assign first_width = first_operation.cap_elem ? 5'b10000 : 5'(5'b00001 << first_operation.eew);

  // Bound the offset of the farthest element in stage 1
  // The stride is taken 2^k - 1 times, with 2^k the power of two at or above
  // vl, because a multiplier by vl - 1 did not fit in the stage. The range
  // only grows, and is exact where vl is a power of two.
  assign vl_less = first_operation.vl - ELEM_W'(1);
  assign stride_wide = {{12{first_operation.stride[63]}}, first_operation.stride};

  always_comb begin
    span_shift = '0;
    for (int position = 0; position < ELEM_W; position++) begin
      if (vl_less[position]) begin
        span_shift = 4'(position + 1);
      end
    end
  end

  assign first_span = (stride_wide << span_shift) - stride_wide;

  always_ff @(posedge clk) begin
    if (issue_pop) begin
      first_operation <= issue_operation[issue_read];
    end
    if (first_advance) begin
      second_operation <= first_operation;
      second_width <= first_width;
      second_low_offset <= first_span[75] ? first_span : '0;
      second_high_offset <= first_span[75] ? '0 : first_span;
    end
  end

  // Check the whole operation in stage 3
  // A reserved kind reports ILLEGAL ahead of any capability fault.
  always_comb begin
    if (second_operation.kind == KIND_RESERVED) begin
      operation_cause = CAUSE_ILLEGAL;
    end else if (!second_operation.tag) begin
      operation_cause = CAUSE_TAG;
    end else if (decoded_sealed) begin
      operation_cause = CAUSE_SEAL;
    end else if (!second_operation.store && !decoded_load) begin
      operation_cause = CAUSE_PERM_LOAD;
    end else if (second_operation.store && !decoded_store) begin
      operation_cause = CAUSE_PERM_STORE;
    end else begin
      operation_cause = CAUSE_NONE;
    end
  end

  // Find unit-stride limits in stage 3
  // The address is taken as signed, so that elements which wrap past the
  // top of the address space, or start above bit 63, lie below zero.
  // Adding the width less one before the shift rounds the first element at
  // or above the base, and the first at or above zero, upwards. A top above
  // the tag memory gives the same end as the range limit.
  assign signed_address = {{2{decoded_address[63]}}, decoded_address};
  assign inverse_address = ~signed_address;
  assign top_above = |decoded_top[64:53];
  assign high_limit_count = element_count(RANGE_LIMIT, inverse_address, 5'd1, second_width);

  // Find the granules of passing elements in stage 3
  // A unit-stride or strided operation covers its elements from the
  // address. Elements that wrap past 2^64 can pass at the bottom of the
  // address space, so a unit-stride operation from above 2^53 takes every
  // granule, and a strided one whose elements wrap takes its bounds. A
  // passing element is aligned, so it lies in the granule of its address.
  // Indexed elements that pass lie inside the capability's bounds. Every
  // passing byte lies below 2^53, so a limit above that is taken as 2^53.
  assign last_offset = second_operation.vl - ELEM_W'(1);
  assign last_byte = {1'b0, decoded_address[52:0]} +
                     (54'(last_offset) << (second_operation.cap_elem ? 3'd4 : {1'b0, second_operation.eew})) +
                     (54'(second_width) - 54'd1);
  assign stride_low = {12'b0, decoded_address} + second_low_offset;
  assign stride_high = {12'b0, decoded_address} + second_high_offset;
  assign stride_wraps = stride_low[75] || stride_high[75:64] != '0;

  always_comb begin
    if (second_operation.kind == KIND_UNIT) begin
      range_first = decoded_address[63:53] != '0 ? '0 : {1'b0, decoded_address[52:4]};
      range_last = decoded_address[63:53] != '0 ? '1 : last_byte[53:4];
    end else if (second_operation.kind == KIND_STRIDED && !stride_wraps) begin
      range_first = stride_low[63:53] != '0 ? 50'd1 << 49 : {1'b0, stride_low[52:4]};
      range_last = stride_high[63:53] != '0 ? (50'd1 << 49) - 50'd1 : {1'b0, stride_high[52:4]};
    end else begin
      range_first = decoded_base[63:53] != '0 ? 50'd1 << 49 : {1'b0, decoded_base[52:4]};
      range_last = top_above ? (50'd1 << 49) - 50'd1 : {1'b0, decoded_top[52:4] - 49'(decoded_top[3:0] == '0)};
    end
  end

  always_ff @(posedge clk) begin
    if (second_advance) begin
      third_first <= range_first;
      third_last <= range_last;
    end
  end

  always_ff @(posedge clk) begin
    if (second_advance) begin
      third_operation <= second_operation;
      third_address <= decoded_address;
      third_base <= decoded_base;
      third_top <= decoded_top;
      third_cause <= operation_cause;
      third_load_cap <= decoded_load_cap;
      third_store_cap <= decoded_store_cap;
      third_local <= second_operation.kind == KIND_RESERVED || second_operation.vl == '0;
      first_count <= element_count({2'b00, decoded_base}, inverse_address, second_width, second_width);
      end_count <= top_above ? high_limit_count
                             : element_count({13'b0, decoded_top[52:0]}, inverse_address, 5'd1, second_width);
      low_count <= element_count('0, inverse_address, second_width, second_width);
      high_count <= high_limit_count;
    end
  end

  // Clamp the window to vl
  assign window_first = clamp_count(first_count, third_operation.vl);
  assign window_end = clamp_count(end_count, third_operation.vl);
  assign range_low = clamp_count(low_count, third_operation.vl);
  assign range_high = clamp_count(high_count, third_operation.vl);
  assign unit_kind = third_operation.kind == KIND_UNIT;

  // Compare before clamping to vl, to keep the path to the broadcast short
  assign window_empty = end_count <= first_count || first_count >= {1'b0, third_operation.vl};
  assign low_cause = low_count != '0 || high_count == '0;
  assign end_cause = (end_count < low_count && end_count < {1'b0, third_operation.vl})
                     || (high_count < {1'b0, third_operation.vl} ? end_count >= high_count
                                                                 : end_count >= {1'b0, third_operation.vl});

  // Give the cause of the lowest element outside the window
  always_comb begin
    setup_first = window_empty ? '0 : window_first;
    setup_end = window_empty ? '0 : window_end;
    if (window_empty || first_count != '0) begin
      setup_cause = low_cause ? CAUSE_RANGE : CAUSE_BOUNDS;
    end else begin
      setup_cause = end_cause ? CAUSE_RANGE : CAUSE_BOUNDS;
    end
    if (!unit_kind) begin
      setup_first = '0;
      setup_end = '0;
      setup_cause = CAUSE_NONE;
    end
  end

  // Broadcast in stage 4
  always_ff @(posedge clk) begin
    if (!core_run) begin
      seq_valid <= 1'b0;
    end else begin
      seq_valid <= third_advance & ~third_local;
    end
  end

  always_ff @(posedge clk) begin
    if (third_advance) begin
      seq_opn <= opn_tail;
      seq_kind <= third_operation.kind;
      seq_store <= third_operation.store;
      seq_eew <= third_operation.eew;
      seq_cap_elem <= third_operation.cap_elem;
      seq_masked <= third_operation.masked;
      seq_vl <= third_operation.vl;
      seq_base <= third_address;
      seq_stride <= third_operation.stride;
      seq_lo <= third_base;
      seq_top <= third_top;
      seq_cause <= third_cause;
      seq_load_cap <= third_load_cap;
      seq_store_cap <= third_store_cap;
      seq_us_first <= setup_first;
      seq_us_end <= setup_end;
      seq_us_cause <= setup_cause;
    end
  end

  // Mark the operations in flight whose granules the new one can share
  always_ff @(posedge clk) begin
    if (third_advance) begin
      for (int n = 0; n < 4; n++) begin
        seq_overlap[n] <= opn_busy[n] && opn_tail != OPN_W'(n) && third_first <= op_last[n] &&
                          op_first[n] <= third_last;
      end
    end
  end

  // Allocate operation numbers in issue order
  assign opn_free = tail_free | complete;
  assign tail_next = opn_tail + OPN_W'(third_advance);
  assign head_step = opn_head + OPN_W'(1);
  assign head_next = complete ? head_step : opn_head;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      allocate[n] = third_advance && opn_tail == OPN_W'(n);
      opn_busy_next[n] = opn_busy[n];
      if (allocate[n]) begin
        opn_busy_next[n] = 1'b1;
      end else if (complete && opn_head == OPN_W'(n)) begin
        opn_busy_next[n] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      opn_busy <= '0;
      opn_tail <= '0;
      opn_head <= '0;
    end else begin
      opn_busy <= opn_busy_next;
      opn_tail <= tail_next;
      opn_head <= head_next;
    end
  end

  // Select the head and tail entries a cycle early
  // complete and opn_free gate the enables of every stage, so they are made
  // from registers that already hold the head's and the tail's entries. The
  // head's lane reports are matched as they arrive, against either number
  // that the head can have next.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      head_busy <= 1'b0;
      head_done <= '1;
      head_report <= '0;
      tail_free <= 1'b1;
    end else begin
      head_busy <= opn_busy_next[head_next];
      head_done <= lanes_done_next[head_next];
      tail_free <= ~opn_busy_next[tail_next];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        head_report[lane] <= lane_done[lane] & (complete ? lane_done_opn[lane] == head_step
                                                          : lane_done_opn[lane] == opn_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (allocate[n]) begin
        op_vl[n] <= third_operation.vl;
        op_trim[n] <= third_operation.fof & ~third_operation.store;
        op_unit[n] <= unit_kind;
        op_range_low[n] <= range_low;
        op_range_high[n] <= range_high;
        op_first[n] <= third_first;
        op_last[n] <= third_last;
      end
    end
  end

  // Register lane reports as they arrive from the row
  always_ff @(posedge clk) begin
    if (!core_run) begin
      report_req <= '0;
      report_done <= '0;
    end else begin
      report_req <= lane_req;
      report_done <= lane_done;
    end
  end

  always_ff @(posedge clk) begin
    report_req_opn <= lane_req_opn;
    report_done_opn <= lane_done_opn;
  end

  // Collect lane reports
  for (genvar n = 0; n < 4; n++) begin : g_report
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign lanes_requested_seen[n][lane] = lanes_requested[n][lane]
                                             | (report_req[lane] & (report_req_opn[lane] == OPN_W'(n)));
      assign lanes_done_seen[n][lane] = lanes_done[n][lane]
                                        | (report_done[lane] & (report_done_opn[lane] == OPN_W'(n)));
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lanes_requested_next[n] = lanes_requested_seen[n];
      lanes_done_next[n] = lanes_done_seen[n];
      if (allocate[n]) begin
        lanes_requested_next[n] = {NUM_LANES{third_local}};
        lanes_done_next[n] = {NUM_LANES{third_local}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      lanes_requested <= '1;
      lanes_done <= '1;
      seq_req_done <= '1;
      seq_op_done <= '1;
    end else begin
      lanes_requested <= lanes_requested_next;
      lanes_done <= lanes_done_next;
      for (int n = 0; n < 4; n++) begin
        seq_req_done[n] <= &lanes_requested_next[n];
        seq_op_done[n] <= &lanes_done_seen[n];
      end
    end
  end

  // Reduce fault records into the trim registers
  // A reserved kind faults at element 0 without reaching the lanes, so its
  // trim register is loaded valid when its number is allocated.
  vlsu_fault_reduce u_fault_reduce (
    .record_valid(flt_valid),
    .record_opn  (flt_opn),
    .record_elem (flt_elem),
    .record_cause(flt_cause),
    .trim_valid  (trim_valid),
    .trim_elem   (trim_elem),
    .trim_cause  (trim_cause),
    .trim_load   (allocate),
    .load_valid  (third_operation.kind == KIND_RESERVED),
    .load_cause  (third_cause),
    .next_valid  (reduced_valid),
    .next_elem   (reduced_elem),
    .next_cause  (reduced_cause)
  );

  // Take the reduction into the trim registers
  always_ff @(posedge clk) begin
    if (!core_run) begin
      trim_valid <= '0;
    end else begin
      trim_valid <= reduced_valid;
    end
  end

  always_ff @(posedge clk) begin
    trim_elem <= reduced_elem;
    trim_cause <= reduced_cause;
  end

  // Complete in issue order
  // The head completes in the cycle after its last lane report arrives, and
  // its number can be broadcast again in the next. A lane reports done only
  // after its last fault record, which leaves the trim register final.
  assign complete = head_busy & (&(head_done | head_report));
  assign head_fault = trim_valid[opn_head];
  assign head_elem = trim_elem[opn_head];
  assign head_cause = trim_cause[opn_head];

  // Lanes give every element outside a unit-stride window the same cause.
  // The lowest one's own cause is worked out again from the range limits.
  always_comb begin
    head_exact_cause = head_cause;
    if (op_unit[opn_head] && (head_cause == CAUSE_RANGE || head_cause == CAUSE_BOUNDS)) begin
      if (head_elem < op_range_low[opn_head] || head_elem >= op_range_high[opn_head]) begin
        head_exact_cause = CAUSE_RANGE;
      end else begin
        head_exact_cause = CAUSE_BOUNDS;
      end
    end
  end

  assign head_trimmed = head_fault && op_trim[opn_head] && head_elem != '0;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      completion_valid <= 1'b0;
      iss_cpl_fault <= 1'b0;
    end else begin
      completion_valid <= complete;
      if (complete) begin
        iss_cpl_fault <= head_fault & ~head_trimmed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      iss_cpl_vl <= head_trimmed ? head_elem : op_vl[opn_head];
      iss_cpl_cause <= (head_fault && !head_trimmed) ? head_exact_cause : CAUSE_NONE;
      iss_cpl_elem <= (head_fault && !head_trimmed) ? head_elem : '0;
    end
  end

  assign iss_cpl_valid = completion_valid & core_run;

  // Flush once nothing is in flight
  assign idle = issue_count == 2'd0 && !first_valid && !second_valid && !third_valid
                && opn_busy == '0;
  assign busy = ~idle;

  always_comb begin
    flush_pending_next = flush_pending;
    if (flush_request) begin
      flush_pending_next = 1'b1;
    end else if (seq_flush) begin
      flush_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      flush_pending <= 1'b0;
      seq_flush <= 1'b0;
    end else begin
      seq_flush <= flush_pending & idle & ~seq_flush;
      flush_pending <= flush_pending_next;
    end
  end

endmodule
