// Strided data stores that write no common byte

module vlsu_store_apart
  import vlsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_run,

  // the broadcast of each operation
  input  logic                 seq_valid,
  input  logic [OPN_W-1:0]     seq_opn,
  input  logic [1:0]           seq_kind,
  input  logic                 seq_store,
  input  logic [1:0]           seq_eew,
  input  logic                 seq_cap_elem,
  input  logic [63:0]          seq_base,
  input  logic [63:0]          seq_stride,
  input  logic [3:0]           seq_overlap,

  // earlier operations that a broadcast one is apart from
  output logic                 seq_apart_valid,
  output logic [OPN_W-1:0]     seq_apart_opn,
  output logic [3:0]           seq_apart
);

  // A strided data store of stride s and width w writes bytes b + j*s + p,
  // with 0 <= p < w. Another of the same s and w from b' writes a byte of it
  // only if b' - b lies within w - 1 of a multiple of s, so the two write no
  // common byte when the remainder r of |b' - b| by |s| has w <= r <= |s| - w.
  // The remainder is taken in eight steps, so the test applies to strides of
  // magnitude 2w to 2048 and to starts less than 256 strides apart in one
  // aligned 512 KiB region. Two stores outside it stay ordered.
  localparam int STEPS = 8;
  localparam int DISTANCE_W = 19;
  localparam int STRIDE_W = 12;

  // Operation table, written at each broadcast
  logic [3:0]                  entry_fits;
  logic [3:0][1:0]             entry_eew;
  logic [3:0][STRIDE_W-1:0]    entry_stride;
  logic [3:0][63:0]            entry_base;

  // The broadcast operation's stride magnitude, and whether the test applies
  logic [STRIDE_W-1:0]         stride_magnitude;
  logic [STRIDE_W-1:0]         width;
  logic                        stride_short;
  logic                        fits;

  assign stride_short = seq_stride[63:STRIDE_W-1] == '0 || seq_stride[63:STRIDE_W-1] == '1;
  assign stride_magnitude = seq_stride[STRIDE_W-1] ? -seq_stride[STRIDE_W-1:0] : seq_stride[STRIDE_W-1:0];
  assign width = STRIDE_W'(1) << seq_eew;
  assign fits = seq_store && !seq_cap_elem && seq_kind == KIND_STRIDED && stride_short &&
                stride_magnitude >= (width << 1);

  always_ff @(posedge clk) begin
    if (!core_run) begin
      entry_fits <= '0;
    end else if (seq_valid) begin
      entry_fits[seq_opn] <= fits;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_valid) begin
      entry_eew[seq_opn] <= seq_eew;
      entry_stride[seq_opn] <= seq_stride[STRIDE_W-1:0];
      entry_base[seq_opn] <= seq_base;
    end
  end

  // Stage 1: pairs of the same stride, width and region, and the distance of their starts
  // The distance is taken both ways, so no negation follows the subtraction.
  logic [3:0][DISTANCE_W:0]    distance;
  logic [3:0][DISTANCE_W-1:0]  distance_back;
  logic [3:0]                  pair;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      distance[n] = {1'b0, seq_base[DISTANCE_W-1:0]} - {1'b0, entry_base[n][DISTANCE_W-1:0]};
      distance_back[n] = entry_base[n][DISTANCE_W-1:0] - seq_base[DISTANCE_W-1:0];
      pair[n] = fits && seq_overlap[n] && entry_fits[n] && entry_eew[n] == seq_eew &&
                entry_stride[n] == seq_stride[STRIDE_W-1:0] &&
                entry_base[n][63:DISTANCE_W] == seq_base[63:DISTANCE_W];
    end
  end

  // Stages 2 to 9 take one multiple of the stride each, from 2^7 down
  localparam int STAGES = STEPS;

  logic [STAGES-1:0]                   stage_valid;
  logic [STAGES-1:0][OPN_W-1:0]        stage_opn;
  logic [STAGES-1:0][3:0]              stage_pair;
  logic [STAGES-1:0][3:0][DISTANCE_W-1:0] stage_remainder;
  logic [STAGES-1:0][STRIDE_W-1:0]     stage_stride;
  logic [STAGES-1:0][STRIDE_W-1:0]     stage_width;
  logic [STAGES-1:0][3:0][DISTANCE_W-1:0] reduced;

  // Each step keeps the difference unless it borrows
  logic [STAGES-1:0][3:0][DISTANCE_W:0] difference;

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int n = 0; n < 4; n++) begin
        difference[stage][n] = {1'b0, stage_remainder[stage][n]} -
                               ((DISTANCE_W + 1)'(stage_stride[stage]) << (STEPS - 1 - stage));
        reduced[stage][n] = difference[stage][n][DISTANCE_W] ? stage_remainder[stage][n]
                                                               : difference[stage][n][DISTANCE_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], seq_valid && fits};
    end
  end

  always_ff @(posedge clk) begin
    stage_opn[0] <= seq_opn;
    stage_pair[0] <= pair;
    stage_stride[0] <= stride_magnitude;
    stage_width[0] <= width;
    for (int n = 0; n < 4; n++) begin
      stage_remainder[0][n] <= distance[n][DISTANCE_W] ? distance_back[n] : distance[n][DISTANCE_W-1:0];
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_opn[stage] <= stage_opn[stage - 1];
      stage_pair[stage] <= stage_pair[stage - 1];
      stage_stride[stage] <= stage_stride[stage - 1];
      stage_width[stage] <= stage_width[stage - 1];
      stage_remainder[stage] <= reduced[stage - 1];
    end
  end

  // Test the remainder after the last step
  logic [3:0]                  apart;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      apart[n] = stage_pair[STAGES-1][n] && reduced[STAGES-1][n] < DISTANCE_W'(stage_stride[STAGES-1]) &&
                 reduced[STAGES-1][n] >= DISTANCE_W'(stage_width[STAGES-1]) &&
                 reduced[STAGES-1][n] <= DISTANCE_W'(stage_stride[STAGES-1] - stage_width[STAGES-1]);
    end
  end

  // A number is broadcast again only once its operation is complete in
  // every lane, which takes more cycles than these stages, so the message
  // still names the operation that was broadcast.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      seq_apart_valid <= 1'b0;
    end else begin
      seq_apart_valid <= stage_valid[STAGES-1] && |apart;
    end
  end

  always_ff @(posedge clk) begin
    seq_apart_opn <= stage_opn[STAGES-1];
    seq_apart <= apart;
  end

endmodule
