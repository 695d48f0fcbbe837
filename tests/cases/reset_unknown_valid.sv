// Lane with an unreset fault valid

module vlsu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane_number,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         seq_valid,
  input  logic [1:0]   seq_opn,
  input  logic [1:0]   seq_kind,
  input  logic         seq_store,
  input  logic [1:0]   seq_eew,
  input  logic         seq_cap_elem,
  input  logic         seq_masked,
  input  logic [10:0]  seq_vl,
  input  logic [63:0]  seq_base,
  input  logic [63:0]  seq_stride,
  input  logic [63:0]  seq_lo,
  input  logic [64:0]  seq_top,
  input  logic [3:0]   seq_cause,
  input  logic         seq_load_cap,
  input  logic         seq_store_cap,
  input  logic [10:0]  seq_us_first,
  input  logic [10:0]  seq_us_end,
  input  logic [3:0]   seq_us_cause,
  input  logic         seq_gen,
  input  logic         seq_flush,
  input  logic [3:0]   seq_req_done,
  input  logic [3:0]   seq_op_done,
  input  logic [3:0]   seq_overlap,
  input  logic [3:0]   seq_lines_known,
  input  logic [63:0]  seq_lines,
  output logic         seq_lane_req,
  output logic [1:0]   seq_lane_req_opn,
  output logic         seq_lane_done,
  output logic [1:0]   seq_lane_done_opn,
  output logic         seq_lane_lines,
  output logic [1:0]   seq_lane_lines_opn,
  output logic [15:0]  seq_lane_lines_set,
  input  logic         seq_token,
  input  logic [1:0]   seq_token_opn,
  input  logic         seq_token_grant,
  output logic         seq_lane_token,
  output logic [1:0]   seq_lane_token_opn,
  output logic         seq_lane_quiet,
  output logic         flt_valid,
  output logic [1:0]   flt_opn,
  output logic [10:0]  flt_elem,
  output logic [3:0]   flt_cause,
  output logic         tag_req_valid,
  input  logic         tag_req_ready,
  output logic [1:0]   tag_req_kind,
  output logic [42:0]  tag_req_line,
  output logic [63:0]  tag_req_mask,
  output logic [63:0]  tag_req_value,
  input  logic         tag_rsp_valid,
  output logic         tag_rsp_ready,
  input  logic [1:0]   tag_rsp_kind,
  input  logic [42:0]  tag_rsp_line,
  input  logic [63:0]  tag_rsp_data,
  input  logic         tag_rsp_ack,
  input  logic [1:0]   vrf_in_valid,
  output logic [1:0]   vrf_in_ready,
  input  logic [127:0] vrf_in_index,
  input  logic [127:0] vrf_in_data,
  input  logic [15:0]  vrf_in_mask,
  input  logic [1:0]   vrf_in_tag,
  output logic [1:0]   vrf_out_valid,
  output logic [127:0] vrf_out_data,
  output logic [15:0]  vrf_out_be,
  output logic [1:0]   vrf_out_tag,
  output logic [3:0]   vrf_out_opn,
  output logic [21:0]  vrf_out_elem,
  output logic [1:0]   l1_req_valid,
  input  logic [1:0]   l1_req_ready,
  output logic [127:0] l1_req_addr,
  output logic [1:0]   l1_req_we,
  output logic [15:0]  l1_req_be,
  output logic [127:0] l1_req_wdata,
  output logic [7:0]   l1_req_id,
  output logic [1:0]   l1_req_gen,
  output logic [1:0]   l1_req_pair,
  input  logic [1:0]   l1_rsp_valid,
  input  logic [7:0]   l1_rsp_id,
  input  logic [1:0]   l1_rsp_gen,
  input  logic [127:0] l1_rsp_rdata
);

  // Handshakes with a reset
  logic handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= 1'b0;
    end else begin
      handshake <= seq_valid;
    end
  end

  assign seq_lane_req = handshake;
  assign seq_lane_done = handshake;
  assign seq_lane_lines = handshake;
  assign seq_lane_token = handshake;
  assign seq_lane_quiet = handshake;
  assign tag_req_valid = handshake;
  assign tag_rsp_ready = handshake;
  assign vrf_in_ready = {2{handshake}};
  assign vrf_out_valid = {2{handshake}};
  assign l1_req_valid = {2{handshake}};

  // Leave the fault valid without a reset, so that the reset simulation must
  // report flt_valid and nothing else
  always_ff @(posedge clk) begin
    if (seq_valid) begin
      flt_valid <= 1'b1;
    end
  end

  // Payloads
  assign scan_out = '0;
  assign seq_lane_req_opn = '0;
  assign seq_lane_done_opn = '0;
  assign seq_lane_lines_opn = '0;
  assign seq_lane_lines_set = '0;
  assign seq_lane_token_opn = '0;
  assign flt_opn = '0;
  assign flt_elem = '0;
  assign flt_cause = '0;
  assign tag_req_kind = '0;
  assign tag_req_line = '0;
  assign tag_req_mask = '0;
  assign tag_req_value = '0;
  assign vrf_out_data = '0;
  assign vrf_out_be = '0;
  assign vrf_out_tag = '0;
  assign vrf_out_opn = '0;
  assign vrf_out_elem = '0;
  assign l1_req_addr = '0;
  assign l1_req_we = '0;
  assign l1_req_be = '0;
  assign l1_req_wdata = '0;
  assign l1_req_id = '0;
  assign l1_req_gen = '0;
  assign l1_req_pair = '0;

endmodule
