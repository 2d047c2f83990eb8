// ============================================================================
// fec_dec_claim.sv : solvable detection and claim of the missing member
// ============================================================================

module fec_dec_claim
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Tracker fields
  input  ctx_state_t [CONTEXTS-1:0]              state,
  input  logic [CONTEXTS-1:0][GROUP_BITS-1:0]    tag,
  input  logic [CONTEXTS-1:0]                    parity_seen,
  input  logic [CONTEXTS-1:0]                    target,
  input  logic [CONTEXTS-1:0]                    lock,
  input  logic [CONTEXTS-1:0]                    miss_any,
  input  logic [CONTEXTS-1:0]                    miss_one,
  input  logic [CONTEXTS-1:0][2:0]               miss_path,
  input  logic [CONTEXTS-1:0]                    awaiting_claim,

  // Arrival streams
  input  logic [CONTEXTS-1:0]                    stream_busy,
  input  logic [CONTEXTS-1:0]                    stream_lock,

  // Tracker write token
  input  logic [QUIET_BITS-1:0]                  quiet,
  output logic                                   request,
  input  logic                                   grant,
  output tracker_write_t                         write,
  output logic                                   count_unrecovered
);

  // ==========================================================================
  // Candidates
  // ==========================================================================

  logic [CONTEXTS-1:0]               candidate;
  logic [CONTEXTS-1:0]               candidate_q;
  logic [CONTEXTS-1:0][CTX_BITS-1:0] other;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_candidate
    localparam logic [CTX_BITS-1:0] INDEX = CTX_BITS'(i);

    assign candidate[i] = (state[i] == ST_OPEN) && parity_seen[i] && miss_one[i]
                       && !stream_busy[i] && !stream_lock[i] && !lock[i] && !target[i];

    // Other equation of the missing packet
    assign other[i] = is_row(INDEX) ? diag_index(tag[i], 3'(INDEX[2:0] - miss_path[i]))
                                    : row_index(tag[i], member_slot(INDEX, miss_path[i]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= candidate;
    end
  end

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic                picked_q;
  logic [CTX_BITS-1:0] solved_q;
  logic [CTX_BITS-1:0] other_q;
  logic [CTX_BITS-1:0] solved;
  logic [CONTEXTS-1:0] deferred_q;
  logic [CONTEXTS-1:0] eligible;

  assign eligible = candidate_q & ~deferred_q;
  assign solved   = lowest_index(eligible);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q <= 1'b0;
    end else begin
      picked_q <= eligible != '0;
    end
  end

  always_ff @(posedge clk) begin
    solved_q <= solved;
    other_q  <= other[solved];
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // Fields are registered first and compared one cycle later
  logic                  fetched_q;
  logic                  looked_q;
  logic                  still_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [GROUP_BITS-1:0] other_tag_q;
  logic [2:0]            path_q;
  ctx_state_t            other_state_q;
  logic                  other_target_q;
  logic                  other_lock_q;
  logic                  other_busy_q;
  logic                  other_lost_q;
  logic                  other_awaiting_q;
  logic                  other_holds_q;
  logic                  other_newer_q;
  logic                  decide_still_q;
  logic [GROUP_BITS-1:0] decide_group_q;
  logic [2:0]            decide_path_q;
  ctx_state_t            decide_state_q;
  logic                  decide_target_q;
  logic                  decide_lock_q;
  logic                  decide_busy_q;
  logic                  decide_lost_q;
  logic                  decide_awaiting_q;
  logic [CTX_BITS-1:0]   fetched_solved_q;
  logic [CTX_BITS-1:0]   fetched_other_q;
  logic [CTX_BITS-1:0]   decide_solved_q;
  logic [CTX_BITS-1:0]   decide_other_q;
  logic [CONTEXTS-1:0]   cycle_q;
  logic                  cycle_pair_q;
  logic                  decide_cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_q <= 1'b0;
      looked_q  <= 1'b0;
    end else begin
      fetched_q <= picked_q;
      looked_q  <= fetched_q;
    end
  end

  always_ff @(posedge clk) begin
    fetched_solved_q <= solved_q;
    fetched_other_q  <= other_q;
    still_q          <= candidate_q[solved_q];
    group_q          <= tag[solved_q];
    other_tag_q      <= tag[other_q];
    path_q           <= miss_path[solved_q];
    other_state_q    <= state[other_q];
    other_target_q   <= target[other_q];
    other_lock_q     <= lock[other_q] || stream_lock[other_q];
    other_busy_q     <= stream_busy[other_q];
    other_lost_q     <= (state[other_q] == ST_OPEN) && parity_seen[other_q] && miss_any[other_q];
    other_awaiting_q <= awaiting_claim[other_q];
    cycle_pair_q     <= cycle_q[solved_q] && cycle_q[other_q];
  end

  always_ff @(posedge clk) begin
    other_holds_q     <= (other_state_q != ST_EMPTY) && (other_tag_q == group_q);
    other_newer_q     <= (other_state_q != ST_EMPTY) && is_newer(other_tag_q, group_q);
    decide_still_q    <= still_q;
    decide_group_q    <= group_q;
    decide_path_q     <= path_q;
    decide_state_q    <= other_state_q;
    decide_target_q   <= other_target_q;
    decide_lock_q     <= other_lock_q;
    decide_busy_q     <= other_busy_q;
    decide_lost_q     <= other_lost_q;
    decide_awaiting_q <= other_awaiting_q;
    decide_solved_q   <= fetched_solved_q;
    decide_other_q    <= fetched_other_q;
    decide_cycle_q    <= cycle_pair_q;
  end

  // ==========================================================================
  // Claim
  // ==========================================================================

  logic       guarded;
  logic       waits;
  logic       solvable;
  peel_mode_t peel_mode;
  logic       abandon;
  logic       yield;

  // An older group's entry awaiting its own claim is never taken over
  assign guarded = (decide_state_q == ST_SOLVABLE) || decide_target_q || decide_lock_q || decide_busy_q
                || decide_awaiting_q;

  // Older is not an order for groups 32,768 apart or spread round the whole
  // circle, so entries that wait on one another can close a cycle. Inside a
  // cycle the claim leaves Co untouched, as for a newer group, and so ends it.
  assign waits = looked_q && decide_still_q && !other_holds_q && !other_newer_q && decide_awaiting_q;

  // A second peel into one context waits for the first, because the target
  // flag is a single bit that the first peel's end clears.
  always_comb begin
    solvable  = 1'b0;
    peel_mode = MODE_NONE;
    abandon   = 1'b0;
    if (other_holds_q) begin
      if (!decide_lock_q && !decide_target_q && (decide_state_q != ST_SOLVABLE)) begin
        solvable  = 1'b1;
        peel_mode = (decide_state_q == ST_OPEN) ? MODE_XOR : MODE_NONE;
      end
    end else if (other_newer_q || (decide_awaiting_q && decide_cycle_q)) begin
      solvable  = 1'b1;
      peel_mode = MODE_NONE;
    end else if (!guarded) begin
      solvable  = 1'b1;
      peel_mode = MODE_WRITE;
      abandon   = 1'b1;
    end
  end

  assign request = looked_q && decide_still_q && solvable && (quiet >= QUIET_BITS'(5));

  // A candidate that waits on an older entry awaiting its claim is passed
  // over until the next grant. Otherwise the lowest index would be picked
  // again and again, and the older entry, which may sit at a higher index,
  // would never be claimed.
  assign yield = waits && !decide_cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_q <= '0;
    end else begin
      deferred_q <= ((grant || (eligible == '0)) ? '0 : deferred_q)
                  | (yield ? (CONTEXTS'(1) << decide_solved_q) : '0);
    end
  end

  // A round in which every entry awaiting its claim was passed over can
  // only end on a cycle, because each of them waits on another such entry.
  // Entries that wait on the cycle through a chain were passed over too, so
  // a walk from one of them along Co, one step a cycle, is kept up for more
  // steps than any chain can have and so ends on the cycle. That entry and
  // its Co are marked until the next grant. The walk stops without a mark
  // once it reaches an entry that no longer awaits its claim.
  logic                closed;
  logic                walking_q;
  logic [CTX_BITS-1:0] walk_q;
  logic [CTX_BITS-1:0] steps_q;

  assign closed = (eligible == '0) && (deferred_q != '0) && ((awaiting_claim & ~deferred_q) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking_q <= 1'b0;
      cycle_q   <= '0;
    end else if (grant || (candidate_q == '0)) begin
      walking_q <= 1'b0;
      cycle_q   <= '0;
    end else if (walking_q) begin
      if (!awaiting_claim[walk_q]) begin
        walking_q <= 1'b0;
      end else if (steps_q == '1) begin
        walking_q <= 1'b0;
        cycle_q   <= (CONTEXTS'(1) << walk_q) | (CONTEXTS'(1) << other[walk_q]);
      end
    end else if (closed) begin
      walking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walking_q) begin
      walk_q  <= other[walk_q];
      steps_q <= steps_q + 1'b1;
    end else begin
      walk_q  <= lowest_index(deferred_q);
      steps_q <= '0;
    end
  end

  always_comb begin
    write = '0;
    write.tag = decide_group_q;

    write.first.valid     = 1'b1;
    write.first.index     = decide_solved_q;
    write.first.set_state = 1'b1;
    write.first.state     = ST_SOLVABLE;
    write.first.set_bit   = 1'b1;
    write.first.bit_index = decide_path_q;
    write.first.set_claim = 1'b1;
    write.first.claim     = decide_path_q;
    write.first.mode      = peel_mode;

    write.second.valid      = other_holds_q || abandon;
    write.second.index      = decide_other_q;
    write.second.retag      = abandon;
    write.second.set_bit    = 1'b1;
    write.second.bit_index  = decide_path_q;
    write.second.set_target = peel_mode != MODE_NONE;
    write.second.set_lock   = abandon;
  end

  assign count_unrecovered = grant && abandon && decide_lost_q;

endmodule
