// Tag-change token

module vlsu_tag_token
  import vlsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_run,
  input  logic [NUM_LANES-1:0]              lane_token,
  input  logic [NUM_LANES-1:0][OPN_W-1:0]   lane_token_opn,
  input  logic [NUM_LANES-1:0]              lane_quiet,
  output logic                              seq_token,
  output logic [OPN_W-1:0]                  seq_token_opn,
  output logic [NUM_LANES-1:0]              seq_token_grant
);

  logic                         granted;
  logic [$clog2(NUM_LANES)-1:0] holder;
  logic [1:0]                   settle;
  logic                         pick_valid;
  logic [$clog2(NUM_LANES)-1:0] pick;
  logic                         others_quiet;

  // Serve the lowest lane that asks
  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_token[lane]) begin
        pick_valid = 1'b1;
        pick = lane[$clog2(NUM_LANES)-1:0];
      end
    end
  end

  always_comb begin
    others_quiet = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane != int'(holder) && !lane_quiet[lane]) begin
        others_quiet = 1'b0;
      end
    end
  end

  // Open a round for the picked lane's operation, and grant it once every
  // other lane reports that it has stopped the operation and drained its
  // ports. A lane's report is taken only from the third cycle of the round,
  // when it answers this round's broadcast. The round ends when the holder
  // drops its request or asks for another operation.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      seq_token <= 1'b0;
      granted <= 1'b0;
    end else if (!seq_token) begin
      seq_token <= pick_valid;
      granted <= 1'b0;
    end else if (!lane_token[holder] || lane_token_opn[holder] != seq_token_opn) begin
      seq_token <= 1'b0;
      granted <= 1'b0;
    end else if (settle == 2'd0 && others_quiet) begin
      granted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!seq_token) begin
      holder <= pick;
      seq_token_opn <= lane_token_opn[pick];
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      seq_token_grant <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        seq_token_grant[lane] <= seq_token && lane_token[holder] && lane_token_opn[holder] == seq_token_opn &&
                                 holder == lane[$clog2(NUM_LANES)-1:0] &&
                                 (granted || (settle == 2'd0 && others_quiet));
      end
    end
  end

endmodule
