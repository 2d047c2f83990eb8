// ============================================================================
// fec_pkg.sv : sizes, bank map and command codes
// ============================================================================

package fec_pkg;

  // Sizing
  localparam int DEC_BANKS   = 4;
  localparam int ENC_BANKS   = 2;
  localparam int NUM_BANKS   = DEC_BANKS + ENC_BANKS;
  localparam int BANK_E0     = DEC_BANKS;
  localparam int BANK_E1     = DEC_BANKS + 1;
  localparam int ROW_GROUPS  = (DEC_BANKS + 1) / 2;
  localparam int DIAG_GROUPS = DEC_BANKS / 2;
  localparam int CONTEXTS    = DEC_BANKS * 8;

  // Data path
  localparam int SLICES      = 4;
  localparam int LANE_BITS   = 256;
  localparam int BUS_BITS    = SLICES * LANE_BITS;
  localparam int BEATS       = 32;
  localparam int ADDR_BITS   = 8;
  localparam int RECORD_BITS = 64;
  localparam int GROUP_BITS  = 16;
  localparam int EPOCH_BITS  = 4;
  localparam int LENGTH_BITS = 7;

  // Queues and stages
  localparam int RX_FIFO_DEPTH  = 8;
  localparam int TX_FIFO_DEPTH  = 8;
  localparam int REC_FIFO_DEPTH = 8;
  localparam int STAGE_DEPTH    = 8;
  localparam int BYPASS_DEPTH   = 6;

  // Bank operations
  typedef enum logic [1:0] {
    OP_NOP   = 2'd0,
    OP_READ  = 2'd1,
    OP_XOR   = 2'd2,
    OP_WRITE = 2'd3
  } bank_op_t;

  // Packet kinds
  typedef enum logic [1:0] {
    KIND_DATA     = 2'd0,
    KIND_ROW      = 2'd1,
    KIND_DIAGONAL = 2'd2,
    KIND_RESERVED = 2'd3
  } packet_kind_t;

  // Operand sources of a decoder bank
  localparam logic SRC_RX_HEAD = 1'b0;
  localparam logic SRC_PARTNER = 1'b1;

  // Row bank of group g, diagonal bank of group g
  function automatic int row_bank(input logic [GROUP_BITS-1:0] group);
    return 2 * (int'(group) % ROW_GROUPS);
  endfunction

  function automatic int diag_bank(input logic [GROUP_BITS-1:0] group);
    return 2 * (int'(group) % DIAG_GROUPS) + 1;
  endfunction

endpackage
