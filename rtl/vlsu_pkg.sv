// VLSU parameters

package vlsu_pkg;

  // unit shape
  localparam int NUM_LANES = 8;
  localparam int NUM_PORTS = 16;
  localparam int REQ_ENTRIES = 8;
  localparam int ENTRY_W = 4;
  localparam int OPN_W = 2;
  localparam int ELEM_W = 11;
  localparam int LINE_W = 43;

  // An operation's lines are reported as a set of address bits 13:10 in the
  // low half and a set of its 64-byte blocks, address bits 9:6, in the high
  localparam int LINE_SETS = 32;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 36;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_LANES * LANE_SCAN_CHAINS;

  // operation kinds
  localparam logic [1:0] KIND_UNIT = 2'd0;
  localparam logic [1:0] KIND_STRIDED = 2'd1;
  localparam logic [1:0] KIND_INDEXED = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // fault causes
  localparam logic [3:0] CAUSE_NONE = 4'd0;
  localparam logic [3:0] CAUSE_TAG = 4'd1;
  localparam logic [3:0] CAUSE_SEAL = 4'd2;
  localparam logic [3:0] CAUSE_PERM_LOAD = 4'd3;
  localparam logic [3:0] CAUSE_PERM_STORE = 4'd4;
  localparam logic [3:0] CAUSE_PERM_STORE_CAP = 4'd5;
  localparam logic [3:0] CAUSE_BOUNDS = 4'd6;
  localparam logic [3:0] CAUSE_ALIGN = 4'd7;
  localparam logic [3:0] CAUSE_RANGE = 4'd8;
  localparam logic [3:0] CAUSE_ILLEGAL = 4'd9;

  // tag-link message kinds, toward the tag controller
  localparam logic [1:0] TREQ_MISS = 2'd0;
  localparam logic [1:0] TREQ_WRITE = 2'd1;
  localparam logic [1:0] TREQ_INV_ACK = 2'd2;

  // tag-link message kinds, from the tag controller
  localparam logic [1:0] TRSP_FILL = 2'd0;
  localparam logic [1:0] TRSP_INVALIDATE = 2'd1;
  localparam logic [1:0] TRSP_WRITE_ACK = 2'd2;

endpackage
