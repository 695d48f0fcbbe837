// Event counter

module vlsu_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] low_next;
  logic        low_full;

  // Count in two halves
  // The carry into the upper half comes from a register that marks the
  // lower half all ones, so no carry ripples through all 32 bits in one
  // cycle.
  assign low_next = low + 16'(count);

  always_ff @(posedge clk) begin
    if (clear) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else begin
      low <= low_next;
      high <= high + 16'(count & low_full);
      low_full <= &low_next;
    end
  end

  assign value = {high, low};

endmodule
