// Line sets of operations

module vlsu_line_merge
  import vlsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_run,
  input  logic                                  seq_valid,
  input  logic [OPN_W-1:0]                      seq_opn,
  input  logic [NUM_LANES-1:0]                  lane_lines,
  input  logic [NUM_LANES-1:0][OPN_W-1:0]       lane_lines_opn,
  input  logic [NUM_LANES-1:0][LINE_SETS-1:0]   lane_lines_set,
  output logic [3:0]                            seq_lines_known,
  output logic [3:0][LINE_SETS-1:0]             seq_lines
);

  logic [3:0][NUM_LANES-1:0] lanes_reported;
  logic [3:0][NUM_LANES-1:0] reported_next;
  logic [3:0][LINE_SETS-1:0] lines_next;

  // Merge the lanes' reports as they arrive, so that a set is known in the
  // cycle after the last lane's report leaves its register. A broadcast
  // starts its number afresh.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      reported_next[n] = lanes_reported[n];
      lines_next[n] = seq_lines[n];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_lines[lane] && lane_lines_opn[lane] == OPN_W'(n)) begin
          reported_next[n][lane] = 1'b1;
          lines_next[n] = lines_next[n] | lane_lines_set[lane];
        end
      end
      if (seq_valid && seq_opn == OPN_W'(n)) begin
        reported_next[n] = '0;
        lines_next[n] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      lanes_reported <= '0;
      seq_lines_known <= '0;
    end else begin
      lanes_reported <= reported_next;
      for (int n = 0; n < 4; n++) begin
        seq_lines_known[n] <= &reported_next[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_lines <= lines_next;
  end

endmodule
