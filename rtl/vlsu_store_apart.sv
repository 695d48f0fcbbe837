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
  // magnitude 2w to 2048 and to starts less than 256 strides and 2^19 bytes
  // apart. Two stores outside it stay ordered.
  localparam int STEPS = 8;
  localparam int DISTANCE_W = 19;
  localparam int STRIDE_W = 12;

  // Operation table, written at each broadcast
  // The stages read a store's own stride and width here by its number,
  // which is not broadcast again before its message has left.
  logic [3:0]                  entry_fits;
  logic [3:0][1:0]             entry_eew;
  logic [3:0]                  entry_negative;
  logic [3:0][STRIDE_W-1:0]    entry_magnitude;
  logic [3:0][63:0]            entry_base;

  // The broadcast operation's stride magnitude, and whether the test applies
  logic [STRIDE_W:0]           stride_magnitude;
  logic [STRIDE_W-1:0]         width;
  logic                        stride_short;
  logic                        fits;

  assign stride_short = seq_stride[63:STRIDE_W] == '0 || seq_stride[63:STRIDE_W] == '1;
  assign stride_magnitude = seq_stride[STRIDE_W] ? -seq_stride[STRIDE_W:0] : seq_stride[STRIDE_W:0];
  assign width = STRIDE_W'(1) << seq_eew;
  assign fits = seq_store && !seq_cap_elem && seq_kind == KIND_STRIDED && stride_short &&
                stride_magnitude <= (STRIDE_W + 1)'(2048) && stride_magnitude >= {1'b0, width << 1};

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
      entry_negative[seq_opn] <= seq_stride[STRIDE_W];
      entry_magnitude[seq_opn] <= stride_magnitude[STRIDE_W-1:0];
      entry_base[seq_opn] <= seq_base;
    end
  end

  // Stage 1: pairs of the same stride and width, and the distance of their starts
  // The distance is taken both ways in its low bits. Its upper bits are
  // compared, equal or one apart, without a carry chain (x + y is zero
  // exactly when x ^ y equals (x | y) << 1), so the full difference is
  // never formed.
  logic [3:0][DISTANCE_W:0]    distance;
  logic [3:0][DISTANCE_W-1:0]  distance_back;
  logic [3:0][63-DISTANCE_W:0] upper_new;
  logic [3:0][63-DISTANCE_W:0] upper_old;
  logic [3:0]                  upper_equal;
  logic [3:0]                  upper_above;
  logic [3:0]                  upper_below;
  logic [3:0]                  backward;
  logic [3:0]                  near;
  logic [3:0]                  pair;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      distance[n] = {1'b0, seq_base[DISTANCE_W-1:0]} - {1'b0, entry_base[n][DISTANCE_W-1:0]};
      distance_back[n] = entry_base[n][DISTANCE_W-1:0] - seq_base[DISTANCE_W-1:0];
      upper_new[n] = seq_base[63:DISTANCE_W];
      upper_old[n] = ~entry_base[n][63:DISTANCE_W];
      upper_equal[n] = seq_base[63:DISTANCE_W] == entry_base[n][63:DISTANCE_W];
      upper_above[n] = (upper_new[n] ^ upper_old[n]) == ((upper_new[n] | upper_old[n]) << 1);
      upper_below[n] = (~upper_new[n] ^ ~upper_old[n]) == ((~upper_new[n] | ~upper_old[n]) << 1);
      near[n] = upper_equal[n] || (upper_above[n] && distance[n][DISTANCE_W]) ||
                (upper_below[n] && !distance[n][DISTANCE_W]);
      backward[n] = upper_equal[n] ? distance[n][DISTANCE_W] : upper_below[n];
      pair[n] = fits && seq_overlap[n] && entry_fits[n] && entry_eew[n] == seq_eew &&
                entry_negative[n] == seq_stride[STRIDE_W] && entry_magnitude[n] == stride_magnitude[STRIDE_W-1:0] &&
                near[n];
    end
  end

  // Stages 2 to 9 take one multiple of the stride each, from 2^7 down
  // They carry three slots, slot r for operation number opn + 1 + r, since
  // a store is never paired with itself.
  localparam int STAGES = STEPS;
  localparam int SLOTS = 3;

  logic [STAGES-1:0]                   stage_valid;
  logic [STAGES-1:0][OPN_W-1:0]        stage_opn;
  logic [STAGES-1:0][SLOTS-1:0]        stage_pair;
  logic [STAGES-1:0][SLOTS-1:0][DISTANCE_W-1:0] stage_remainder;
  logic [STAGES-1:0][STRIDE_W-1:0]     stage_stride;
  logic [STAGES-1:0][STRIDE_W-1:0]     stage_width;
  logic [STAGES-1:0][SLOTS-1:0][DISTANCE_W-1:0] reduced;

  // Read each stage's stride and width from the table
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_stride[stage] = entry_magnitude[stage_opn[stage]];
      stage_width[stage] = STRIDE_W'(1) << entry_eew[stage_opn[stage]];
    end
  end

  // Each step keeps the difference unless it borrows
  logic [STAGES-1:0][SLOTS-1:0][DISTANCE_W:0] difference;

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int n = 0; n < SLOTS; n++) begin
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

  // Put the other numbers' distances into the slots
  logic [3:0][DISTANCE_W-1:0]  magnitude;
  logic [SLOTS-1:0][OPN_W-1:0] slot_opn;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      magnitude[n] = backward[n] ? distance_back[n] : distance[n][DISTANCE_W-1:0];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_opn[slot] = seq_opn + OPN_W'(slot + 1);
    end
  end

  always_ff @(posedge clk) begin
    stage_opn[0] <= seq_opn;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage_pair[0][slot] <= pair[slot_opn[slot]];
      stage_remainder[0][slot] <= magnitude[slot_opn[slot]];
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_opn[stage] <= stage_opn[stage - 1];
      stage_pair[stage] <= stage_pair[stage - 1];
      stage_remainder[stage] <= reduced[stage - 1];
    end
  end

  // Test the remainder after the last step, and return each slot to its number
  logic [SLOTS-1:0]            slot_apart;
  logic [3:0]                  apart;

  always_comb begin
    apart = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_apart[slot] = stage_pair[STAGES-1][slot] &&
                         reduced[STAGES-1][slot] < DISTANCE_W'(stage_stride[STAGES-1]) &&
                         reduced[STAGES-1][slot] >= DISTANCE_W'(stage_width[STAGES-1]) &&
                         reduced[STAGES-1][slot] <= DISTANCE_W'(stage_stride[STAGES-1] - stage_width[STAGES-1]);
      apart[stage_opn[STAGES-1] + OPN_W'(slot + 1)] = slot_apart[slot];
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
