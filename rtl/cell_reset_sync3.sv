// Three-flop reset synchronizer cell
//
// Asserts with reset_in_n and releases on the third clk edge after it. Beside
// a two-flop synchronizer on the same clock and input, which releases on the
// second or third edge, it never releases first.

module cell_reset_sync3 (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_n;
  logic middle_n;

  // First stage presets to 1 and samples 0, so its inverted output is 0 in
  // reset and 1 after
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK   (clk),
    .D     (1'b0),
    .RESETN(1'b1),
    .SETN  (reset_in_n),
    .QN    (first_n)
  );

  // Middle stage clears to 0, so its inverted output is 1 in reset and 0
  // after
  DFFASRHQNx1_ASAP7_75t_R u_middle (
    .CLK   (clk),
    .D     (first_n),
    .RESETN(reset_in_n),
    .SETN  (1'b1),
    .QN    (middle_n)
  );

  // Last stage presets to 1, so its inverted output is 0 in reset and 1 after
  DFFASRHQNx1_ASAP7_75t_R u_last (
    .CLK   (clk),
    .D     (middle_n),
    .RESETN(1'b1),
    .SETN  (reset_in_n),
    .QN    (reset_out_n)
  );

endmodule
