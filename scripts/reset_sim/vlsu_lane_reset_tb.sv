// Lane reset bench

`timescale 1ns/1ps

module vlsu_lane_reset_tb;

  localparam real PERIOD = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int WINDOW_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int unknown = 0;
  int checked = 0;

  // Idle inputs
  logic [35:0]  scan_in = '0;
  logic [127:0] wide_zero = '0;

  // Outputs
  wire [35:0]  scan_out;
  wire         seq_lane_req;
  wire [1:0]   seq_lane_req_opn;
  wire         seq_lane_done;
  wire [1:0]   seq_lane_done_opn;
  wire         seq_lane_lines;
  wire [1:0]   seq_lane_lines_opn;
  wire [15:0]  seq_lane_lines_set;
  wire         seq_lane_token;
  wire [1:0]   seq_lane_token_opn;
  wire         seq_lane_quiet;
  wire         flt_valid;
  wire [1:0]   flt_opn;
  wire [10:0]  flt_elem;
  wire [3:0]   flt_cause;
  wire         tag_req_valid;
  wire [1:0]   tag_req_kind;
  wire [42:0]  tag_req_line;
  wire [63:0]  tag_req_mask;
  wire [63:0]  tag_req_value;
  wire         tag_rsp_ready;
  wire [1:0]   vrf_in_ready;
  wire [1:0]   vrf_out_valid;
  wire [127:0] vrf_out_data;
  wire [15:0]  vrf_out_be;
  wire [1:0]   vrf_out_tag;
  wire [3:0]   vrf_out_opn;
  wire [21:0]  vrf_out_elem;
  wire [1:0]   l1_req_valid;
  wire [127:0] l1_req_addr;
  wire [1:0]   l1_req_we;
  wire [15:0]  l1_req_be;
  wire [127:0] l1_req_wdata;
  wire [7:0]   l1_req_id;
  wire [1:0]   l1_req_gen;
  wire [1:0]   l1_req_pair;

  vlsu_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_number      (3'd0),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .seq_valid        (1'b0),
    .seq_opn          (2'd0),
    .seq_kind         (2'd0),
    .seq_store        (1'b0),
    .seq_eew          (2'd0),
    .seq_cap_elem     (1'b0),
    .seq_masked       (1'b0),
    .seq_vl           (11'd0),
    .seq_base         (wide_zero[63:0]),
    .seq_stride       (wide_zero[63:0]),
    .seq_lo           (wide_zero[63:0]),
    .seq_top          (wide_zero[64:0]),
    .seq_cause        (4'd0),
    .seq_load_cap     (1'b0),
    .seq_store_cap    (1'b0),
    .seq_us_first     (11'd0),
    .seq_us_end       (11'd0),
    .seq_us_cause     (4'd0),
    .seq_gen          (1'b0),
    .seq_flush        (1'b0),
    .seq_req_done     (4'd0),
    .seq_op_done      (4'd0),
    .seq_overlap      (4'd0),
    .seq_lines_known  (4'd0),
    .seq_lines        (wide_zero[63:0]),
    .seq_lane_req     (seq_lane_req),
    .seq_lane_req_opn (seq_lane_req_opn),
    .seq_lane_done    (seq_lane_done),
    .seq_lane_done_opn(seq_lane_done_opn),
    .seq_lane_lines   (seq_lane_lines),
    .seq_lane_lines_opn(seq_lane_lines_opn),
    .seq_lane_lines_set(seq_lane_lines_set),
    .seq_token        (1'b0),
    .seq_token_opn    (2'd0),
    .seq_token_grant  (1'b0),
    .seq_lane_token   (seq_lane_token),
    .seq_lane_token_opn(seq_lane_token_opn),
    .seq_lane_quiet   (seq_lane_quiet),
    .flt_valid        (flt_valid),
    .flt_opn          (flt_opn),
    .flt_elem         (flt_elem),
    .flt_cause        (flt_cause),
    .tag_req_valid    (tag_req_valid),
    .tag_req_ready    (1'b1),
    .tag_req_kind     (tag_req_kind),
    .tag_req_line     (tag_req_line),
    .tag_req_mask     (tag_req_mask),
    .tag_req_value    (tag_req_value),
    .tag_rsp_valid    (1'b0),
    .tag_rsp_ready    (tag_rsp_ready),
    .tag_rsp_kind     (2'd0),
    .tag_rsp_line     (wide_zero[42:0]),
    .tag_rsp_data     (wide_zero[63:0]),
    .tag_rsp_ack      (1'b0),
    .vrf_in_valid     (2'b00),
    .vrf_in_ready     (vrf_in_ready),
    .vrf_in_index     (wide_zero),
    .vrf_in_data      (wide_zero),
    .vrf_in_mask      (wide_zero[15:0]),
    .vrf_in_tag       (2'b00),
    .vrf_out_valid    (vrf_out_valid),
    .vrf_out_data     (vrf_out_data),
    .vrf_out_be       (vrf_out_be),
    .vrf_out_tag      (vrf_out_tag),
    .vrf_out_opn      (vrf_out_opn),
    .vrf_out_elem     (vrf_out_elem),
    .l1_req_valid     (l1_req_valid),
    .l1_req_ready     (2'b11),
    .l1_req_addr      (l1_req_addr),
    .l1_req_we        (l1_req_we),
    .l1_req_be        (l1_req_be),
    .l1_req_wdata     (l1_req_wdata),
    .l1_req_id        (l1_req_id),
    .l1_req_gen       (l1_req_gen),
    .l1_req_pair      (l1_req_pair),
    .l1_rsp_valid     (2'b00),
    .l1_rsp_id        (8'd0),
    .l1_rsp_gen       (2'b00),
    .l1_rsp_rdata     (wide_zero)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Report the unknown bits of one output
  task automatic check(input string name, input logic [63:0] value, input int width, input int cycle);
    string bits = "";
    checked++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        bits = {bits, bits == "" ? "" : ",", $sformatf("%0d", bit_index)};
      end
    end
    if (bits != "") begin
      $display("UNKNOWN %0d %s %s", cycle, name, bits);
    end
  endtask

  // Check every control output once per cycle, midway between edges
  task automatic check_outputs(input int cycle);
    check("seq_lane_req", seq_lane_req, 1, cycle);
    check("seq_lane_done", seq_lane_done, 1, cycle);
    check("seq_lane_lines", seq_lane_lines, 1, cycle);
    check("seq_lane_token", seq_lane_token, 1, cycle);
    check("seq_lane_quiet", seq_lane_quiet, 1, cycle);
    check("flt_valid", flt_valid, 1, cycle);
    check("tag_req_valid", tag_req_valid, 1, cycle);
    check("tag_rsp_ready", tag_rsp_ready, 1, cycle);
    check("vrf_in_ready", vrf_in_ready, 2, cycle);
    check("vrf_out_valid", vrf_out_valid, 2, cycle);
    check("l1_req_valid", l1_req_valid, 2, cycle);
  endtask

  initial begin
    $display("reset sim: vlsu_lane, rst_n low for %0d cycles from an unknown start", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);

    // Release between clock edges
    rst_n = 1'b1;
    $display("reset sim: rst_n released at %0t ps, checking %0d cycles", $time, WINDOW_CYCLES);
    for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    $display("reset sim: %0d output checks, %0d unknown bits", checked, unknown);
    if (unknown == 0) begin
      $display("RESET SIM PASS vlsu_lane");
    end else begin
      $display("RESET SIM FAIL vlsu_lane");
    end
    $finish;
  end

endmodule
