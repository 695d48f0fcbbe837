// Top scan shift bench

`timescale 1ns/1ps

module vlsu_shift_tb;

  parameter int CHAINS = 320;
  parameter int SLOTS = 512;
  localparam real TICK = 5.0;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [SLOTS];
  string stimulus_file;
  string samples_file;
  int samples;

  // Core clock stopped and both resets held; other functional inputs float
  vlsu dut (
    .clk      (1'b0),
    .rst_n    (1'b0),
    .ctl_rst_n(1'b0),
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The unit divides scan_clk into its four phases
  always #(TICK / 2) scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", samples_file)) begin
      $display("scan shift: bench needs +stimulus= and +samples=");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    samples = $fopen(samples_file, "w");

    // Enter shift mode and let the phase generator leave its reset
    repeat (4) @(negedge scan_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (16) @(negedge scan_clk);

    // Sample every chain on each scan_clk cycle, and drive a new bit at each slot
    $display("scan shift: shifting %0d chains for %0d slots of 20 ns", CHAINS, SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int step = 0; step < 4; step++) begin
        @(negedge scan_clk);
        $fdisplay(samples, "%b", scan_out);
        if (step == 0) begin
          scan_in = stimulus[slot];
        end
      end
    end
    $fclose(samples);
    $display("scan shift: bench done at %0t ps", $time);
    $finish;
  end

endmodule
