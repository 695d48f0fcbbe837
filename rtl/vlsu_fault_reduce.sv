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
  input  logic [3:0]                        trim_load,
  input  logic                              load_valid,
  input  logic [3:0]                        load_cause,
  output logic [3:0]                        next_valid,
  output logic [3:0][ELEM_W-1:0]            next_elem,
  output logic [3:0][3:0]                   next_cause
);

  // Keep the stages of the reduction apart
  // The records arrive late from across the row. Left whole, synthesis
  // trades depth for area here, since it does not see that wire.
  (* keep *) logic [NUM_LANES-1:0][NUM_LANES-1:0] record_beats;
  (* keep *) logic [NUM_LANES-1:0][3:0]           record_below_trim;

  // Compare every pair of records once
  // A tie goes to the lower lane, so exactly one record wins.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_row
    for (genvar j = 0; j < NUM_LANES; j++) begin : g_column
      if (i < j) begin : g_compare
        logic later_below;

        vlsu_index_below u_below (
          .left (record_elem[j]),
          .right(record_elem[i]),
          .below(later_below)
        );

        assign record_beats[i][j] = ~later_below;
      end else if (i > j) begin : g_mirror
        assign record_beats[i][j] = ~record_beats[j][i];
      end else begin : g_self
        assign record_beats[i][j] = 1'b1;
      end
    end
  end

  // Compare every record with every trim register
  // All four run beside the pair compares. Selecting the record's own trim
  // register first would put a multiplexer ahead of the comparison.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_record_trim
    for (genvar n = 0; n < 4; n++) begin : g_trim
      logic record_below;

      vlsu_index_below u_below (
        .left (record_elem[i]),
        .right(trim_elem[n]),
        .below(record_below)
      );

      assign record_below_trim[i][n] = ~trim_valid[n] | record_below;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_operation
    logic [NUM_LANES-1:0]                present;
    logic [NUM_LANES-1:0]                below_trim;
    (* keep *) logic [NUM_LANES-1:0]     lower_beaten;
    (* keep *) logic [NUM_LANES-1:0]     upper_beaten;
    (* keep *) logic [NUM_LANES-1:0]     winner;
    logic                                hold_trim;
    (* keep *) logic [1:0][ELEM_W-1:0]   half_elem;
    (* keep *) logic [1:0][3:0]          half_cause;

    // Pick the lowest record of this operation below its trim register
    // The record must beat every other record of the operation, checked
    // in two halves of four lanes to keep the product two gates deep.
    for (genvar i = 0; i < NUM_LANES; i++) begin : g_record
      assign present[i] = record_valid[i] & (record_opn[i] == OPN_W'(n));
      assign below_trim[i] = record_below_trim[i][n];
      assign lower_beaten[i] = &(~present[NUM_LANES/2-1:0] | record_beats[i][NUM_LANES/2-1:0]);
      assign upper_beaten[i] = &(~present[NUM_LANES-1:NUM_LANES/2] | record_beats[i][NUM_LANES-1:NUM_LANES/2]);
      assign winner[i] = present[i] & below_trim[i] & lower_beaten[i] & upper_beaten[i];
    end

    // Select the winner's fields in two halves
    always_comb begin
      half_elem = '0;
      half_cause = '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        half_elem[i / (NUM_LANES/2)] = half_elem[i / (NUM_LANES/2)] | ({ELEM_W{winner[i]}} & record_elem[i]);
        half_cause[i / (NUM_LANES/2)] = half_cause[i / (NUM_LANES/2)] | ({4{winner[i]}} & record_cause[i]);
      end
    end

    // Keep the trim register when no record is below it
    // If any record is below it, so is the lowest, and that one wins. This
    // test leaves out the pair compares. A trim register is loaded when its
    // operation number is taken again, which no record of the old operation
    // can follow.
    assign hold_trim = ~(|(present & below_trim));
    assign next_valid[n] = ~hold_trim | (trim_load[n] ? load_valid : trim_valid[n]);
    assign next_elem[n] = half_elem[0] | half_elem[1] | ({ELEM_W{hold_trim & ~trim_load[n]}} & trim_elem[n]);
    assign next_cause[n] = half_cause[0] | half_cause[1]
                           | ({4{hold_trim}} & (trim_load[n] ? load_cause : trim_cause[n]));
  end

endmodule
