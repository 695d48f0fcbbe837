// Top reset bench

`timescale 1ns/1ps

module vlsu_reset_tb;

  localparam real PERIOD = 1.25;
  localparam real SCAN_PERIOD = 5.0;
  localparam int RESET_CYCLES = 80;
  localparam int WINDOW_CYCLES = 64;
  localparam int PORTS = 16;
  localparam int CHAINS = 320;

  int unknown = 0;
  int wrong = 0;
  int checked = 0;

  // Clocks, resets and scan, held in functional mode
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic clk_div_phase;
  logic tc_active;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Issue, idle
  logic iss_valid = 1'b0;
  logic iss_ready;
  logic [1:0] iss_kind = '0;
  logic iss_store = 1'b0;
  logic [1:0] iss_eew = '0;
  logic iss_cap_elem = 1'b0;
  logic iss_masked = 1'b0;
  logic iss_fof = 1'b0;
  logic [10:0] iss_vl = '0;
  logic [63:0] iss_stride = '0;
  logic [127:0] iss_cap = '0;
  logic iss_cap_tag = 1'b0;
  logic iss_cpl_valid;
  logic [10:0] iss_cpl_vl;
  logic iss_cpl_fault;
  logic [3:0] iss_cpl_cause;
  logic [10:0] iss_cpl_elem;

  // Register file, idle
  logic [PORTS-1:0] vrf_in_valid = '0;
  logic [PORTS-1:0] vrf_in_ready;
  logic [PORTS*64-1:0] vrf_in_index = '0;
  logic [PORTS*64-1:0] vrf_in_data = '0;
  logic [PORTS*8-1:0] vrf_in_mask = '0;
  logic [PORTS-1:0] vrf_in_tag = '0;
  logic [PORTS-1:0] vrf_out_valid;
  logic [PORTS*64-1:0] vrf_out_data;
  logic [PORTS*8-1:0] vrf_out_be;
  logic [PORTS-1:0] vrf_out_tag;
  logic [PORTS*2-1:0] vrf_out_opn;
  logic [PORTS*11-1:0] vrf_out_elem;

  // L1, idle and ready
  logic [PORTS-1:0] l1_req_valid;
  logic [PORTS-1:0] l1_req_ready = '1;
  logic [PORTS*64-1:0] l1_req_addr;
  logic [PORTS-1:0] l1_req_we;
  logic [PORTS*8-1:0] l1_req_be;
  logic [PORTS*64-1:0] l1_req_wdata;
  logic [PORTS*4-1:0] l1_req_id;
  logic [PORTS-1:0] l1_req_gen;
  logic [PORTS-1:0] l1_req_pair;
  logic [PORTS-1:0] l1_rsp_valid = '0;
  logic [PORTS*4-1:0] l1_rsp_id = '0;
  logic [PORTS-1:0] l1_rsp_gen = '0;
  logic [PORTS*64-1:0] l1_rsp_rdata = '0;

  // Tag controller, idle and ready
  logic tc_req_valid;
  logic tc_req_ready = 1'b1;
  logic [1:0] tc_req_kind;
  logic [42:0] tc_req_line;
  logic [63:0] tc_req_mask;
  logic [63:0] tc_req_value;
  logic tc_req_gen;
  logic tc_rsp_valid = 1'b0;
  logic tc_rsp_ready;
  logic [1:0] tc_rsp_kind = '0;
  logic [42:0] tc_rsp_line = '0;
  logic [63:0] tc_rsp_data = '0;
  logic tc_rsp_gen = 1'b0;

  // AXI4-Lite, idle and ready for responses
  logic ctl_awvalid = 1'b0;
  logic ctl_awready;
  logic [11:0] ctl_awaddr = '0;
  logic ctl_wvalid = 1'b0;
  logic ctl_wready;
  logic [31:0] ctl_wdata = '0;
  logic [3:0] ctl_wstrb = '0;
  logic ctl_bvalid;
  logic ctl_bready = 1'b1;
  logic [1:0] ctl_bresp;
  logic ctl_arvalid = 1'b0;
  logic ctl_arready;
  logic [11:0] ctl_araddr = '0;
  logic ctl_rvalid;
  logic ctl_rready = 1'b1;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;

  vlsu dut (.*);

  always #(PERIOD / 2) clk = ~clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Report the unknown bits of one output
  task automatic known(input string name, input logic [PORTS*11-1:0] value, input int width, input int cycle);
    string bits = "";
    checked++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        bits = {bits, bits == "" ? "" : ",", $sformatf("%0d", bit_index)};
      end
    end
    if (bits != "") begin
      $display("UNKNOWN %0d %s %s", cycle, name, bits);
    end
  endtask

  // Report the bits of one output that differ from their level in reset
  task automatic level(input string name, input logic [PORTS-1:0] value, input logic expected, input int width,
                       input int remaining);
    string bits = "";
    checked++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== expected) begin
        wrong++;
        bits = {bits, bits == "" ? "" : ",", $sformatf("%0d", bit_index)};
      end
    end
    if (bits != "") begin
      $display("WRONG %0d %s bits %s are not %b %0d cycles before release", remaining, name, bits, expected, remaining);
    end
  endtask

  // Check every control output once per cycle, midway between edges
  task automatic check_known(input int cycle);
    known("clk_div_phase", clk_div_phase, 1, cycle);
    known("tc_active", tc_active, 1, cycle);
    known("iss_ready", iss_ready, 1, cycle);
    known("iss_cpl_valid", iss_cpl_valid, 1, cycle);
    known("iss_cpl_fault", iss_cpl_fault, 1, cycle);
    known("vrf_in_ready", vrf_in_ready, PORTS, cycle);
    known("vrf_out_valid", vrf_out_valid, PORTS, cycle);
    known("l1_req_valid", l1_req_valid, PORTS, cycle);
    known("tc_req_valid", tc_req_valid, 1, cycle);
    known("tc_rsp_ready", tc_rsp_ready, 1, cycle);
    known("ctl_awready", ctl_awready, 1, cycle);
    known("ctl_wready", ctl_wready, 1, cycle);
    known("ctl_bvalid", ctl_bvalid, 1, cycle);
    known("ctl_arready", ctl_arready, 1, cycle);
    known("ctl_rvalid", ctl_rvalid, 1, cycle);
  endtask

  // Check the levels that the specification gives while both domains are in reset
  task automatic check_in_reset(input int remaining);
    level("iss_ready", iss_ready, 1'b0, 1, remaining);
    level("iss_cpl_valid", iss_cpl_valid, 1'b0, 1, remaining);
    level("vrf_in_ready", vrf_in_ready, 1'b0, PORTS, remaining);
    level("vrf_out_valid", vrf_out_valid, 1'b0, PORTS, remaining);
    level("l1_req_valid", l1_req_valid, 1'b0, PORTS, remaining);
    level("tc_req_valid", tc_req_valid, 1'b0, 1, remaining);
    level("tc_rsp_ready", tc_rsp_ready, 1'b0, 1, remaining);
    level("tc_active", tc_active, 1'b0, 1, remaining);
    level("clk_div_phase", clk_div_phase, 1'b1, 1, remaining);
    level("ctl_awready", ctl_awready, 1'b0, 1, remaining);
    level("ctl_wready", ctl_wready, 1'b0, 1, remaining);
    level("ctl_bvalid", ctl_bvalid, 1'b0, 1, remaining);
    level("ctl_arready", ctl_arready, 1'b0, 1, remaining);
    level("ctl_rvalid", ctl_rvalid, 1'b0, 1, remaining);
  endtask

  // Capability of the bench's data region, from the test vectors
  logic [263:0] cap_table [0:15];
  int cycle = 0;
  int resets = 0;
  bit traffic = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Offer unit-stride loads and stores back to back while traffic runs
  // Every register-file input beat is valid and known, so stores always
  // find their data.
  always @(posedge clk) begin
    if (iss_valid && iss_ready === 1'b1) begin
      iss_store <= ~iss_store;
    end
    iss_valid <= traffic;
    iss_kind <= 2'd0;
    iss_eew <= 2'd3;
    iss_vl <= 11'd16;
    iss_cap <= cap_table[0][263:136];
    iss_cap_tag <= cap_table[0][135];
    vrf_in_valid <= {PORTS{traffic}};
    vrf_in_mask <= '1;
    for (int port = 0; port < PORTS; port++) begin
      vrf_in_data[64*port +: 64] <= 64'h0123_4567_89AB_CDEF ^ 64'(cycle);
    end
  end

  // Answer every L1 request three cycles after acceptance, data a cycle later
  logic [PORTS-1:0]       accepted [4];
  logic [PORTS*4-1:0]     accepted_id [4];
  logic [PORTS-1:0]       accepted_gen [4];

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      accepted[0][port] <= l1_req_valid[port] === 1'b1 && l1_req_ready[port];
    end
    accepted_id[0] <= l1_req_id;
    accepted_gen[0] <= l1_req_gen;
    for (int stage = 1; stage < 4; stage++) begin
      accepted[stage] <= accepted[stage - 1];
      accepted_id[stage] <= accepted_id[stage - 1];
      accepted_gen[stage] <= accepted_gen[stage - 1];
    end
    l1_rsp_valid <= accepted[2];
    l1_rsp_id <= accepted_id[2];
    l1_rsp_gen <= accepted_gen[2];
    for (int port = 0; port < PORTS; port++) begin
      l1_rsp_rdata[64*port +: 64] <= accepted[3][port] ? {2{32'(cycle)}} : '0;
    end
  end

  // Answer a MISS with a fill of zero tags and a WRITE with its acknowledgement
  logic [1:0]  answer_kind [$];
  logic [42:0] answer_line [$];
  logic        answer_gen [$];

  always @(posedge clk) begin
    if (tc_rsp_valid && tc_rsp_ready === 1'b1) begin
      tc_rsp_valid <= 1'b0;
    end
    if (tc_req_valid === 1'b1 && tc_req_ready && tc_req_kind != 2'd2) begin
      answer_kind.push_back(tc_req_kind == 2'd0 ? 2'd0 : 2'd2);
      answer_line.push_back(tc_req_line);
      answer_gen.push_back(tc_req_gen);
    end
    if ((!tc_rsp_valid || tc_rsp_ready === 1'b1) && answer_kind.size() > 0) begin
      tc_rsp_valid <= 1'b1;
      tc_rsp_kind <= answer_kind.pop_front();
      tc_rsp_line <= answer_line.pop_front();
      tc_rsp_gen <= answer_gen.pop_front();
      tc_rsp_data <= '0;
    end
  end

  // Check that the generation changes at each short core reset
  // The first request after the release must not carry the generation of
  // the last request before it.
  logic last_gen = 1'bx;
  bit   first_after = 1'b0;

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (l1_req_valid[port] === 1'b1 && l1_req_ready[port]) begin
        if (first_after && l1_req_gen[port] === last_gen) begin
          wrong++;
          $display("WRONG 0 l1_req_gen first request after reset %0d carries generation %b, as before it", resets,
                   last_gen);
        end
        first_after = 1'b0;
        last_gen = l1_req_gen[port];
      end
    end
  end

  // Report an unknown generation on a valid request
  task automatic check_generation(input int cycle);
    for (int port = 0; port < PORTS; port++) begin
      if (l1_req_valid[port] === 1'b1) known($sformatf("l1_req_gen[%0d]", port), l1_req_gen[port], 1, cycle);
    end
    if (tc_req_valid === 1'b1) known("tc_req_gen", tc_req_gen, 1, cycle);
  endtask

  // Watch the outputs for a window after a release
  task automatic watch(input string what);
    $display("reset sim: %s released at %0t ps, checking %0d cycles under traffic", what, $time, WINDOW_CYCLES);
    for (int window = 0; window < WINDOW_CYCLES; window++) begin
      @(negedge clk);
      check_known(window);
      check_generation(window);
    end
  endtask

  // Assert the given resets for a few cycles in mid-traffic and release them
  task automatic pulse(input bit core, input bit control, input int cycles, input string what);
    @(negedge clk);
    resets++;
    if (core) rst_n = 1'b0;
    if (control) ctl_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    first_after = core;
    watch(what);
  endtask

  initial begin
    $readmemh("tests/cases/caps.hex", cap_table);
    if (cap_table[0][135] !== 1'b1) begin
      $display("reset sim: capability 0 not found or untagged in tests/cases/caps.hex");
      wrong++;
    end
    $display("reset sim: vlsu, rst_n and ctl_rst_n low for %0d cycles from an unknown start", RESET_CYCLES);

    // Leave the synchronizers and the divider a few cycles to settle
    repeat (RESET_CYCLES - 4) @(negedge clk);
    for (int remaining = 4; remaining > 0; remaining--) begin
      @(negedge clk);
      check_in_reset(remaining);
    end

    // Release both resets between clock edges, as at power-up, with traffic
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    traffic = 1'b1;
    watch("power-up reset of both domains");

    // Short resets in mid-traffic, each followed by traffic
    pulse(1'b1, 1'b0, 4, "core reset of 4 cycles");
    pulse(1'b1, 1'b1, 4, "reset of both domains for 4 cycles");
    pulse(1'b0, 1'b1, 3, "control reset of 3 cycles");
    @(negedge clk);
    ctl_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    ctl_rst_n = 1'b1;
    pulse(1'b1, 1'b0, 3, "core reset a cycle after a control reset");

    $display("reset sim: %0d output checks, %0d unknown bits, %0d wrong levels or generations", checked, unknown,
             wrong);
    if (unknown == 0 && wrong == 0) begin
      $display("RESET SIM PASS vlsu");
    end else begin
      $display("RESET SIM FAIL vlsu");
    end
    $finish;
  end

endmodule
