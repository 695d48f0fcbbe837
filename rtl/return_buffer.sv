// Load return buffer

module return_buffer
  import vlsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  // sequence numbers given in E4, in element order per slot
  input  logic [1:0]             alloc_valid,
  input  logic [1:0][7:0]        alloc_be,
  input  logic [1:0]             alloc_tag,
  input  logic [1:0][ELEM_W-1:0] alloc_elem,
  input  logic [1:0][OPN_W-1:0]  alloc_opn,
  output logic [1:0][5:0]        alloc_seq,
  output logic [1:0]             alloc_space,

  // L1 read data, already at register byte positions
  input  logic [1:0]             write_valid,
  input  logic [1:0]             write_mark,
  input  logic [1:0][5:0]        write_seq,
  input  logic [1:0][63:0]       write_data,

  // both halves of a capability element are in
  input  logic [1:0]             pair_mark,
  input  logic [1:0][1:0][5:0]   pair_seq,

  // tag of a replayed capability element
  input  logic                   retag_valid,
  input  logic [1:0][5:0]        retag_seq,
  input  logic                   retag_tag,

  // beats toward the register file
  output logic [1:0]             vrf_out_valid,
  output logic [127:0]           vrf_out_data,
  output logic [15:0]            vrf_out_be,
  output logic [1:0]             vrf_out_tag,
  output logic [3:0]             vrf_out_opn,
  output logic [21:0]            vrf_out_elem,

  // beats sent, for completion counts
  output logic [1:0]             beat_valid,
  output logic [1:0][OPN_W-1:0]  beat_opn
);

  // Sequence numbers in flight per slot
  // The window covers a hit latency of REQ_ENTRIES/2 and four cycles of port
  // and read stages around it, which the gather rate needs, and no more,
  // since every entry keeps its beat fields in flops.
  localparam int WINDOW = 2 ** $clog2(REQ_ENTRIES / 2 + 4);
  localparam int WINDOW_W = $clog2(WINDOW);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot

    logic [5:0]              allocate_pointer;
    logic [5:0]              read_pointer;
    logic [WINDOW-1:0]       arrived;
    logic [WINDOW-1:0][7:0]  entry_be;
    logic [WINDOW-1:0]       entry_tag;
    logic [WINDOW-1:0][ELEM_W-1:0] entry_elem;
    logic [WINDOW-1:0][OPN_W-1:0]  entry_opn;
    logic [5:0]              in_flight;
    logic [WINDOW_W-1:0]     read_entry;
    logic                    read_now;

    // Write registers at the macro
    logic                    write_enable;
    logic [5:0]              write_address;
    logic [63:0]             write_word;

    // Read registers at the macro
    logic                    read_enable;
    logic [5:0]              read_address;
    logic [63:0]             read_word;

    // Beat fields waiting for the macro read
    logic                    stage_valid [2];
    logic [7:0]              stage_be [2];
    logic                    stage_tag [2];
    logic [ELEM_W-1:0]       stage_elem [2];
    logic [OPN_W-1:0]        stage_opn [2];

    assign in_flight = allocate_pointer - read_pointer;
    assign alloc_space[slot] = in_flight < 6'(WINDOW);
    assign alloc_seq[slot] = allocate_pointer;
    assign read_entry = read_pointer[WINDOW_W-1:0];
    assign read_now = (in_flight != 6'd0) && arrived[read_entry];

    // Allocate in order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocate_pointer <= '0;
      end else if (alloc_valid[slot]) begin
        allocate_pointer <= allocate_pointer + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid[slot]) begin
        entry_be[allocate_pointer[WINDOW_W-1:0]] <= alloc_be[slot];
        entry_tag[allocate_pointer[WINDOW_W-1:0]] <= alloc_tag[slot];
        entry_elem[allocate_pointer[WINDOW_W-1:0]] <= alloc_elem[slot];
        entry_opn[allocate_pointer[WINDOW_W-1:0]] <= alloc_opn[slot];
      end
      if (retag_valid) begin
        entry_tag[retag_seq[slot][WINDOW_W-1:0]] <= retag_tag;
      end
    end

    // Mark data as its write is registered, since the macro write lands a cycle before any read of it
    logic [WINDOW-1:0] set_entries;
    logic [WINDOW-1:0] clear_entries;

    assign set_entries = (write_valid[slot] && write_mark[slot] ? WINDOW'(1) << write_seq[slot][WINDOW_W-1:0] : '0) |
                         (pair_mark[0] ? WINDOW'(1) << pair_seq[0][slot][WINDOW_W-1:0] : '0) |
                         (pair_mark[1] ? WINDOW'(1) << pair_seq[1][slot][WINDOW_W-1:0] : '0);
    assign clear_entries = read_now ? WINDOW'(1) << read_entry : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= '0;
      end else begin
        arrived <= (arrived & ~clear_entries) | set_entries;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= write_valid[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid[slot]) begin
        write_address <= write_seq[slot];
        write_word <= write_data[slot];
      end
    end

    // Read in sequence order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        read_enable <= 1'b0;
      end else begin
        read_enable <= read_now;
        if (read_now) begin
          read_pointer <= read_pointer + 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_now) begin
        read_address <= read_pointer;
      end
    end

    rf_64x64 u_data (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word)
    );

    // Carry beat fields alongside the macro read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[0] <= 1'b0;
        stage_valid[1] <= 1'b0;
      end else begin
        stage_valid[0] <= read_now;
        stage_valid[1] <= stage_valid[0];
      end
    end

    always_ff @(posedge clk) begin
      if (read_now) begin
        stage_be[0] <= entry_be[read_entry];
        stage_tag[0] <= entry_tag[read_entry];
        stage_elem[0] <= entry_elem[read_entry];
        stage_opn[0] <= entry_opn[read_entry];
      end
      if (stage_valid[0]) begin
        stage_be[1] <= stage_be[0];
        stage_tag[1] <= stage_tag[0];
        stage_elem[1] <= stage_elem[0];
        stage_opn[1] <= stage_opn[0];
      end
    end

    // Register the beat, so the macro's output stays inside the lane
    logic              beat_out;
    logic [63:0]       beat_data;
    logic [7:0]        beat_be;
    logic              beat_tag;
    logic [OPN_W-1:0]  beat_number;
    logic [ELEM_W-1:0] beat_elem;

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        beat_out <= 1'b0;
      end else begin
        beat_out <= stage_valid[1];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[1]) begin
        beat_data <= read_word;
        beat_be <= stage_be[1];
        beat_tag <= stage_tag[1];
        beat_number <= stage_opn[1];
        beat_elem <= stage_elem[1];
      end
    end

    assign vrf_out_valid[slot] = beat_out;
    assign vrf_out_data[slot*64 +: 64] = beat_data;
    assign vrf_out_be[slot*8 +: 8] = beat_be;
    assign vrf_out_tag[slot] = beat_tag;
    assign vrf_out_opn[slot*2 +: 2] = beat_number;
    assign vrf_out_elem[slot*11 +: 11] = beat_elem;

    assign beat_valid[slot] = beat_out;
    assign beat_opn[slot] = beat_number;

  end

endmodule
