// First-fault reduction

module vlsu_fault_reduce
  import vlsu_pkg::*;
(
  input  logic [NUM_LANES-1:0]              record_valid,
  input  logic [NUM_LANES-1:0][OPN_W-1:0]   record_opn,
  input  logic [NUM_LANES-1:0][ELEM_W-1:0]  record_elem,
  input  logic [NUM_LANES-1:0][3:0]         record_cause,
  input  logic [3:0]                        trim_valid,
  input  logic [3:0][ELEM_W-1:0]            trim_elem,
  input  logic [3:0][3:0]                   trim_cause,
  output logic [3:0]                        next_valid,
  output logic [3:0][ELEM_W-1:0]            next_elem,
  output logic [3:0][3:0]                   next_cause
);

  logic [NUM_LANES-1:0][NUM_LANES-1:0] record_beats;

  // Compare every pair of records once
  // A tie goes to the lower lane, and exactly one record wins.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_row
    for (genvar j = 0; j < NUM_LANES; j++) begin : g_column
      if (i < j) begin : g_compare
        assign record_beats[i][j] = record_elem[i] <= record_elem[j];
      end else if (i > j) begin : g_mirror
        assign record_beats[i][j] = ~record_beats[j][i];
      end else begin : g_self
        assign record_beats[i][j] = 1'b1;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_operation
    logic [NUM_LANES-1:0]              present;
    logic [NUM_LANES-1:0]              below_trim;
    logic [NUM_LANES-1:0]              winner;
    logic [NUM_LANES-1:0][ELEM_W-1:0]  winner_elem;
    logic [NUM_LANES-1:0][3:0]         winner_cause;

    // Pick the lowest record of this operation below its trim register
    for (genvar i = 0; i < NUM_LANES; i++) begin : g_record
      assign present[i] = record_valid[i] & (record_opn[i] == OPN_W'(n));
      assign below_trim[i] = ~trim_valid[n] | (record_elem[i] < trim_elem[n]);
      assign winner[i] = present[i] & below_trim[i] & (&(~present | record_beats[i]));
      assign winner_elem[i] = {ELEM_W{winner[i]}} & record_elem[i];
      assign winner_cause[i] = {4{winner[i]}} & record_cause[i];
    end

    // Select the new trim value
    always_comb begin
      next_valid[n] = trim_valid[n] | (|winner);
      next_elem[n] = (|winner) ? '0 : trim_elem[n];
      next_cause[n] = (|winner) ? '0 : trim_cause[n];
      for (int i = 0; i < NUM_LANES; i++) begin
        next_elem[n] = next_elem[n] | winner_elem[i];
        next_cause[n] = next_cause[n] | winner_cause[i];
      end
    end
  end

endmodule
