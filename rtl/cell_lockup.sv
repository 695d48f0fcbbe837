// Scan lockup latch cell

module cell_lockup (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // Transparent while clk is low
  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D  (data_in),
    .Q  (data_out)
  );

endmodule
