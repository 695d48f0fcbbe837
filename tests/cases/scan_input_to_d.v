// Test case for scripts/scan_shift/scan_inputs.py: scan_in[1] reaches a D pin
module vlsu (clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire head_si;
  wire stray_d;
  BUFx2_ASAP7_75t_R head_buffer (.A(scan_in[0]), .Y(head_si));
  BUFx2_ASAP7_75t_R stray_buffer (.A(scan_in[1]), .Y(stray_d));
  SDFHx1_ASAP7_75t_R head (.CLK(clk), .D(data_in), .SE(scan_en), .SI(head_si), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R stray (.CLK(clk), .D(stray_d), .SE(scan_en), .SI(data_in), .QN(scan_out[1]));
endmodule
