// Reset synchronizer cell

module cell_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_n;

  // First stage clears to 0 and samples 1, so its inverted output is 1 in reset
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(reset_in_n),
    .SETN  (1'b1),
    .QN    (first_n)
  );

  // Second stage presets to 1, so its inverted output is 0 in reset
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK   (clk),
    .D     (first_n),
    .RESETN(1'b1),
    .SETN  (reset_in_n),
    .QN    (reset_out_n)
  );

endmodule
