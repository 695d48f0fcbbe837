// Clock multiplexer cell

module cell_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no multiplexer cell, so an and-or gate with an inverted
  // select serves. The select is static in each mode, so no glitch can occur.
  INVx1_ASAP7_75t_R u_invert (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
