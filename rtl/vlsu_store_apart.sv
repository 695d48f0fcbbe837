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
  localparam int DISTANCE_W = 20;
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

  // Stage 1: pairs of the same stride and width, and the distance of their starts
  logic [3:0][63:0]            distance;
  logic [3:0]                  distance_short;
  logic [3:0]                  pair;
  logic                        first_valid;
  logic [OPN_W-1:0]            first_opn;
  logic [3:0]                  first_pair;
  logic [3:0][DISTANCE_W-1:0]  first_distance;
  logic [STRIDE_W-1:0]         first_stride;
  logic [STRIDE_W-1:0]         first_width;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      distance[n] = seq_base - entry_base[n];
      distance_short[n] = distance[n][63:DISTANCE_W-1] == '0 || distance[n][63:DISTANCE_W-1] == '1;
      pair[n] = fits && seq_overlap[n] && entry_fits[n] && entry_eew[n] == seq_eew &&
                entry_stride[n] == seq_stride[STRIDE_W-1:0] && distance_short[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= seq_valid && fits;
    end
  end

  always_ff @(posedge clk) begin
    first_opn <= seq_opn;
    first_pair <= pair;
    first_stride <= stride_magnitude;
    first_width <= width;
    for (int n = 0; n < 4; n++) begin
      first_distance[n] <= distance[n][DISTANCE_W-1] ? -distance[n][DISTANCE_W-1:0] : distance[n][DISTANCE_W-1:0];
    end
  end

  // Stage 2: the upper half of the steps
  logic                        second_valid;
  logic [OPN_W-1:0]            second_opn;
  logic [3:0]                  second_pair;
  logic [3:0][DISTANCE_W-1:0]  second_remainder;
  logic [STRIDE_W-1:0]         second_stride;
  logic [STRIDE_W-1:0]         second_width;

  // Take the multiples of the stride from 2^(STEPS-1) down, half of them
  // in each of the stages 2 and 3
  logic [3:0][DISTANCE_W-1:0]  upper_remainder;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      upper_remainder[n] = first_distance[n];
      for (int k = STEPS - 1; k >= STEPS / 2; k--) begin
        if (upper_remainder[n] >= DISTANCE_W'(first_stride) << k) begin
          upper_remainder[n] = upper_remainder[n] - (DISTANCE_W'(first_stride) << k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_opn <= first_opn;
    second_pair <= first_pair;
    second_stride <= first_stride;
    second_width <= first_width;
    second_remainder <= upper_remainder;
  end

  // Stage 3: the lower half, and the remainder's test
  logic [3:0][DISTANCE_W-1:0]  remainder;
  logic [3:0]                  apart;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      remainder[n] = second_remainder[n];
      for (int k = STEPS / 2 - 1; k >= 0; k--) begin
        if (remainder[n] >= DISTANCE_W'(second_stride) << k) begin
          remainder[n] = remainder[n] - (DISTANCE_W'(second_stride) << k);
        end
      end
      apart[n] = second_pair[n] && remainder[n] < DISTANCE_W'(second_stride) &&
                 remainder[n] >= DISTANCE_W'(second_width) &&
                 remainder[n] <= DISTANCE_W'(second_stride - second_width);
    end
  end

  // A number is broadcast again only once its operation is complete in
  // every lane, which takes more cycles than these stages, so the message
  // still names the operation that was broadcast.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      seq_apart_valid <= 1'b0;
    end else begin
      seq_apart_valid <= second_valid && |apart;
    end
  end

  always_ff @(posedge clk) begin
    seq_apart_opn <= second_opn;
    seq_apart <= apart;
  end

endmodule
