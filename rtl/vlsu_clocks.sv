// Clocks and resets

module vlsu_clocks
  import vlsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ctl_rst_n,
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  output logic [NUM_LANES-1:0] lane_clk,
  output logic [3:0]           group_clk,
  output logic                 ctl_clk,
  output logic                 clk_div_phase,
  output logic                 core_run,
  output logic [NUM_LANES-1:0] port_run,
  output logic                 ctl_run,
  output logic                 generation
);

  logic        scan_run;
  logic [3:0]  scan_phase;
  logic        divide;
  logic        divide_enable;
  logic        core_run_last;
  logic [63:0] reset_length;

  // Scan phase generator
  cell_reset_sync u_scan_reset (
    .clk        (scan_clk),
    .reset_in_n (scan_mode),
    .reset_out_n(scan_run)
  );

  // Phases 2 and 3 are flops of their own, equal to the inverse of phases 0
  // and 1, to make every phase a register output for the clock definitions.
  // These flops are not scanned.
  always_ff @(posedge scan_clk or negedge scan_run) begin
    if (!scan_run) begin
      scan_phase <= 4'b1100;
    end else begin
      scan_phase[0] <= ~scan_phase[1];
      scan_phase[1] <= scan_phase[0];
      scan_phase[2] <= scan_phase[1];
      scan_phase[3] <= ~scan_phase[0];
    end
  end

  // Clock muxes
  for (genvar group = 0; group < 4; group++) begin : g_group
    cell_clock_mux u_mux (
      .clk0   (clk),
      .clk1   (scan_phase[group]),
      .select (scan_mode),
      .clk_out(group_clk[group])
    );
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    cell_clock_mux u_mux (
      .clk0   (clk),
      .clk1   (scan_phase[lane % 4]),
      .select (scan_mode),
      .clk_out(lane_clk[lane])
    );
  end

  // Reset synchronizers
  cell_reset_sync u_core_reset (
    .clk        (group_clk[0]),
    .reset_in_n (rst_n),
    .reset_out_n(core_run)
  );

  // Port gates of each lane
  // Each lane's register-file and L1 handshake outputs are gated by a
  // synchronizer of their own, which the placer keeps beside that lane's
  // ports, rather than by core_run from the spine's centre, which reached
  // the die's ends 106 ps late at placement (runs/top_route_4.rst). Three
  // flops release the gates no earlier than core_run releases the lane.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_port
    cell_reset_sync3 u_port_reset (
      .clk        (group_clk[0]),
      .reset_in_n (rst_n),
      .reset_out_n(port_run[lane])
    );
  end

  cell_reset_sync u_ctl_reset (
    .clk        (group_clk[0]),
    .reset_in_n (ctl_rst_n),
    .reset_out_n(ctl_run)
  );

  // Control clock divider
  always_ff @(posedge group_clk[0]) begin
    if (!ctl_run) begin
      divide <= 1'b0;
    end else begin
      divide <= ~divide;
    end
  end

  // The gate passes every clk edge while the control domain is in reset,
  // for its registers to take their synchronous reset.
  assign divide_enable = divide | ~ctl_run;

  cell_clock_gate u_ctl_gate (
    .clk        (group_clk[0]),
    .enable     (divide_enable),
    .test_enable(scan_mode),
    .gated_clk  (ctl_clk)
  );

  // Mark the cycle in which ctl_clk rises
  always_ff @(posedge group_clk[0]) begin
    clk_div_phase <= divide_enable;
  end

  // Reset generation
  always_ff @(posedge group_clk[0]) begin
    core_run_last <= core_run;
  end

  // Count the cycles of a core reset up to 64
  // Ones are shifted in so that the count takes a value during the first
  // reset after power-up, when every other register here is unknown.
  always_ff @(posedge group_clk[0]) begin
    if (core_run) begin
      reset_length <= '0;
    end else begin
      reset_length <= {reset_length[62:0], 1'b1};
    end
  end

  // Toggle the generation at each release of a short core reset
  // Requests of either value can be out at a short reset, so only toggling
  // keeps responses to them from being taken afterwards. A reset of 64
  // cycles or more clears it instead, which gives it a value after power-up.
  // Nothing may be out then, an integration rule.
  always_ff @(posedge group_clk[0]) begin
    if (core_run && !core_run_last) begin
      generation <= reset_length[63] ? 1'b0 : ~generation;
    end
  end

endmodule
