// Element index comparison

module vlsu_index_below
  import vlsu_pkg::*;
(
  input  logic [ELEM_W-1:0] left,
  input  logic [ELEM_W-1:0] right,
  output logic              below
);

  localparam int PAIRS = (ELEM_W + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;

  // Keep the results of bit pairs and of groups of four bits
  // Without these boundaries synthesis maps the comparison to a chain of
  // eleven majority cells, which meets the clock period alone but not
  // behind the wire across the row.
  (* keep *) logic [PAIRS-1:0] pair_below;
  (* keep *) logic [PAIRS-1:0] pair_equal;
  (* keep *) logic [QUADS-1:0] quad_below;
  (* keep *) logic [QUADS-1:0] quad_equal;

  logic [QUADS-1:0] upper_below;

  // Compare bit pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int LOW = 2 * pair;
    localparam int HIGH = LOW + 1 < ELEM_W ? LOW + 1 : LOW;

    assign pair_below[pair] = left[HIGH:LOW] < right[HIGH:LOW];
    assign pair_equal[pair] = left[HIGH:LOW] == right[HIGH:LOW];
  end

  // Merge pairs into groups of four, the upper pair deciding
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    if (2 * quad + 1 < PAIRS) begin : g_merge
      assign quad_below[quad] = pair_below[2 * quad + 1] | (pair_equal[2 * quad + 1] & pair_below[2 * quad]);
      assign quad_equal[quad] = pair_equal[2 * quad + 1] & pair_equal[2 * quad];
    end else begin : g_single
      assign quad_below[quad] = pair_below[2 * quad];
      assign quad_equal[quad] = pair_equal[2 * quad];
    end
  end

  // Merge the groups, the upper one deciding
  always_comb begin
    upper_below[0] = quad_below[0];
    for (int quad = 1; quad < QUADS; quad++) begin
      upper_below[quad] = quad_below[quad] | (quad_equal[quad] & upper_below[quad - 1]);
    end
  end

  assign below = upper_below[QUADS-1];

endmodule
