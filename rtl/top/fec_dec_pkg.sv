// ============================================================================
// fec_dec_pkg.sv : decoder tracker types and context map
// ============================================================================

package fec_dec_pkg;

  import fec_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int CTX_BITS    = $clog2(CONTEXTS);
  localparam int BANK_BITS   = CTX_BITS - 3;
  localparam int BEAT_BITS   = 5;
  localparam int RECORD_ADDR = 7;
  localparam int QUIET_BITS  = 3;

  // ==========================================================================
  // Tracker entry state and peel modes
  // ==========================================================================

  // A peel in progress keeps its entry in ST_SOLVABLE; the peel scheduler
  // holds the index, so PEELING needs no code of its own.
  typedef enum logic [1:0] {
    ST_EMPTY    = 2'd0,
    ST_OPEN     = 2'd1,
    ST_SOLVABLE = 2'd2,
    ST_DEAD     = 2'd3
  } ctx_state_t;

  typedef enum logic [1:0] {
    MODE_NONE  = 2'd0,
    MODE_XOR   = 2'd1,
    MODE_WRITE = 2'd2
  } peel_mode_t;

  // ==========================================================================
  // Tracker write descriptor
  // ==========================================================================

  // Retag loads the shared tag, opens the entry and clears members, parity,
  // target, lock and age. The other fields then apply on top of it.
  typedef struct packed {
    logic                valid;
    logic [CTX_BITS-1:0] index;
    logic                set_state;
    ctx_state_t          state;
    logic                retag;
    logic                set_bit;
    logic [2:0]          bit_index;
    logic                set_parity;
    logic                set_target;
    logic                clear_target;
    logic                set_lock;
    logic                clear_lock;
    logic                set_claim;
    logic [2:0]          claim;
    peel_mode_t          mode;
  } entry_write_t;

  typedef struct packed {
    entry_write_t                first;
    entry_write_t                second;
    logic [GROUP_BITS-1:0]       tag;
    logic [LENGTH_BITS-1:0]      length;
    logic [RECORD_BITS-1:0]      record;
    logic                        flush;
  } tracker_write_t;

  // ==========================================================================
  // Arrival stream
  // ==========================================================================

  typedef struct packed {
    logic                   valid;
    logic                   forward;
    logic                   refresh;
    logic                   bad;
    logic [CTX_BITS-1:0]    first_index;
    bank_op_t               first_op;
    logic [CTX_BITS-1:0]    second_index;
    bank_op_t               second_op;
    logic [GROUP_BITS-1:0]  group;
    logic [2:0]             slot;
    logic [2:0]             path;
    logic [EPOCH_BITS-1:0]  epoch;
    logic [RECORD_BITS-1:0] record;
  } stream_t;

  // ==========================================================================
  // Receive-out packet header
  // ==========================================================================

  typedef struct packed {
    logic                   recovered;
    logic [GROUP_BITS-1:0]  group;
    logic [2:0]             slot;
    logic [2:0]             path;
    logic [EPOCH_BITS-1:0]  epoch;
    logic [RECORD_BITS-1:0] record;
  } out_header_t;

  // ==========================================================================
  // Context map
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL

  function automatic logic [CTX_BITS-1:0] row_index(input logic [GROUP_BITS-1:0] group,
                                                    input logic [2:0]            slot);
    logic [BANK_BITS-1:0] bank;
    bank = BANK_BITS'(row_bank(group));
    return {bank, slot};
  endfunction

  function automatic logic [CTX_BITS-1:0] diag_index(input logic [GROUP_BITS-1:0] group,
                                                     input logic [2:0]            diagonal);
    logic [BANK_BITS-1:0] bank;
    bank = BANK_BITS'(diag_bank(group));
    return {bank, diagonal};
  endfunction

  // Rows live in even banks, diagonals in odd banks
  function automatic logic is_row(input logic [CTX_BITS-1:0] index);
    return !index[3];
  endfunction

  // Slot of the member on a path, for the context at an index
  function automatic logic [2:0] member_slot(input logic [CTX_BITS-1:0] index,
                                             input logic [2:0]          path);
    return is_row(index) ? index[2:0] : 3'(index[2:0] + path);
  endfunction

  // verilator lint_on UNUSEDSIGNAL

  // Serial order of 16-bit group numbers
  function automatic logic is_newer(input logic [GROUP_BITS-1:0] a,
                                    input logic [GROUP_BITS-1:0] b);
    logic [GROUP_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[GROUP_BITS-1];
  endfunction

  // Lowest set bit of a context vector, isolated and then encoded
  function automatic logic [CTX_BITS-1:0] lowest_index(input logic [CONTEXTS-1:0] vector);
    logic [CONTEXTS-1:0] onehot;
    logic [CTX_BITS-1:0] index;
    onehot = vector & (~vector + 1'b1);
    index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      index = index | (onehot[i] ? CTX_BITS'(i) : '0);
    end
    return index;
  endfunction

endpackage
