// ============================================================================
// fec_dec_decide.sv : arrival decision at each packet's sop
// ============================================================================

module fec_dec_decide
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Header queue head
  input  logic                                   head_valid,
  input  logic [1:0]                             head_kind,
  input  logic [GROUP_BITS-1:0]                  head_group,
  input  logic [2:0]                             head_slot,
  input  logic [2:0]                             head_path,
  input  logic [LENGTH_BITS-1:0]                 head_length,
  input  logic [EPOCH_BITS-1:0]                  head_epoch,
  input  logic [RECORD_BITS-1:0]                 head_record,
  input  logic                                   head_bad,
  output logic                                   head_pop,

  // Tracker fields
  input  ctx_state_t [CONTEXTS-1:0]              state,
  input  logic [CONTEXTS-1:0][GROUP_BITS-1:0]    tag,
  input  logic [CONTEXTS-1:0][7:0]               members,
  input  logic [CONTEXTS-1:0]                    parity_seen,
  input  logic [CONTEXTS-1:0]                    target,
  input  logic [CONTEXTS-1:0]                    lock,
  input  logic [CONTEXTS-1:0]                    miss_any,
  input  logic [CONTEXTS-1:0]                    awaiting_claim,
  input  logic                                   tick,

  // Tracker write token
  input  logic [QUIET_BITS-1:0]                  quiet,
  input  logic                                   next_free,
  input  logic                                   quiescent,
  output logic                                   request,
  input  logic                                   grant,
  output tracker_write_t                         write,
  output stream_t                                stream,

  // Record store write
  output logic                                   record_write,
  output logic [RECORD_ADDR-1:0]                 record_address,

  // Epoch and events
  output logic [EPOCH_BITS-1:0]                  epoch,
  output logic                                   epoch_valid,
  output logic                                   count_data,
  output logic                                   count_parity,
  output logic                                   count_duplicate,
  output logic                                   count_stale,
  output logic [1:0]                             count_unrecovered
);

  // ==========================================================================
  // Context lookup
  // ==========================================================================

  // Field copies of both contexts, refreshed every cycle. They are exact
  // when no tracker write was issued in the two cycles before the decision.
  typedef struct packed {
    ctx_state_t state;
    logic       holds;
    logic       newer;
    logic       member;
    logic       parity;
    logic       target;
    logic       lock;
    logic       miss_any;
    logic       awaiting;
  } view_t;

  logic                is_data;
  logic [CTX_BITS-1:0] first_index;
  logic [CTX_BITS-1:0] second_index;
  view_t               first_view;
  view_t               second_view;
  view_t               first_q;
  view_t               second_q;
  logic                looked_q;

  assign is_data      = head_kind == KIND_DATA;
  assign first_index  = (head_kind == KIND_DIAGONAL) ? diag_index(head_group, head_slot)
                                                     : row_index(head_group, head_slot);
  assign second_index = diag_index(head_group, 3'(head_slot - head_path));

  function automatic view_t look(input logic [CTX_BITS-1:0] index,
                                 input ctx_state_t [CONTEXTS-1:0] state_in,
                                 input logic [CONTEXTS-1:0][GROUP_BITS-1:0] tag_in,
                                 input logic [CONTEXTS-1:0][7:0] members_in,
                                 input logic [CONTEXTS-1:0] parity_in,
                                 input logic [CONTEXTS-1:0] target_in,
                                 input logic [CONTEXTS-1:0] lock_in,
                                 input logic [CONTEXTS-1:0] miss_in,
                                 input logic [CONTEXTS-1:0] awaiting_in,
                                 input logic [GROUP_BITS-1:0] group,
                                 input logic [2:0] path);
    view_t view;
    view.state    = state_in[index];
    view.holds    = (state_in[index] != ST_EMPTY) && (tag_in[index] == group);
    view.newer    = (state_in[index] != ST_EMPTY) && is_newer(tag_in[index], group);
    view.member   = members_in[index][path];
    view.parity   = parity_in[index];
    view.target   = target_in[index];
    view.lock     = lock_in[index];
    view.miss_any = miss_in[index];
    view.awaiting = awaiting_in[index];
    return view;
  endfunction

  assign first_view  = look(first_index, state, tag, members, parity_seen, target, lock, miss_any,
                            awaiting_claim, head_group, head_path);
  assign second_view = look(second_index, state, tag, members, parity_seen, target, lock, miss_any,
                            awaiting_claim, head_group, head_path);

  always_ff @(posedge clk) begin
    first_q  <= first_view;
    second_q <= second_view;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      looked_q <= 1'b0;
    end else begin
      looked_q <= head_valid && !head_pop;
    end
  end

  // Any entry awaiting its claim, exact under the same quiet rule as the views
  logic awaiting_any_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_any_q <= 1'b0;
    end else begin
      awaiting_any_q <= |awaiting_claim;
    end
  end

  // ==========================================================================
  // Epoch
  // ==========================================================================

  // After four timeout ticks with no packet of the current epoch, any other
  // epoch counts as newer, so a sender whose epoch restarted is followed.
  logic [EPOCH_BITS-1:0] epoch_q;
  logic                  epoch_valid_q;
  logic [2:0]            epoch_age_q;
  logic [EPOCH_BITS-1:0] epoch_distance;
  logic                  epoch_quiet;
  logic                  epoch_newer;
  logic                  epoch_older;

  assign epoch_distance = head_epoch - epoch_q;
  assign epoch_quiet    = epoch_age_q >= 3'd4;
  assign epoch_newer    = epoch_valid_q && (epoch_distance != '0)
                       && (!epoch_distance[EPOCH_BITS-1] || epoch_quiet);
  assign epoch_older    = epoch_valid_q && epoch_distance[EPOCH_BITS-1] && !epoch_quiet;

  // ==========================================================================
  // Decision
  // ==========================================================================

  // Busy and lock bits of the arrival streams are left out of every view:
  // arrivals issue in order, so a later packet's ops to a word always follow
  // those of the streams ahead of it.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic guarded(input view_t view);
    return (view.state == ST_SOLVABLE) || view.target || view.lock;
  endfunction

  // Another group's entry awaiting its claim turns SOLVABLE only after its
  // own stream ends and the claim path has run, so the packet waits for it
  // as for a guarded entry rather than retag it. The group compare is left
  // until after the view registers, off the lookup path.
  function automatic logic kept(input view_t view);
    return guarded(view) || (view.awaiting && !view.holds);
  endfunction

  function automatic logic must_wait(input view_t view);
    return view.lock || (kept(view) && !view.holds) || (view.holds && (view.state == ST_SOLVABLE));
  endfunction

  function automatic logic lost_equation(input view_t view);
    return (view.state == ST_OPEN) && view.parity && view.miss_any;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic         ready;
  logic         wait_packet;
  logic         flush;
  logic         stale;
  logic         duplicate;
  logic         accumulate;
  logic         forward;
  logic         first_xor;
  logic         first_write;
  logic         first_dead;
  logic         second_xor;
  logic         second_write;
  logic         second_dead;
  logic         first_bit;
  logic         second_bit;
  logic         first_parity;
  logic         first_retag;
  logic         second_retag;

  assign ready = head_valid && looked_q && (quiet >= QUIET_BITS'(2)) && next_free;

  always_comb begin
    wait_packet  = 1'b0;
    flush        = 1'b0;
    stale        = 1'b0;
    duplicate    = 1'b0;
    accumulate   = 1'b0;
    forward      = 1'b0;
    first_xor    = 1'b0;
    first_write  = 1'b0;
    first_dead   = 1'b0;
    first_bit    = 1'b0;
    first_parity = 1'b0;
    first_retag  = 1'b0;
    second_retag = 1'b0;
    second_xor   = 1'b0;
    second_write = 1'b0;
    second_dead  = 1'b0;
    second_bit   = 1'b0;

    if (head_kind == KIND_RESERVED) begin
      // dropped, counted by framing
    end else if (epoch_newer) begin
      flush = 1'b1;
    end else if (epoch_older) begin
      stale   = 1'b1;
      forward = is_data;
    end else if (is_data) begin
      // A copy whose bit is set where its group still stands is a duplicate,
      // even when its other context has moved on to a newer group.
      if ((first_q.holds && first_q.member) || (second_q.holds && second_q.member)) begin
        duplicate = 1'b1;
      end else if (first_q.newer || second_q.newer) begin
        // The packet is forwarded and accumulated nowhere. Every context not
        // held by a newer group becomes DEAD for this group with the bit set,
        // so that no later equation rebuilds the packet and no copy passes.
        if ((!first_q.newer && kept(first_q)) || (!second_q.newer && kept(second_q))) begin
          wait_packet = 1'b1;
        end else begin
          stale        = 1'b1;
          forward      = 1'b1;
          first_dead   = !first_q.newer;
          first_bit    = !first_q.newer;
          first_retag  = !first_q.newer && !first_q.holds;
          second_dead  = !second_q.newer;
          second_bit   = !second_q.newer;
          second_retag = !second_q.newer && !second_q.holds;
        end
      end else if (must_wait(first_q) || must_wait(second_q)) begin
        wait_packet = 1'b1;
      end else begin
        accumulate   = 1'b1;
        forward      = 1'b1;
        first_bit    = 1'b1;
        second_bit   = 1'b1;
        first_xor    = first_q.holds && (first_q.state == ST_OPEN);
        first_write  = !first_q.holds;
        second_xor   = second_q.holds && (second_q.state == ST_OPEN);
        second_write = !second_q.holds;
      end
    end else begin
      if (first_q.newer) begin
        stale = 1'b1;
      end else if (first_q.holds && (first_q.parity || (first_q.state == ST_DEAD))) begin
        duplicate = first_q.parity;
      end else if (must_wait(first_q)) begin
        wait_packet = 1'b1;
      end else begin
        first_parity = 1'b1;
        first_xor    = first_q.holds;
        first_write  = !first_q.holds;
      end
    end
  end

  // A packet with a framing error on its sop beat issues no stream. Each
  // context that would have taken one becomes DEAD, retagged where a WRITE
  // stream would have retagged it.
  logic first_stream;
  logic second_stream;
  logic first_kill;
  logic second_kill;

  assign first_kill    = head_bad && (first_xor || first_write);
  assign second_kill   = head_bad && (second_xor || second_write);
  assign first_stream  = !head_bad && (first_xor || first_write);
  assign second_stream = !head_bad && (second_xor || second_write);

  // ==========================================================================
  // Token request
  // ==========================================================================

  logic go;

  // A newer epoch also waits for every entry awaiting its claim, so that its
  // packet is rebuilt before the window is emptied.
  assign request  = ready && !wait_packet && (!flush || (quiescent && !awaiting_any_q));
  assign go       = grant && !flush;
  assign head_pop = go;

  // ==========================================================================
  // Tracker write
  // ==========================================================================

  always_comb begin
    write = '0;
    write.tag    = head_group;
    write.length = head_length;
    write.record = head_record;
    write.flush  = flush;

    write.first.valid      = first_write || first_bit || first_dead || first_parity;
    write.first.index      = first_index;
    write.first.retag      = first_write || first_retag;
    write.first.set_state  = first_dead || first_kill;
    write.first.state      = ST_DEAD;
    write.first.set_bit    = first_bit;
    write.first.bit_index  = head_path;
    write.first.set_parity = first_parity && !head_bad;

    write.second.valid     = is_data && (second_write || second_bit || second_dead);
    write.second.index     = second_index;
    write.second.retag     = second_write || second_retag;
    write.second.set_state = second_dead || second_kill;
    write.second.state     = ST_DEAD;
    write.second.set_bit   = second_bit;
    write.second.bit_index = head_path;
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  always_comb begin
    stream              = '0;
    stream.valid        = 1'b1;
    stream.forward      = forward;
    stream.refresh      = !stale && (head_kind != KIND_RESERVED);
    stream.bad          = head_bad;
    stream.first_index  = first_index;
    stream.first_op     = !first_stream ? OP_NOP : (first_xor ? OP_XOR : OP_WRITE);
    stream.second_index = second_index;
    stream.second_op    = !second_stream ? OP_NOP : (second_xor ? OP_XOR : OP_WRITE);
    stream.group        = head_group;
    stream.slot         = head_slot;
    stream.path         = head_path;
    stream.epoch        = head_epoch;
    stream.record       = head_record;
  end

  assign record_write   = go && accumulate;
  assign record_address = {head_group[0], head_slot, head_path};

  // ==========================================================================
  // Epoch register and events
  // ==========================================================================

  logic epoch_keep;

  assign epoch_keep = epoch_older || (head_kind == KIND_RESERVED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q       <= '0;
      epoch_valid_q <= 1'b0;
      epoch_age_q   <= '0;
    end else if (grant && !epoch_keep) begin
      epoch_q       <= head_epoch;
      epoch_valid_q <= 1'b1;
      epoch_age_q   <= '0;
    end else if (tick && epoch_valid_q && !epoch_quiet) begin
      epoch_age_q <= epoch_age_q + 3'd1;
    end
  end

  assign epoch       = epoch_q;
  assign epoch_valid = epoch_valid_q;

  assign count_data      = go && is_data;
  assign count_parity    = go && (head_kind == KIND_ROW || head_kind == KIND_DIAGONAL);
  assign count_duplicate = go && duplicate;
  assign count_stale     = go && stale;
  assign count_unrecovered = {go && (first_write || first_retag) && lost_equation(first_q),
                              go && (second_write || second_retag) && lost_equation(second_q)};

endmodule
