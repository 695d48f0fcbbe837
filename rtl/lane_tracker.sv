// L1 request tracking

module lane_tracker
  import vlsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    generation,

  // two idle entries, and the responses that free their entry in this cycle
  output logic [1:0]              free_valid,
  output logic [1:0][ENTRY_W-1:0] free_id,
  output logic [1:0]              recycle,
  output logic                    recycle_pair,

  // entries taken as requests are first offered, one for a capability pair
  input  logic [1:0]              take_valid,
  input  logic [1:0][ENTRY_W-1:0] take_id,
  input  logic                    take_pair,
  input  logic [1:0]              take_load,
  input  logic [1:0]              take_set_tag,
  input  logic [1:0]              take_tag_read,
  input  logic [1:0][OPN_W-1:0]   take_opn,
  input  logic [1:0][5:0]         take_seq,
  input  logic [1:0][2:0]         take_rotate,
  input  logic [1:0][48:0]        take_granule,
  input  logic [1:0]              take_stale,

  // responses, one port per slot
  input  logic [1:0]              rsp_valid,
  input  logic [1:0][ENTRY_W-1:0] rsp_id,
  input  logic [1:0]              rsp_gen,
  input  logic [1:0][63:0]        rsp_rdata,

  // load data toward the return buffer
  output logic [1:0]              write_valid,
  output logic [1:0]              write_mark,
  output logic [1:0][5:0]         write_seq,
  output logic [1:0][63:0]        write_data,
  output logic [1:0]              pair_mark,
  output logic [1:0][1:0][5:0]    pair_seq,

  // completed writes
  output logic [1:0]              store_done,
  output logic [1:0][OPN_W-1:0]   store_opn,
  output logic [1:0]              set_tag_done,

  // invalidation marks capability loads of the line for replay
  input  logic                    invalidate_valid,
  input  logic [LINE_W-1:0]       invalidate_line,

  // replayed capability loads
  output logic                    replay_valid,
  output logic [ENTRY_W-1:0]      replay_id,
  output logic [1:0][5:0]         replay_seq,
  output logic [48:0]             replay_granule,
  input  logic                    replay_take,
  input  logic                    replay_sent
);

  localparam int ENTRIES = REQ_ENTRIES;
  localparam int INDEX_W = $clog2(ENTRIES);

  function automatic logic [INDEX_W-1:0] index(input logic [ENTRY_W-1:0] id);
    index = INDEX_W'(id);
  endfunction

  // Entry states
  // A capability load marked for replay waits in HELD for its new lookup.
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    HELD,
    REISSUE
  } entry_state_t;

  entry_state_t                   state [ENTRIES];
  logic [1:0]                     waiting [ENTRIES];
  logic [ENTRIES-1:0]             pair;
  logic [ENTRIES-1:0]             load;
  logic [ENTRIES-1:0]             set_tag;
  logic [ENTRIES-1:0]             tag_read;
  logic [ENTRIES-1:0]             replay;
  logic [OPN_W-1:0]               opn [ENTRIES];
  logic [1:0][5:0]                seq [ENTRIES];
  logic [1:0][2:0]                rotate [ENTRIES];
  logic [48:0]                    granule [ENTRIES];

  logic [1:0]                     rsp_live;
  logic [1:0]                     answered [ENTRIES];
  logic [ENTRIES-1:0]             complete;
  logic [ENTRIES-1:0]             freed;
  logic [ENTRIES-1:0]             available;

  // Accept responses of this generation for halves still out
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      answered[entry] = 2'b00;
    end
    for (int p = 0; p < 2; p++) begin
      rsp_live[p] = rsp_valid[p] && rsp_gen[p] == generation && state[index(rsp_id[p])] == BUSY &&
                    waiting[index(rsp_id[p])][p];
      if (rsp_live[p]) begin
        answered[index(rsp_id[p])][p] = 1'b1;
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      complete[entry] = state[entry] == BUSY && answered[entry] != 2'b00 &&
                        (waiting[entry] & ~answered[entry]) == 2'b00;
      freed[entry] = complete[entry] && !replay[entry];
    end
  end

  // Pick two idle entries, lowest first, from the state registers alone
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      available[entry] = state[entry] == IDLE;
    end
    free_valid = '0;
    free_id = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (available[entry]) begin
        free_valid[0] = 1'b1;
        free_id[0] = ENTRY_W'(entry);
      end
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (available[entry] && free_id[0] != ENTRY_W'(entry)) begin
        free_valid[1] = 1'b1;
        free_id[1] = ENTRY_W'(entry);
      end
    end
  end

  // Mark entries that wait for one last response, on the port it comes on. The
  // request path reads this with the response's own id, so it must be settled
  // before the cycle starts.
  logic [ENTRIES-1:0] last_half [2];
  logic [ENTRIES-1:0] whole_pair;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      whole_pair[entry] = state[entry] == BUSY && waiting[entry] == 2'b11 && !replay[entry];
      for (int p = 0; p < 2; p++) begin
        last_half[p][entry] = state[entry] == BUSY && waiting[entry] == 2'(1 << p) && !replay[entry];
      end
    end
    for (int p = 0; p < 2; p++) begin
      recycle[p] = rsp_valid[p] && rsp_gen[p] == generation && last_half[p][index(rsp_id[p])];
    end

    // Both halves of a pair in one cycle free its entry for either port
    recycle_pair = rsp_valid == 2'b11 && rsp_gen[0] == generation && rsp_gen[1] == generation &&
                   rsp_id[0] == rsp_id[1] && whole_pair[index(rsp_id[0])];
  end

  // Replay one held pair at a time
  always_comb begin
    replay_valid = 1'b0;
    replay_id = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (state[entry] == HELD) begin
        replay_valid = 1'b1;
        replay_id = ENTRY_W'(entry);
      end
    end
    replay_seq = seq[index(replay_id)];
    replay_granule = granule[index(replay_id)];
  end

  // Entry state updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] <= IDLE;
      end
      replay <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        waiting[entry] <= 2'b00;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        waiting[entry] <= waiting[entry] & ~answered[entry];
        if (freed[entry]) begin
          state[entry] <= IDLE;
        end else if (complete[entry]) begin
          state[entry] <= HELD;
          replay[entry] <= 1'b0;
        end
        if (invalidate_valid && state[entry] == BUSY && !complete[entry] && load[entry] && pair[entry] &&
            tag_read[entry] && granule[entry][48:6] == invalidate_line) begin
          replay[entry] <= 1'b1;
        end
        if (replay_take && ENTRY_W'(entry) == replay_id) begin
          state[entry] <= REISSUE;
        end
        if (replay_sent && state[entry] == REISSUE) begin
          state[entry] <= BUSY;
          waiting[entry] <= 2'b11;
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (take_valid[t]) begin
          state[index(take_id[t])] <= BUSY;
          replay[index(take_id[t])] <= take_stale[t];
        end
      end
      if (take_pair && take_valid[0]) begin
        waiting[index(take_id[0])] <= 2'b11;
      end else begin
        for (int t = 0; t < 2; t++) begin
          if (take_valid[t]) begin
            waiting[index(take_id[t])] <= 2'(1 << t);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (take_valid[t]) begin
        pair[index(take_id[t])] <= take_pair;
        load[index(take_id[t])] <= take_load[t];
        set_tag[index(take_id[t])] <= take_set_tag[t];
        tag_read[index(take_id[t])] <= take_tag_read[t];
        opn[index(take_id[t])] <= take_opn[t];
        seq[index(take_id[t])][t] <= take_seq[t];
        rotate[index(take_id[t])][t] <= take_rotate[t];
        granule[index(take_id[t])] <= take_granule[t];
      end
    end
  end

  // Route responses
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [INDEX_W-1:0] entry;
    logic [2:0]         shift;
    logic [127:0]       twice;

    assign entry = index(rsp_id[p]);
    assign shift = rotate[entry][p];
    assign twice = {rsp_rdata[p], rsp_rdata[p]} >> {shift, 3'b000};

    assign write_valid[p] = rsp_live[p] && load[entry] && !replay[entry];
    assign write_mark[p] = !pair[entry];
    assign write_seq[p] = seq[entry][p];
    assign write_data[p] = twice[63:0];
    assign store_done[p] = rsp_live[p] && !load[entry];
    assign store_opn[p] = opn[entry];
    assign set_tag_done[p] = rsp_live[p] && !load[entry] && set_tag[entry];

    // The response that completes a pair marks both halves, once
    assign pair_mark[p] = rsp_live[p] && freed[entry] && pair[entry] && load[entry] &&
                          !(p == 1 && rsp_live[0] && index(rsp_id[0]) == entry);
    assign pair_seq[p] = seq[entry];
  end

endmodule
