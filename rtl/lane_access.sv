// Tag lookup and L1 requests

module lane_access
  import vlsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    generation,

  // E2 results of both slots
  input  logic [1:0]              e2_valid,
  input  logic [1:0][OPN_W-1:0]   e2_opn,
  input  logic [1:0][ELEM_W-1:0]  e2_elem,
  input  logic [1:0]              e2_store,
  input  logic [1:0]              e2_capability,
  input  logic [1:0]              e2_load_cap,
  input  logic [1:0]              e2_request,
  input  logic [1:0][63:0]        e2_address,
  input  logic [1:0][7:0]         e2_register_be,
  input  logic [1:0][7:0]         e2_memory_be,
  input  logic [1:0][2:0]         e2_rotate,
  input  logic [1:0][63:0]        e2_write_data,
  input  logic                    e2_store_tag,
  input  logic [1:0][7:0]         e2_clear_rows,
  output logic                    advance,

  // earlier stores that hold a store's elements, and their lines
  input  logic [3:0][3:0]         store_wait,
  input  logic [3:0]              lines_known,
  input  logic [3:0][LINE_SETS-1:0] lines,

  // tag-change token of capability stores whose elements can meet
  input  logic [3:0]              serial,
  input  logic                    seq_token,
  input  logic [OPN_W-1:0]        seq_token_opn,
  input  logic                    seq_token_grant,
  output logic                    seq_lane_token,
  output logic [OPN_W-1:0]        seq_lane_token_opn,
  output logic                    seq_lane_quiet,

  // units leaving E4 without a request
  output logic [1:0]              drop_valid,
  output logic [1:0][OPN_W-1:0]   drop_opn,

  // L1 request ports
  output logic [1:0]              l1_req_valid,
  input  logic [1:0]              l1_req_ready,
  output logic [127:0]            l1_req_addr,
  output logic [1:0]              l1_req_we,
  output logic [15:0]             l1_req_be,
  output logic [127:0]            l1_req_wdata,
  output logic [7:0]              l1_req_id,
  output logic [1:0]              l1_req_gen,
  output logic [1:0]              l1_req_pair,
  output logic [1:0]              accept_valid,
  output logic [1:0][OPN_W-1:0]   accept_opn,

  // tracking entries
  input  logic [1:0][ENTRY_W-1:0] next_id,
  input  logic [1:0]              next_free,
  input  logic [1:0]              next_own,
  input  logic                    next_upper,
  input  logic                    next_pair,
  input  logic [1:0][1:0]         next_match,
  output logic [1:0]              take_valid,
  output logic                    take_pair,
  output logic [1:0]              take_load,
  output logic [1:0]              take_set_tag,
  output logic [1:0]              take_tag_read,
  output logic [1:0][OPN_W-1:0]   take_opn,
  output logic [1:0][5:0]         take_seq,
  output logic [1:0][2:0]         take_rotate,
  output logic [1:0][48:0]        take_granule,
  output logic [1:0]              take_stale,
  input  logic [1:0]              set_tag_done,
  output logic                    invalidate_valid,
  output logic [LINE_W-1:0]       invalidate_line,
  input  logic                    replay_valid,
  input  logic [ENTRY_W-1:0]      replay_id,
  input  logic [1:0][5:0]         replay_seq,
  input  logic [48:0]             replay_granule,
  output logic                    replay_take,
  output logic                    replay_sent,

  // return buffer sequence numbers
  input  logic [1:0][5:0]         alloc_seq,
  input  logic [1:0]              alloc_space,
  output logic [1:0]              alloc_valid,
  output logic [1:0][7:0]         alloc_be,
  output logic [1:0]              alloc_tag,
  output logic [1:0][ELEM_W-1:0]  alloc_elem,
  output logic [1:0][OPN_W-1:0]   alloc_opn,
  output logic                    retag_valid,
  output logic [1:0][5:0]         retag_seq,
  output logic                    retag_tag,

  // tag link
  output logic                    tag_req_valid,
  input  logic                    tag_req_ready,
  output logic [1:0]              tag_req_kind,
  output logic [LINE_W-1:0]       tag_req_line,
  output logic [63:0]             tag_req_mask,
  output logic [63:0]             tag_req_value,
  input  logic                    tag_rsp_valid,
  output logic                    tag_rsp_ready,
  input  logic [1:0]              tag_rsp_kind,
  input  logic [LINE_W-1:0]       tag_rsp_line,
  input  logic [63:0]             tag_rsp_data,
  input  logic                    tag_rsp_ack,
  input  logic                    flush,
  output logic                    tag_idle
);

  // Responses from the link, queued at the port
  // Ready is a register and falls while fewer than three of the four entries
  // are free. The link sees it a cycle later still, so it may send in the two
  // cycles after ready falls, and every message offered is taken.
  localparam int RESPONSE_ENTRIES = 4;

  logic [RESPONSE_ENTRIES-1:0]            queue_valid;
  logic [RESPONSE_ENTRIES-1:0][1:0]        queue_kind;
  logic [RESPONSE_ENTRIES-1:0][LINE_W-1:0] queue_line;
  logic [RESPONSE_ENTRIES-1:0][63:0]       queue_data;
  logic [RESPONSE_ENTRIES-1:0]            queue_ack;
  logic [RESPONSE_ENTRIES-1:0]            queue_next;
  logic                                   queue_push;
  logic                                   queue_pop;

  logic              response_valid;
  logic [1:0]        response_kind;
  logic [LINE_W-1:0] response_line;
  logic [63:0]       response_data;
  logic              response_ack;
  logic              response_taken;
  logic              fill_seen;
  logic              invalidate_seen;
  logic              ack_seen;

  // Acknowledgement of an invalidation waiting for the request port
  logic              inv_ack_pending;
  logic [LINE_W-1:0] inv_ack_line;
  logic              inv_ack_sent;

  assign response_valid = queue_valid[0];
  assign response_kind = queue_kind[0];
  assign response_line = queue_line[0];
  assign response_data = queue_data[0];
  assign response_ack = queue_ack[0];
  assign response_taken = !(response_kind == TRSP_INVALIDATE && inv_ack_pending);
  assign fill_seen = response_valid && response_kind == TRSP_FILL;
  assign invalidate_seen = response_valid && response_kind == TRSP_INVALIDATE && !inv_ack_pending;
  assign ack_seen = response_valid && response_kind == TRSP_WRITE_ACK && response_ack;
  assign queue_push = tag_rsp_valid;
  assign queue_pop = response_valid && response_taken;

  // Shift toward the head, so the head fields come straight from flops
  always_comb begin
    queue_next = queue_pop ? queue_valid >> 1 : queue_valid;
    if (queue_push) begin
      queue_next = (queue_next << 1) | 4'b0001;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RESPONSE_ENTRIES; entry++) begin
      logic [RESPONSE_ENTRIES-1:0] kept;
      logic                        load;
      kept = queue_pop ? queue_valid >> 1 : queue_valid;
      load = queue_push && (entry == 0 ? !kept[0] : kept[entry - 1] && !kept[entry]);
      if (load) begin
        queue_kind[entry] <= tag_rsp_kind;
        queue_line[entry] <= tag_rsp_line;
        queue_data[entry] <= tag_rsp_data;
        queue_ack[entry] <= tag_rsp_ack;
      end else if (queue_pop && entry < RESPONSE_ENTRIES - 1) begin
        queue_kind[entry] <= queue_kind[entry + 1];
        queue_line[entry] <= queue_line[entry + 1];
        queue_data[entry] <= queue_data[entry + 1];
        queue_ack[entry] <= queue_ack[entry + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tag_rsp_ready <= 1'b0;
    end else begin
      tag_rsp_ready <= !queue_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ack_pending <= 1'b0;
    end else if (invalidate_seen) begin
      inv_ack_pending <= 1'b1;
    end else if (inv_ack_sent) begin
      inv_ack_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (invalidate_seen) begin
      inv_ack_line <= response_line;
    end
  end

  assign invalidate_valid = invalidate_seen;
  assign invalidate_line = response_line;

  // Tag write in flight: one at a time, because every store and capability
  // load waits for the previous one's acknowledgement anyway
  logic              write_pending;
  logic              write_sent;
  logic [1:0]        write_wait;
  logic [LINE_W-1:0] write_line;
  logic              write_set;
  logic [63:0]       write_mask;
  logic              write_acked;
  logic              write_create;
  logic [LINE_W-1:0] create_line;
  logic [1:0][7:0]   create_rows;
  logic [1:0][5:0]   create_granule;
  logic [63:0]       create_mask;
  logic              create_set;
  logic [1:0]        create_wait;
  logic              write_go;
  logic [1:0]        bank_update;
  logic [1:0]        bank_update_busy;
  logic [1:0]        bank_port_busy;

  assign tag_idle = !write_pending;

  // The write stays pending until its acknowledgement and the own bank's update
  // are both done, so lookups after it need no correction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_acked <= 1'b0;
      write_sent <= 1'b0;
      write_wait <= '0;
    end else if (write_create) begin
      write_pending <= 1'b1;
      write_acked <= 1'b0;
      write_sent <= 1'b0;
      write_wait <= create_wait;
    end else begin
      if (ack_seen) begin
        write_acked <= 1'b1;
      end
      if ((ack_seen || write_acked) && bank_update_busy == 2'b00) begin
        write_pending <= 1'b0;
      end
      if (write_go) begin
        write_sent <= 1'b1;
      end
      write_wait <= write_wait - 2'(set_tag_done[0]) - 2'(set_tag_done[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_create) begin
      write_line <= create_line;
      write_mask <= create_mask;
      write_set <= create_set;
    end
  end

  // Tag banks
  logic [1:0]             bank_lookup;
  logic [1:0][7:0]        bank_lookup_index;
  logic [1:0][33:0]       bank_read_tag;
  logic [1:0][63:0]       bank_read_bits;
  logic [1:0]             bank_read_line_valid;
  logic [1:0]             bank_miss;
  logic [1:0][LINE_W-1:0] bank_miss_line;
  logic [1:0]             bank_miss_sent;
  logic [1:0][LINE_W-1:0] bank_wait_line;
  logic [1:0]             bank_miss_unsent;
  logic [1:0]             bank_fill_taken;

  // Last fill taken, so that elements that read just before it lands still see it
  logic                   recent_valid;
  logic [LINE_W-1:0]      recent_line;
  logic [63:0]            recent_bits;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tag_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .lookup_valid     (bank_lookup[bank]),
      .lookup_index     (bank_lookup_index[bank]),
      .read_tag         (bank_read_tag[bank]),
      .read_bits        (bank_read_bits[bank]),
      .read_line_valid  (bank_read_line_valid[bank]),
      .miss_valid       (bank_miss[bank]),
      .miss_line        (bank_miss_line[bank]),
      .miss_sent        (bank_miss_sent[bank]),
      .wait_line        (bank_wait_line[bank]),
      .miss_unsent      (bank_miss_unsent[bank]),
      .fill_valid       (fill_seen),
      .fill_line        (response_line),
      .fill_data        (response_data),
      .fill_taken       (bank_fill_taken[bank]),
      .invalidate_valid (invalidate_seen && response_line[0] == 1'(bank)),
      .invalidate_index (response_line[8:1]),
      .update_valid     (bank_update[bank]),
      .update_line      (write_line),
      .update_mask      (write_mask),
      .update_set       (write_set),
      .update_busy      (bank_update_busy[bank]),
      .port_busy        (bank_port_busy[bank]),
      .flush            (flush)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      recent_valid <= 1'b0;
    end else if (bank_fill_taken != 2'b00) begin
      recent_valid <= 1'b1;
    end else if ((invalidate_seen && response_line == recent_line) ||
                 (write_create && create_line == recent_line)) begin
      recent_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_fill_taken != 2'b00) begin
      recent_line <= response_line;
      recent_bits <= response_data;
    end
  end

  // E2 elements that need a tag: stores and capability loads that may load tags
  logic [1:0]              need2;
  logic [1:0][63:0]        address2;
  logic [1:0]              request2;
  logic [1:0][7:0]         memory_be2;
  logic [1:0][7:0]         register_be2;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      address2[slot] = e2_address[slot];
      request2[slot] = e2_request[slot];
      memory_be2[slot] = e2_memory_be[slot];
      register_be2[slot] = e2_register_be[slot];
    end
    // The upper half of a capability follows the lower slot
    if (e2_capability[1]) begin
      address2[1] = e2_address[0] | 64'd8;
      request2[1] = e2_request[0];
      memory_be2[1] = e2_memory_be[0];
      register_be2[1] = e2_register_be[0];
    end
    for (int slot = 0; slot < 2; slot++) begin
      need2[slot] = e2_valid[slot] && request2[slot] && !(e2_capability[slot] && slot == 1) &&
                    (e2_store[slot] || (e2_capability[slot] && e2_load_cap[slot]));
    end
  end

  // E3 registers
  logic [1:0]              e3_valid;
  logic [1:0][OPN_W-1:0]   e3_opn;
  logic [1:0][ELEM_W-1:0]  e3_elem;
  logic [1:0]              e3_store;
  logic [1:0]              e3_capability;
  logic [1:0]              e3_load_cap;
  logic [1:0]              e3_request;
  logic [1:0]              e3_need;
  logic [1:0][52:3]        e3_address;
  logic [1:0][7:0]         e3_register_be;
  logic [1:0][7:0]         e3_memory_be;
  logic [1:0][2:0]         e3_rotate;
  logic [1:0][63:0]        e3_write_data;
  logic [1:0]              e3_store_tag;
  logic [1:0][7:0]         e3_clear_rows;
  logic [1:0]              e3_looked;
  logic [1:0]              e3_hit;
  logic [1:0]              e3_bit;
  logic [1:0]              e3_reading;
  logic [1:0]              e3_fresh;

  // E4 registers
  logic [1:0]              e4_valid;
  logic [1:0][OPN_W-1:0]   e4_opn;
  logic [1:0][ELEM_W-1:0]  e4_elem;
  logic [1:0]              e4_store;
  logic [1:0]              e4_capability;
  logic [1:0]              e4_load_cap;
  logic [1:0]              e4_request;
  logic [1:0]              e4_need;
  logic [1:0][52:3]        e4_address;
  logic [1:0][7:0]         e4_register_be;
  logic [1:0][7:0]         e4_memory_be;
  logic [1:0][2:0]         e4_rotate;
  logic [1:0][63:0]        e4_write_data;
  logic [1:0]              e4_store_tag;
  logic [1:0][7:0]         e4_clear_rows;
  logic [1:0][15:0]        e4_blocks;
  logic [1:0]              e4_looked;
  logic [1:0]              e4_hit;
  logic [1:0]              e4_bit;
  logic [1:0]              e4_fresh;
  logic [1:0]              e4_stale;
  logic [1:0]              e4_cleared;
  logic [1:0]              e4_tag_done;
  logic [1:0]              e4_tag;
  logic [1:0]              e4_set_tag;

  // Compare the banks' last reads against an element's line
  function automatic logic [1:0] compare(input logic [52:3] address,
                                         input logic [33:0] tag_low,
                                         input logic [33:0] tag_high,
                                         input logic [63:0] bits_low,
                                         input logic [63:0] bits_high,
                                         input logic [1:0] line_valid);
    logic [33:0] tag;
    logic [63:0] bits;
    tag = address[10] ? tag_high : tag_low;
    bits = address[10] ? bits_high : bits_low;
    compare[1] = line_valid[address[10]] && tag == address[52:19];
    compare[0] = bits[address[9:4]];
  endfunction

  logic [1:0][1:0] e3_compare;
  logic [1:0][1:0] e4_compare;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      e3_compare[slot] = compare(e3_address[slot], bank_read_tag[0], bank_read_tag[1], bank_read_bits[0],
                                 bank_read_bits[1], bank_read_line_valid);
      e4_compare[slot] = compare(e4_address[slot], bank_read_tag[0], bank_read_tag[1], bank_read_bits[0],
                                 bank_read_bits[1], bank_read_line_valid);
    end
  end

  // Correct lookups of a line that this unit's pending write changes
  logic [1:0] e3_patch;
  logic [1:0] e4_patch;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      e3_patch[slot] = write_pending && e3_address[slot][52:10] == write_line && write_mask[e3_address[slot][9:4]];
      e4_patch[slot] = write_pending && e4_address[slot][52:10] == write_line && write_mask[e4_address[slot][9:4]];
    end
  end

  // E3 is done once its lookup is read or saved
  logic [1:0] e3_done;
  logic       e4_empty_next;
  logic [1:0] e4_leave;
  logic       e3_advance;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      e3_done[slot] = !e3_valid[slot] || !e3_need[slot] || e3_looked[slot] || e3_fresh[slot] || e3_reading[slot];
    end
  end

  assign e4_empty_next = (!e4_valid[0] || e4_leave[0]) && (!e4_valid[1] || e4_leave[1]);
  assign e3_advance = e3_done[0] && e3_done[1] && e4_empty_next;
  assign advance = e3_advance;

  // Look up entering elements when E3 moves, else the waiting ones.
  // The lower slot goes first on a bank conflict.
  logic [1:0]              candidate;
  logic [1:0][52:3]        candidate_address;
  logic [1:0]              served;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (e3_advance) begin
        candidate[slot] = need2[slot];
        candidate_address[slot] = address2[slot][52:3];
      end else begin
        candidate[slot] = e3_valid[slot] && e3_need[slot] && !e3_looked[slot] && !e3_fresh[slot] &&
                          !e3_reading[slot];
        candidate_address[slot] = e3_address[slot];
      end
    end
    bank_lookup = '0;
    bank_lookup_index = '0;
    served = '0;
    for (int slot = 0; slot < 2; slot++) begin
      logic bank;
      bank = candidate_address[slot][10];
      if (candidate[slot]) begin
        if (!bank_lookup[bank]) begin
          bank_lookup[bank] = 1'b1;
          bank_lookup_index[bank] = candidate_address[slot][18:11];
          served[slot] = !bank_port_busy[bank];
        end else if (slot == 1 && candidate_address[0][52:10] == candidate_address[1][52:10]) begin
          served[slot] = !bank_port_busy[bank];
        end
      end
    end
  end

  // A cleared line makes every saved lookup of it stale
  logic [1:0] e3_invalidated;
  logic [1:0] e4_invalidated;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      e3_invalidated[slot] = invalidate_seen && e3_address[slot][52:10] == response_line;
      e4_invalidated[slot] = invalidate_seen && e4_address[slot][52:10] == response_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= '0;
      e3_reading <= '0;
      e3_fresh <= '0;
      e3_looked <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (e3_advance) begin
          e3_valid[slot] <= e2_valid[slot];
          e3_looked[slot] <= 1'b0;
          e3_fresh[slot] <= 1'b0;
          e3_reading[slot] <= served[slot];
        end else begin
          e3_reading[slot] <= served[slot];
          e3_fresh[slot] <= e3_reading[slot];
          if (e3_fresh[slot]) begin
            e3_looked[slot] <= 1'b1;
          end
          if (e3_invalidated[slot]) begin
            e3_looked[slot] <= 1'b0;
            e3_fresh[slot] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (e3_advance) begin
        e3_opn[slot] <= e2_opn[slot];
        e3_elem[slot] <= e2_elem[slot];
        e3_store[slot] <= e2_store[slot];
        e3_capability[slot] <= e2_capability[slot];
        e3_load_cap[slot] <= e2_load_cap[slot];
        e3_request[slot] <= request2[slot];
        e3_need[slot] <= need2[slot];
        e3_address[slot] <= address2[slot][52:3];
        e3_register_be[slot] <= register_be2[slot];
        e3_memory_be[slot] <= memory_be2[slot];
        e3_rotate[slot] <= e2_rotate[slot];
        e3_write_data[slot] <= e2_write_data[slot];
        e3_store_tag[slot] <= e2_store_tag;
        e3_clear_rows[slot] <= e2_clear_rows[slot];
      end else if (e3_fresh[slot]) begin
        e3_hit[slot] <= e3_compare[slot][1];
        e3_bit[slot] <= e3_patch[slot] ? write_set : e3_compare[slot][0];
      end else if (e3_patch[slot]) begin
        e3_bit[slot] <= write_set;
      end
    end
  end

  // Lookup result in E4: the bank's read in the first cycle, else the saved one
  logic [1:0] result_hit;
  logic [1:0] result_bit;
  logic [1:0] recent_match;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      recent_match[slot] = recent_valid && recent_line == e4_address[slot][52:10];
      if (e4_fresh[slot]) begin
        result_hit[slot] = e4_compare[slot][1];
        result_bit[slot] = e4_compare[slot][0];
      end else begin
        result_hit[slot] = e4_looked[slot] && e4_hit[slot];
        result_bit[slot] = e4_bit[slot];
      end
      if (recent_match[slot] && !result_hit[slot]) begin
        result_hit[slot] = 1'b1;
        result_bit[slot] = recent_bits[e4_address[slot][9:4]];
      end
      if (e4_stale[slot]) begin
        result_hit[slot] = recent_match[slot];
        result_bit[slot] = recent_bits[e4_address[slot][9:4]];
      end
      if (e4_patch[slot]) begin
        result_bit[slot] = write_set;
      end
    end
  end

  // Hold a store's element in E4, before its tag lookup decides anything,
  // while an earlier store that may write its line is unfinished. The
  // invalidation rounds of that store's tag changes then reach the held
  // lookup, and its L1 requests follow the earlier ones on that line. The
  // blocks tested are those of every row that the element's tag write may
  // clear (e4_blocks), its own block among them.
  logic [1:0] held;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      held[slot] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (store_wait[e4_opn[slot]][n] &&
            (!lines_known[n] || (lines[n][e4_address[slot][13:10]] && |(lines[n][31:16] & e4_blocks[slot])))) begin
          held[slot] = e4_store[slot];
        end
      end
    end
  end

  // 64-byte blocks of the rows that an element's tag write may clear
  // Row k of the line lies 128 bytes on, two blocks further than row 0.
  logic [1:0][15:0] e3_blocks;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      e3_blocks[slot] = '0;
      for (int k = 0; k < 8; k++) begin
        if (e3_clear_rows[slot][k]) begin
          e3_blocks[slot] = e3_blocks[slot] | (16'd1 << (e3_address[slot][9:6] + 4'(2 * k)));
        end
      end
    end
  end

  // Tag handling in E4
  logic [1:0] tag_wait;
  logic [1:0] miss_wanted;
  logic [1:0] clear_wanted;
  logic [1:0] set_wanted;
  logic [1:0] tag_ready;
  logic [1:0] tag_value;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      tag_wait[slot] = 1'b0;
      miss_wanted[slot] = 1'b0;
      clear_wanted[slot] = 1'b0;
      set_wanted[slot] = 1'b0;
      tag_ready[slot] = !e4_need[slot] || e4_tag_done[slot];
      tag_value[slot] = e4_tag[slot];
      if (e4_valid[slot] && e4_need[slot] && !e4_tag_done[slot]) begin
        if (e4_cleared[slot]) begin
          tag_wait[slot] = write_pending;
          tag_ready[slot] = !write_pending && !e4_invalidated[slot];
          tag_value[slot] = 1'b0;
        end else if (write_pending || held[slot]) begin
          tag_wait[slot] = 1'b1;
        end else if (!result_hit[slot] || e4_invalidated[slot]) begin
          miss_wanted[slot] = !e4_invalidated[slot];
        end else if (e4_store[slot] && result_bit[slot] && !(e4_capability[slot] && e4_store_tag[slot])) begin
          clear_wanted[slot] = 1'b1;
        end else begin
          tag_ready[slot] = 1'b1;
          tag_value[slot] = result_bit[slot];
          set_wanted[slot] = e4_store[slot] && e4_capability[slot] && e4_store_tag[slot] && !result_bit[slot];
        end
      end
    end
  end

  // A lookup decided in an earlier cycle keeps its outcome
  logic [1:0] set_flag;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      set_flag[slot] = e4_tag_done[slot] ? e4_set_tag[slot] : set_wanted[slot];
    end
  end

  // Tag-change token
  // An element of a capability store whose elements can meet on one granule
  // sets or clears a tag only with the spine's grant. The grant comes once
  // every other lane has stopped that store's elements in E4 and has none of
  // them left at its L1 ports, so no element that decided without the change
  // is accepted after the changing one's data, and the change's invalidation
  // round reaches the stopped ones. The lane then keeps the store's other
  // elements in E4 until the changing element's data is accepted and its tag
  // write acknowledged.
  logic             capability_pair;
  logic [1:0]       push;
  logic [1:0]       clear_now;
  logic             token_pair;
  logic             token_message;
  logic             token_busy;
  logic [OPN_W-1:0] token_opn;
  logic             token_grant;
  logic             token_spent;
  logic             token_holder;
  logic             token_go;
  logic             token_stop;
  logic             token_act;
  logic             token_active;
  logic             token_pushed;
  logic [OPN_W-1:0] token_active_opn;
  logic             token_release;
  logic             token_next;
  logic [3:0]       queue_ops;

  assign capability_pair = e4_valid[0] && e4_capability[0];
  assign token_pair = capability_pair && e4_store[0] && serial[e4_opn[0]];
  assign token_message = token_pair && (clear_wanted[0] || set_flag[0]);
  assign token_holder = (token_grant && !token_spent) || token_active;
  assign token_go = token_grant && !token_spent && token_opn == e4_opn[0] && !token_active;
  assign token_stop = token_pair && ((token_busy && token_opn == e4_opn[0] && !token_holder) ||
                                     (token_active && token_pushed && token_active_opn == e4_opn[0]));
  assign token_act = token_go && token_message && (clear_now[0] || push[0]);
  assign token_release = token_active && token_pushed && !write_pending && !queue_ops[token_active_opn];
  assign token_next = (token_message && !token_active) || (token_active && !token_release);

  // Take the spine's token broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_busy <= 1'b0;
      token_grant <= 1'b0;
    end else begin
      token_busy <= seq_token;
      token_grant <= seq_token_grant;
    end
  end

  always_ff @(posedge clk) begin
    token_opn <= seq_token_opn;
  end

  // A grant still showing after the lane dropped its request is spent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_spent <= 1'b0;
    end else if (seq_lane_token && !token_next) begin
      token_spent <= 1'b1;
    end else if (!token_grant) begin
      token_spent <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_active <= 1'b0;
      token_pushed <= 1'b0;
    end else if (token_act) begin
      token_active <= 1'b1;
      token_pushed <= push[0];
    end else if (token_release) begin
      token_active <= 1'b0;
      token_pushed <= 1'b0;
    end else if (token_active && push[0] && e4_opn[0] == token_active_opn) begin
      token_pushed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (token_act) begin
      token_active_opn <= e4_opn[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      seq_lane_token <= 1'b0;
      seq_lane_quiet <= 1'b0;
    end else begin
      seq_lane_token <= token_next;
      seq_lane_quiet <= token_busy && !token_holder && !queue_ops[token_opn];
    end
  end

  always_ff @(posedge clk) begin
    seq_lane_token_opn <= token_active ? token_active_opn : e4_opn[0];
  end

  // Clears of both slots on one line go out as one write
  always_comb begin
    clear_now = '0;
    if (clear_wanted[0] && !(token_pair && !token_go)) begin
      clear_now[0] = 1'b1;
      clear_now[1] = clear_wanted[1] && e4_address[1][52:10] == e4_address[0][52:10];
    end else if (clear_wanted[1]) begin
      clear_now[1] = 1'b1;
    end
  end

  // Replayed capability loads, one pair at a time
  logic              replay_active;
  logic              replay_looked;
  logic              replay_bit;
  logic [ENTRY_W-1:0] replay_entry;
  logic [1:0][5:0]   replay_sequence;
  logic [48:0]       replay_address;
  logic              replay_recent;
  logic              replay_miss;
  logic              replay_wanted;
  logic              replay_offered;
  logic              replay_offer;
  logic              replay_accept;

  // A replay waits only for a pending tag write of its own granule. Every tag
  // write that its element must see is of such a granule, and a pending write
  // of another granule may itself wait for a data acknowledgement behind the
  // entry that the replay holds. The comparison is registered, since the
  // replay's offer drives the L1 ports, so it also holds the replay for the
  // cycle after a new replay or a new tag write.
  logic              replay_write_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_write_wait <= 1'b0;
    end else begin
      replay_write_wait <= replay_take || write_create ||
                           (write_pending && write_line == replay_address[48:6] && write_mask[replay_address[5:0]]);
    end
  end

  assign replay_recent = recent_valid && recent_line == replay_address[48:6];
  assign replay_take = replay_valid && !replay_active;
  assign replay_miss = replay_active && !replay_looked && !replay_recent && !replay_write_wait;

  // Clear with the port reset, since an offered replay drives l1_req_valid
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      replay_active <= 1'b0;
      replay_looked <= 1'b0;
    end else if (replay_take) begin
      replay_active <= 1'b1;
      replay_looked <= 1'b0;
    end else if (replay_accept) begin
      replay_active <= 1'b0;
    end else if (invalidate_seen && response_line == replay_address[48:6]) begin
      replay_looked <= 1'b0;
    end else if (replay_active && !replay_looked && replay_recent && !replay_write_wait) begin
      replay_looked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      replay_entry <= replay_id;
      replay_sequence <= replay_seq;
      replay_address <= replay_granule;
    end
    if (replay_active && !replay_looked && replay_recent) begin
      replay_bit <= recent_bits[replay_address[5:0]];
    end
  end

  // Misses go out one per bank
  always_comb begin
    bank_miss = '0;
    bank_miss_line = '0;
    for (int slot = 1; slot >= 0; slot--) begin
      if (miss_wanted[slot]) begin
        bank_miss[e4_address[slot][10]] = 1'b1;
        bank_miss_line[e4_address[slot][10]] = e4_address[slot][52:10];
      end
    end
    if (replay_miss && !bank_miss[replay_address[6]]) begin
      bank_miss[replay_address[6]] = 1'b1;
      bank_miss_line[replay_address[6]] = replay_address[48:6];
    end
  end

  // L1 ports, two entries each
  // The head offers its request, and the spare takes E4's push while the head
  // waits. E4 then looks only at the spare's registered state, so neither
  // l1_req_ready nor the responses reach the pipeline's advance.
  typedef struct packed {
    logic               bound;
    logic [52:3]        address;
    logic               write;
    logic [7:0]         be;
    logic [63:0]        data;
    logic [ENTRY_W-1:0] id;
    logic               pair;
    logic [OPN_W-1:0]   opn;
    logic [5:0]         seq;
    logic [2:0]         rotate;
    logic               set_tag;
    logic               tag_read;
    logic               stale;
  } port_entry_t;

  logic [1:0]              port_valid;
  port_entry_t [1:0]       port_head;
  logic [1:0]              spare_valid;
  port_entry_t [1:0]       spare;
  port_entry_t [1:0]       incoming;
  logic                    head_pair;

  logic [1:0]              port_bound;
  logic [1:0][52:3]        port_address;
  logic [1:0]              port_write;
  logic [1:0][7:0]         port_be;
  logic [1:0][63:0]        port_data;
  logic [1:0][ENTRY_W-1:0] port_id;
  logic [1:0]              port_pair;
  logic [1:0][OPN_W-1:0]   port_opn;
  logic [1:0][5:0]         port_seq;
  logic [1:0][2:0]         port_rotate;
  logic [1:0]              port_set_tag;
  logic [1:0]              port_tag_read;
  logic [1:0]              port_space;
  logic [1:0]              port_accept;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_bound[port] = port_head[port].bound;
      port_address[port] = port_head[port].address;
      port_write[port] = port_head[port].write;
      port_be[port] = port_head[port].be;
      port_data[port] = port_head[port].data;
      port_id[port] = port_head[port].id;
      port_pair[port] = port_head[port].pair;
      port_opn[port] = port_head[port].opn;
      port_seq[port] = port_head[port].seq;
      port_rotate[port] = port_head[port].rotate;
      port_set_tag[port] = port_head[port].set_tag;
      port_tag_read[port] = port_head[port].tag_read;
      port_space[port] = !spare_valid[port];
    end
  end

  // A pair goes out once both halves are at the heads
  assign head_pair = port_valid == 2'b11 && port_pair == 2'b11;

  // Capability loads that wait here for an entry have read their tags, so an
  // invalidation of their line marks them, and the entry they take replays
  function automatic logic hit_line(input port_entry_t entry, input logic [LINE_W-1:0] line);
    hit_line = entry.pair && entry.tag_read && !entry.write && entry.address[52:10] == line;
  endfunction

  logic [1:0] head_stale;
  logic [1:0] spare_stale;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      head_stale[port] = port_head[port].stale || (invalidate_seen && hit_line(port_head[port], response_line));
      spare_stale[port] = spare[port].stale || (invalidate_seen && hit_line(spare[port], response_line));
      take_stale[port] = head_stale[port];
    end
  end

  // Requests whose pair, if any, is whole at both heads
  logic [1:0]              pending;
  logic [1:0]              entry_ready;
  logic [1:0]              head_valid;
  logic [1:0]              claim;
  logic [1:0][ENTRY_W-1:0] claim_id;
  logic                    replay_hold;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pending[port] = port_valid[port] && (!port_pair[port] || head_pair);
    end
  end

  // Find whether each port's next entry is free, or freed by this cycle's responses
  always_comb begin
    entry_ready[0] = next_free[0] || (next_own[0] && next_match[0][0]) || (next_upper && next_match[0][1]) ||
                     (next_pair && next_match[0][0] && next_match[0][1]);
    entry_ready[1] = next_free[1] || (next_own[1] && next_match[1][1]);
  end

  // Replay a held pair straight from its registers, with its own entry
  // A replay must not queue behind a head that waits for an entry, because
  // that entry may be the held one. So new heads take no entry while a replay
  // waits, and the replay goes out once neither head holds an entry.
  assign replay_wanted = replay_active && replay_looked && !replay_write_wait && !invalidate_seen;
  assign replay_hold = replay_wanted || replay_offered;
  assign replay_offer = replay_offered ||
                        (replay_wanted && !(port_valid[0] && port_bound[0]) && !(port_valid[1] && port_bound[1]));
  assign replay_accept = replay_offer && l1_req_ready == 2'b11;
  assign replay_sent = replay_offer && !replay_offered;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      replay_offered <= 1'b0;
    end else begin
      replay_offered <= replay_offer && !replay_accept;
    end
  end

  // Split each valid into register terms and response matches
  // The upper half of a pair uses port 0's entry.
  logic [1:0] claimable;
  logic       single;
  logic       upper_half;
  logic [1:0] early;
  logic [1:0] on_own;
  logic       on_lower;
  logic [1:0] on_upper;
  logic [1:0] on_pair;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      claimable[port] = pending[port] && !port_bound[port] && !replay_hold;
    end
    single = claimable[1] && !port_pair[1];
    upper_half = claimable[1] && port_pair[1];

    early[0] = replay_offer || (pending[0] && port_bound[0]) || (claimable[0] && next_free[0]);
    on_own[0] = claimable[0] && next_own[0];
    on_upper[0] = claimable[0] && next_upper;
    on_pair[0] = claimable[0] && next_pair;

    early[1] = replay_offer || (pending[1] && port_bound[1]) || (single && next_free[1]) ||
               (upper_half && next_free[0]);
    on_own[1] = single && next_own[1];
    on_lower = upper_half && next_own[0];
    on_upper[1] = upper_half && next_upper;
    on_pair[1] = upper_half && next_pair;
  end

  // A response that frees the port's next entry lets a new request take it in
  // the same cycle, which the rate needs at a hit latency of REQ_ENTRIES/2.
  // The match comes from the response header of the cycle before, so every
  // term here is a register.
  assign l1_req_valid[0] = early[0] || (on_own[0] && next_match[0][0]) || (on_upper[0] && next_match[0][1]) ||
                           (on_pair[0] && next_match[0][0] && next_match[0][1]);
  assign l1_req_valid[1] = early[1] || (on_own[1] && next_match[1][1]) || (on_lower && next_match[0][0]) ||
                           (on_upper[1] && next_match[0][1]) || (on_pair[1] && next_match[0][0] && next_match[0][1]);

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign head_valid[port] = l1_req_valid[port] && !replay_offer;
    assign port_accept[port] = head_valid[port] && l1_req_ready[port];
    assign l1_req_addr[port*64 +: 64] = replay_offer ? {11'd0, replay_address, 1'(port), 3'b000} :
                                                       {11'd0, port_address[port], 3'b000};
    assign l1_req_we[port] = !replay_offer && port_write[port];
    assign l1_req_be[port*8 +: 8] = replay_offer ? 8'hFF : port_be[port];
    assign l1_req_wdata[port*64 +: 64] = port_data[port];
    assign l1_req_id[port*4 +: 4] = replay_offer ? replay_entry :
                                    port_bound[port] ? port_id[port] :
                                    port_pair[port] ? next_id[0] : next_id[port];
    assign l1_req_gen[port] = generation;
    assign l1_req_pair[port] = replay_offer || port_pair[port];
    assign accept_valid[port] = port_accept[port];
    assign accept_opn[port] = port_opn[port];
    assign take_granule[port] = head_pair ? port_address[0][52:4] : port_address[port][52:4];
  end

  // Take the entry with the request's own fields
  always_comb begin
    take_valid[0] = pending[0] && !port_bound[0] && !replay_hold && entry_ready[0];
    take_valid[1] = pending[1] && !port_pair[1] && !port_bound[1] && !replay_hold && entry_ready[1];
    take_pair = take_valid[0] && port_pair[0];
    claim[0] = take_valid[0];
    claim_id[0] = next_id[0];
    claim[1] = take_valid[1] || take_pair;
    claim_id[1] = take_pair ? next_id[0] : next_id[1];
    for (int port = 0; port < 2; port++) begin
      take_load[port] = !port_write[port];
      take_set_tag[port] = port_set_tag[port];
      take_tag_read[port] = port_tag_read[port];
      take_opn[port] = port_opn[port];
      take_seq[port] = port_seq[port];
      take_rotate[port] = port_rotate[port];
    end
  end

  // Operations with an entry at the ports
  always_comb begin
    queue_ops = '0;
    for (int port = 0; port < 2; port++) begin
      if (port_valid[port]) begin
        queue_ops[port_opn[port]] = 1'b1;
      end
      if (spare_valid[port]) begin
        queue_ops[spare[port].opn] = 1'b1;
      end
    end
  end

  // Decide which E4 units leave this cycle
  logic               tags_blocked;

  assign tags_blocked = invalidate_seen || replay_sent;

  always_comb begin
    push = '0;
    e4_leave = '0;
    drop_valid = '0;
    alloc_valid = '0;

    if (capability_pair) begin
      // Capability element on both ports
      if (!e4_request[0]) begin
        e4_leave = 2'b11;
        drop_valid = 2'b11;
      end else if (tag_ready[0] && !replay_sent && !(tags_blocked && e4_need[0]) &&
                   port_space == 2'b11 && !(set_flag[0] && write_pending) && !token_stop &&
                   !(token_pair && set_flag[0] && !token_go) && (e4_store[0] || alloc_space == 2'b11)) begin
        e4_leave = 2'b11;
        push = 2'b11;
        alloc_valid = e4_store[0] ? 2'b00 : 2'b11;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (e4_valid[slot]) begin
          if (!e4_request[slot]) begin
            e4_leave[slot] = 1'b1;
            drop_valid[slot] = 1'b1;
          end else if (tag_ready[slot] && !(tags_blocked && e4_need[slot]) && port_space[slot] &&
                       !replay_sent && (e4_store[slot] || alloc_space[slot])) begin
            e4_leave[slot] = 1'b1;
            push[slot] = 1'b1;
            alloc_valid[slot] = !e4_store[slot];
          end
        end
      end
    end
  end

  assign retag_valid = replay_sent;
  assign retag_seq = replay_sequence;
  assign retag_tag = replay_bit;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      drop_opn[slot] = e4_opn[slot];
      alloc_be[slot] = e4_register_be[slot];
      alloc_tag[slot] = capability_pair && tag_value[0] && e4_load_cap[0];
      alloc_elem[slot] = e4_elem[slot];
      alloc_opn[slot] = e4_opn[slot];
    end
  end

  // Entries that E4 pushes
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      incoming[port] = '0;
      incoming[port].address = capability_pair ? {e4_address[0][52:4], 1'(port)} : e4_address[port];
      incoming[port].write = e4_store[port];
      incoming[port].be = e4_memory_be[port];
      incoming[port].data = e4_write_data[port];
      incoming[port].pair = capability_pair;
      incoming[port].opn = e4_opn[port];
      incoming[port].seq = alloc_seq[port];
      incoming[port].rotate = e4_rotate[port];
      incoming[port].set_tag = capability_pair && set_flag[0];
      incoming[port].tag_read = capability_pair && e4_need[0];
    end
  end

  // Move the queues
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (!port_valid[port] || port_accept[port]) begin
          port_valid[port] <= spare_valid[port] || push[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (!port_valid[port] || port_accept[port]) begin
          spare_valid[port] <= 1'b0;
        end else if (push[port]) begin
          spare_valid[port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!port_valid[port] || port_accept[port]) begin
        port_head[port] <= spare_valid[port] ? spare[port] : incoming[port];
        port_head[port].stale <= spare_valid[port] && spare_stale[port];
      end else begin
        port_head[port].stale <= head_stale[port];
        if (claim[port]) begin
          port_head[port].bound <= 1'b1;
          port_head[port].id <= claim_id[port];
        end
      end
      if (push[port]) begin
        spare[port] <= incoming[port];
      end else begin
        spare[port].stale <= spare_stale[port];
      end
    end
  end

  // Create tag writes, clears before the L1 write and sets after its acknowledgement
  always_comb begin
    write_create = 1'b0;
    create_line = e4_address[0][52:10];
    create_rows[0] = '0;
    create_rows[1] = '0;
    create_granule[0] = e4_address[0][9:4];
    create_granule[1] = e4_address[1][9:4];
    create_set = 1'b0;
    create_wait = '0;
    bank_update = '0;
    if (clear_now[0]) begin
      write_create = 1'b1;
      create_rows[0] = e4_clear_rows[0];
      create_rows[1] = clear_now[1] ? e4_clear_rows[1] : 8'd0;
    end else if (clear_now[1]) begin
      write_create = 1'b1;
      create_line = e4_address[1][52:10];
      create_rows[1] = e4_clear_rows[1];
    end else if (push[0] && capability_pair && set_flag[0]) begin
      write_create = 1'b1;
      create_rows[0] = 8'd1;
      create_set = 1'b1;
      create_wait = 2'd2;
    end
    if (write_create) begin
      bank_update[create_line[0]] = 1'b1;
    end
  end

  // E4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= '0;
      e4_fresh <= '0;
      e4_looked <= '0;
      e4_stale <= '0;
      e4_cleared <= '0;
      e4_tag_done <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (e3_advance) begin
          e4_valid[slot] <= e3_valid[slot];
          e4_fresh[slot] <= e3_reading[slot];
          e4_looked[slot] <= (e3_looked[slot] || e3_fresh[slot] || !e3_need[slot]) && !e3_invalidated[slot];
          e4_stale[slot] <= 1'b0;
          e4_cleared[slot] <= 1'b0;
          e4_tag_done[slot] <= 1'b0;
        end else begin
          if (e4_leave[slot]) begin
            e4_valid[slot] <= 1'b0;
          end
          e4_fresh[slot] <= 1'b0;
          if (e4_fresh[slot] || recent_match[slot]) begin
            e4_looked[slot] <= 1'b1;
          end
          if (e4_invalidated[slot]) begin
            e4_stale[slot] <= !e4_cleared[slot];
            e4_tag_done[slot] <= 1'b0;
          end else if (recent_match[slot]) begin
            e4_stale[slot] <= 1'b0;
          end
          if (clear_now[slot]) begin
            e4_cleared[slot] <= 1'b1;
          end
          if (tag_ready[slot] && e4_need[slot] && !e4_tag_done[slot]) begin
            e4_tag_done[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (e3_advance) begin
        e4_opn[slot] <= e3_opn[slot];
        e4_elem[slot] <= e3_elem[slot];
        e4_store[slot] <= e3_store[slot];
        e4_capability[slot] <= e3_capability[slot];
        e4_load_cap[slot] <= e3_load_cap[slot];
        e4_request[slot] <= e3_request[slot];
        e4_need[slot] <= e3_need[slot];
        e4_address[slot] <= e3_address[slot];
        e4_register_be[slot] <= e3_register_be[slot];
        e4_memory_be[slot] <= e3_memory_be[slot];
        e4_rotate[slot] <= e3_rotate[slot];
        e4_write_data[slot] <= e3_write_data[slot];
        e4_store_tag[slot] <= e3_store_tag[slot];
        e4_clear_rows[slot] <= e3_clear_rows[slot];
        e4_blocks[slot] <= e3_blocks[slot];
        e4_hit[slot] <= e3_fresh[slot] ? e3_compare[slot][1] : e3_hit[slot];
        e4_bit[slot] <= e3_patch[slot] ? write_set : e3_fresh[slot] ? e3_compare[slot][0] : e3_bit[slot];
      end else begin
        if (e4_fresh[slot] || recent_match[slot]) begin
          e4_hit[slot] <= result_hit[slot];
          e4_bit[slot] <= result_bit[slot];
        end else if (e4_patch[slot]) begin
          e4_bit[slot] <= write_set;
        end
        if (tag_ready[slot] && !e4_tag_done[slot]) begin
          e4_tag[slot] <= tag_value[slot];
          e4_set_tag[slot] <= set_wanted[slot];
        end
      end
    end
  end

  // Pick the link request, acknowledgements first and misses last
  logic              link_free;
  logic              link_valid;
  logic              link_load;
  logic [1:0]        link_kind;
  logic [LINE_W-1:0] link_line;

  assign link_free = !link_valid || tag_req_ready;

  always_comb begin
    link_load = 1'b0;
    link_kind = TREQ_MISS;
    link_line = bank_wait_line[0];
    inv_ack_sent = 1'b0;
    write_go = 1'b0;
    bank_miss_sent = '0;
    if (link_free) begin
      if (inv_ack_pending) begin
        link_load = 1'b1;
        link_kind = TREQ_INV_ACK;
        link_line = inv_ack_line;
        inv_ack_sent = 1'b1;
      end else if (write_pending && !write_sent && write_wait == 2'd0) begin
        link_load = 1'b1;
        link_kind = TREQ_WRITE;
        link_line = write_line;
        write_go = 1'b1;
      end else if (bank_miss_unsent[0]) begin
        link_load = 1'b1;
        link_line = bank_wait_line[0];
        bank_miss_sent[0] = 1'b1;
      end else if (bank_miss_unsent[1]) begin
        link_load = 1'b1;
        link_line = bank_wait_line[1];
        bank_miss_sent[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_valid <= 1'b0;
    end else if (link_free) begin
      link_valid <= link_load;
    end
  end

  assign tag_req_valid = link_valid;

  always_ff @(posedge clk) begin
    if (link_load) begin
      tag_req_kind <= link_kind;
      tag_req_line <= link_line;
      tag_req_mask <= link_kind == TREQ_WRITE ? write_mask : '0;
      tag_req_value <= link_kind == TREQ_WRITE && write_set ? write_mask : '0;
    end
  end

  // Expand the write mask, each row further on being eight granules on in the line
  always_comb begin
    create_mask = '0;
    for (int slot = 0; slot < 2; slot++) begin
      logic [63:0] granule;
      granule = 64'd1 << create_granule[slot];
      for (int k = 0; k < 8; k++) begin
        if (create_rows[slot][k]) begin
          create_mask = create_mask | (granule << (8 * k)) | (granule >> (64 - 8 * k));
        end
      end
    end
  end


  // No tag lookup and no L1 request carries an element that failed its checks
  // Checked once the lane has been reset: the local reset flop, like every
  // other, holds no known value before the first clock edge, and the port's
  // reset covers that edge (a gate-level run from random flop values failed
  // here at its first edge).
  always_ff @(posedge clk) begin
    if (port_rst_n) begin
      assert (!(queue_push && queue_valid[RESPONSE_ENTRIES-1] && !queue_pop));
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(e3_advance && need2[slot]) || request2[slot]);
        assert (!push[slot] || (e4_request[slot] && e4_memory_be[slot] != 8'd0));
      end
    end
  end

endmodule
