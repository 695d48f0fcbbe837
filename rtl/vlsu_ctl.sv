// Control and status registers

module vlsu_ctl
  import vlsu_pkg::*;
(
  input  logic              clk,
  input  logic              ctl_clk,
  input  logic              core_run,
  input  logic              ctl_run,
  input  logic              ctl_phase,

  input  logic              ctl_awvalid,
  output logic              ctl_awready,
  input  logic [11:0]       ctl_awaddr,
  input  logic              ctl_wvalid,
  output logic              ctl_wready,
  input  logic [31:0]       ctl_wdata,
  input  logic [3:0]        ctl_wstrb,
  output logic              ctl_bvalid,
  input  logic              ctl_bready,
  output logic [1:0]        ctl_bresp,
  input  logic              ctl_arvalid,
  output logic              ctl_arready,
  input  logic [11:0]       ctl_araddr,
  output logic              ctl_rvalid,
  input  logic              ctl_rready,
  output logic [31:0]       ctl_rdata,
  output logic [1:0]        ctl_rresp,

  output logic              enable,
  output logic              flush_request,
  input  logic              busy,
  input  logic              flush_pending,
  input  logic              completion_valid,
  input  logic              completion_fault,
  input  logic [3:0]        completion_cause,
  input  logic [ELEM_W-1:0] completion_elem,
  input  logic [31:0]       tag_misses
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_FAULT = 10'h002;
  localparam logic [9:0] WORD_OPS = 10'h003;
  localparam logic [9:0] WORD_FAULTS = 10'h004;
  localparam logic [9:0] WORD_TAG_MISSES = 10'h005;
  localparam logic [9:0] WORD_ID = 10'h006;
  localparam logic [31:0] ID_VALUE = 32'h564C5355;

  logic              control_active;
  logic              address_held;
  logic [9:0]        write_word;
  logic              data_held;
  logic [1:0]        write_data;
  logic              write_strobe;
  logic              write_response;
  logic              read_response;
  logic [31:0]       read_data;
  logic [31:0]       read_value;
  logic              write_now;
  logic              control_enable;
  logic              flush_write;
  logic              fault_clear_write;
  logic              fault_clear;
  logic              fault_valid;
  logic [3:0]        fault_cause;
  logic [ELEM_W-1:0] fault_elem;
  logic [31:0]       operation_count;
  logic [31:0]       fault_count;

  // Hold handshake outputs low in reset
  // The synchronizer output is a clk register. A ctl_clk copy gates the
  // outputs to keep the clk to ctl_clk path off the output budget.
  always_ff @(posedge ctl_clk) begin
    control_active <= ctl_run;
  end

  // Write channels
  assign ctl_awready = ~address_held & control_active;
  assign ctl_wready = ~data_held & control_active;
  assign ctl_bvalid = write_response & control_active;
  assign ctl_bresp = 2'b00;
  assign write_now = address_held & data_held & ~write_response;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_run) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (ctl_awvalid && ctl_awready) begin
        address_held <= 1'b1;
      end else if (write_now) begin
        address_held <= 1'b0;
      end

      if (ctl_wvalid && ctl_wready) begin
        data_held <= 1'b1;
      end else if (write_now) begin
        data_held <= 1'b0;
      end

      if (write_now) begin
        write_response <= 1'b1;
      end else if (ctl_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Hold the address and the only writable bits, all in byte 0
  always_ff @(posedge ctl_clk) begin
    if (ctl_awvalid && ctl_awready) begin
      write_word <= ctl_awaddr[11:2];
    end
    if (ctl_wvalid && ctl_wready) begin
      write_data <= ctl_wdata[1:0];
      write_strobe <= ctl_wstrb[0];
    end
  end

  // Register writes
  always_ff @(posedge ctl_clk) begin
    if (!ctl_run) begin
      control_enable <= 1'b1;
      flush_write <= 1'b0;
      fault_clear_write <= 1'b0;
    end else begin
      flush_write <= 1'b0;
      fault_clear_write <= 1'b0;
      if (write_now && write_strobe) begin
        if (write_word == WORD_CTRL) begin
          control_enable <= write_data[0];
          flush_write <= write_data[1];
        end
        if (write_word == WORD_FAULT) begin
          fault_clear_write <= write_data[0];
        end
      end
    end
  end

  // Read channel
  assign ctl_arready = ~read_response & control_active;
  assign ctl_rvalid = read_response & control_active;
  assign ctl_rresp = 2'b00;
  assign ctl_rdata = read_data;

  always_comb begin
    case (ctl_araddr[11:2])
      WORD_CTRL: read_value = {31'd0, control_enable};
      WORD_STATUS: read_value = {30'd0, flush_pending | (flush_write & core_run), busy};
      WORD_FAULT: read_value = {5'd0, fault_elem, 8'd0, fault_cause, 3'd0, fault_valid};
      WORD_OPS: read_value = operation_count;
      WORD_FAULTS: read_value = fault_count;
      WORD_TAG_MISSES: read_value = tag_misses;
      WORD_ID: read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_run) begin
      read_response <= 1'b0;
    end else if (ctl_arvalid && ctl_arready) begin
      read_response <= 1'b1;
    end else if (ctl_rready) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_arvalid && ctl_arready) begin
      read_data <= read_value;
    end
  end

  // Hand control requests to the clk domain
  // A request register holds for one ctl_clk period of two clk cycles and
  // is taken only in the first of them.
  assign flush_request = flush_write & ctl_phase & core_run;
  assign fault_clear = fault_clear_write & ctl_phase;

  always_ff @(posedge clk) begin
    enable <= control_enable;
  end

  // Fault status
  always_ff @(posedge clk) begin
    if (!core_run) begin
      fault_valid <= 1'b0;
    end else if (completion_valid && completion_fault && (fault_clear || !fault_valid)) begin
      fault_valid <= 1'b1;
    end else if (fault_clear) begin
      fault_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      fault_cause <= CAUSE_NONE;
      fault_elem <= '0;
    end else if (completion_valid && completion_fault && (fault_clear || !fault_valid)) begin
      fault_cause <= completion_cause;
      fault_elem <= completion_elem;
    end else if (fault_clear) begin
      fault_cause <= CAUSE_NONE;
      fault_elem <= '0;
    end
  end

  // Counters
  vlsu_counter u_operations (
    .clk  (clk),
    .clear(!core_run),
    .count(completion_valid),
    .value(operation_count)
  );

  vlsu_counter u_faults (
    .clk  (clk),
    .clear(!core_run),
    .count(completion_valid & completion_fault),
    .value(fault_count)
  );

endmodule
