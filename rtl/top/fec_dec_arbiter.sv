// ============================================================================
// fec_dec_arbiter.sv : decoder bank arbiter and command register
// ============================================================================

module fec_dec_arbiter
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Decided arrivals
  input  logic                          stream_load,
  input  stream_t                       stream_in,
  output logic                          next_free,
  output logic [CONTEXTS-1:0]           stream_busy,
  output logic [CONTEXTS-1:0]           stream_lock,
  output logic                          streams_idle,

  // Receive FIFO mirror
  input  logic [3:0]                    beat_count,
  input  logic                          beat_head_bad,
  output logic                          beat_pop,

  // Peel beats
  input  logic                          peel_request,
  input  logic [CTX_BITS-1:0]           peel_solved,
  input  logic [CTX_BITS-1:0]           peel_other,
  input  peel_mode_t                    peel_mode,
  input  logic [BEAT_BITS-1:0]          peel_beat,
  output logic                          peel_accept,
  output logic                          partner_pending,

  // Recovered packets
  input  logic                          recovered_valid,
  input  out_header_t                   recovered_header,
  output logic                          recovered_pop,

  // Receive-out stage
  input  logic                          out_pop,
  output logic                          out_header_push,
  output out_header_t                   out_header,

  // Poisoned streams
  output logic                          retire_request,
  input  logic                          retire_grant,
  output tracker_write_t                retire_write,

  // Ageing
  output logic                          age_clear,
  output logic [GROUP_BITS-1:0]         age_group,

  // Command register (C0)
  output logic [2*DEC_BANKS-1:0]        dec_cmd_op,
  output logic [8*DEC_BANKS-1:0]        dec_cmd_addr,
  output logic [DEC_BANKS-1:0]          dec_cmd_src,
  output logic                          cmd_rx_pop,
  output logic                          cmd_rxo_push,
  output logic                          cmd_rxo_src
);

  localparam int SLOTS = 8;

  // ==========================================================================
  // Stream slots
  // ==========================================================================

  typedef struct packed {
    logic                valid;
    logic [CTX_BITS-1:0] first_index;
    logic                first_used;
    logic [CTX_BITS-1:0] second_index;
    logic                second_used;
  } retire_t;

  stream_t              next_q;
  stream_t              active_q;
  logic                 next_valid_q;
  logic                 active_valid_q;
  retire_t              retire_q;
  logic [BEAT_BITS-1:0] beat_q;

  // ==========================================================================
  // Reservation table and credits
  // ==========================================================================

  // Bit i of a bank is the command and SRAM slot of the op that issues i
  // cycles after the one now being decided. An op takes its issue slot and,
  // when it writes, the slot 3 later. A peel's partner op takes slots 4 and 7.
  logic [DEC_BANKS-1:0][SLOTS-1:0] busy_q;
  logic [DEC_BANKS-1:0][SLOTS-1:0] reserve;
  logic [3:0]                      out_credit_q;
  logic [3:0]                      recovered_credit_q;
  logic [3:0]                      recovered_ready_q;
  logic [3:0]                      read_delay_q;

  typedef struct packed {
    logic                 valid;
    logic [BANK_BITS-1:0] bank;
    logic [2:0]           context_index;
    logic [BEAT_BITS-1:0] beat;
    bank_op_t             op;
  } partner_t;

  partner_t partner_q [4];

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_ARRIVAL,
    OWNER_RECOVERED
  } owner_t;

  owner_t               owner_q;
  logic [BEAT_BITS-1:0] recovered_beat_q;

  // ==========================================================================
  // Peel beat
  // ==========================================================================

  logic [BANK_BITS-1:0] solved_bank;
  logic [BANK_BITS-1:0] other_bank;
  logic                 peel_partner;
  logic                 peel_go;

  assign solved_bank  = peel_solved[CTX_BITS-1:3];
  assign other_bank   = peel_other[CTX_BITS-1:3];
  assign peel_partner = peel_mode != MODE_NONE;

  assign peel_go = peel_request
                && !busy_q[solved_bank][0]
                && (!peel_partner || (!busy_q[other_bank][4] && !busy_q[other_bank][7]))
                && (recovered_credit_q != '0);

  // ==========================================================================
  // Arrival beat
  // ==========================================================================

  logic [BANK_BITS-1:0] first_bank;
  logic [BANK_BITS-1:0] second_bank;
  logic                 first_used;
  logic                 second_used;
  logic                 first_free;
  logic                 second_free;
  logic                 last_beat;
  logic                 poison;
  logic                 forward_free;
  logic                 recovered_start;
  logic                 recovered_go;
  logic                 arrival_go;

  assign first_bank  = active_q.first_index[CTX_BITS-1:3];
  assign second_bank = active_q.second_index[CTX_BITS-1:3];
  assign first_used  = active_q.first_op != OP_NOP;
  assign second_used = active_q.second_op != OP_NOP;

  assign first_free  = !first_used
                    || (!busy_q[first_bank][0] && !busy_q[first_bank][3]
                        && !(peel_go && (solved_bank == first_bank)));
  assign second_free = !second_used
                    || (!busy_q[second_bank][0] && !busy_q[second_bank][3]
                        && !(peel_go && (solved_bank == second_bank)));

  assign last_beat = beat_q == 5'd31;
  assign poison    = last_beat && (active_q.bad || beat_head_bad) && (first_used || second_used);

  // The output goes to one packet at a time; a recovered packet whose first
  // beat is ready takes it ahead of a new arrival.
  assign recovered_start = (owner_q == OWNER_NONE) && recovered_valid && (recovered_ready_q != '0);
  assign recovered_go    = ((owner_q == OWNER_RECOVERED) || recovered_start)
                        && (recovered_ready_q != '0) && (out_credit_q != '0);

  assign forward_free = !active_q.forward
                     || ((out_credit_q != '0)
                         && ((owner_q == OWNER_ARRIVAL)
                             || ((owner_q == OWNER_NONE) && (beat_q == '0) && !recovered_start)));

  assign arrival_go = active_valid_q && (beat_count != '0) && first_free && second_free
                   && forward_free && !(poison && retire_q.valid);

  assign beat_pop    = arrival_go;
  assign peel_accept = peel_go;

  // ==========================================================================
  // Reservations
  // ==========================================================================

  always_comb begin
    reserve = '0;
    if (peel_go) begin
      reserve[solved_bank][0] = 1'b1;
      if (peel_partner) begin
        reserve[other_bank][4] = 1'b1;
        reserve[other_bank][7] = 1'b1;
      end
    end
    if (arrival_go && first_used) begin
      reserve[first_bank][0] = 1'b1;
      reserve[first_bank][3] = 1'b1;
    end
    if (arrival_go && second_used) begin
      reserve[second_bank][0] = 1'b1;
      reserve[second_bank][3] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int b = 0; b < DEC_BANKS; b++) begin
        busy_q[b] <= {1'b0, busy_q[b][SLOTS-1:1] | reserve[b][SLOTS-1:1]};
      end
    end
  end

  // ==========================================================================
  // Partner delay line
  // ==========================================================================

  partner_t partner_in;

  assign partner_in.valid         = peel_go && peel_partner;
  assign partner_in.bank          = other_bank;
  assign partner_in.context_index = peel_other[2:0];
  assign partner_in.beat          = peel_beat;
  assign partner_in.op            = (peel_mode == MODE_XOR) ? OP_XOR : OP_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        partner_q[stage] <= '0;
      end
    end else begin
      partner_q[0] <= partner_in;
      for (int stage = 1; stage < 4; stage++) begin
        partner_q[stage] <= partner_q[stage - 1];
      end
    end
  end

  assign partner_pending = partner_q[0].valid || partner_q[1].valid
                        || partner_q[2].valid || partner_q[3].valid;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A peel READ lands in the recovered FIFO five cycles after its issue
  // decision, and may be pushed to the output from then on.
  logic out_push;

  assign out_push = (arrival_go && active_q.forward) || recovered_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit_q       <= 4'(STAGE_DEPTH);
      recovered_credit_q <= 4'(REC_FIFO_DEPTH);
      recovered_ready_q  <= '0;
      read_delay_q       <= '0;
    end else begin
      out_credit_q       <= out_credit_q - 4'(out_push) + 4'(out_pop);
      recovered_credit_q <= recovered_credit_q - 4'(peel_go) + 4'(recovered_go);
      recovered_ready_q  <= recovered_ready_q + 4'(read_delay_q[3]) - 4'(recovered_go);
      read_delay_q       <= {read_delay_q[2:0], peel_go};
    end
  end

  // ==========================================================================
  // Output ownership
  // ==========================================================================

  assign recovered_pop = recovered_go && (recovered_beat_q == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q          <= OWNER_NONE;
      recovered_beat_q <= '0;
    end else begin
      if (recovered_go) begin
        recovered_beat_q <= recovered_beat_q + 5'd1;
        owner_q          <= (recovered_beat_q == 5'd31) ? OWNER_NONE : OWNER_RECOVERED;
      end else if (arrival_go && active_q.forward) begin
        owner_q <= last_beat ? OWNER_NONE : OWNER_ARRIVAL;
      end
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic promote;

  assign promote   = next_valid_q && (!active_valid_q || (arrival_go && last_beat));
  assign next_free = !next_valid_q;

  // Payload of both slots; the valid bits of the structures are unused
  always_ff @(posedge clk) begin
    if (stream_load) begin
      next_q <= stream_in;
    end
    if (promote) begin
      active_q <= next_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q   <= 1'b0;
      active_valid_q <= 1'b0;
      retire_q       <= '0;
      beat_q         <= '0;
      age_clear      <= 1'b0;
    end else begin
      age_clear <= arrival_go && last_beat && active_q.refresh;

      if (stream_load) begin
        next_valid_q <= 1'b1;
      end else if (promote) begin
        next_valid_q <= 1'b0;
      end

      if (promote) begin
        active_valid_q <= 1'b1;
        beat_q         <= '0;
      end else if (arrival_go) begin
        beat_q <= beat_q + 5'd1;
        if (last_beat) begin
          active_valid_q <= 1'b0;
        end
      end

      if (arrival_go && poison) begin
        retire_q.valid        <= 1'b1;
        retire_q.first_index  <= active_q.first_index;
        retire_q.first_used   <= first_used;
        retire_q.second_index <= active_q.second_index;
        retire_q.second_used  <= second_used;
      end else if (retire_grant) begin
        retire_q.valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_go && last_beat) begin
      age_group <= active_q.group;
    end
  end

  // ==========================================================================
  // Busy and lock vectors
  // ==========================================================================

  // A poisoned context that a younger stream has since rewritten keeps its
  // new equation.
  logic first_rewritten;
  logic second_rewritten;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic rewrites(input logic valid, input stream_t slot, input logic [CTX_BITS-1:0] index);
    return valid
        && (((slot.first_op == OP_WRITE) && (slot.first_index == index))
         || ((slot.second_op == OP_WRITE) && (slot.second_index == index)));
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign first_rewritten  = rewrites(active_valid_q, active_q, retire_q.first_index)
                         || rewrites(next_valid_q, next_q, retire_q.first_index);
  assign second_rewritten = rewrites(active_valid_q, active_q, retire_q.second_index)
                         || rewrites(next_valid_q, next_q, retire_q.second_index);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      stream_busy[i] = 1'b0;
      stream_lock[i] = 1'b0;
      if (active_valid_q && (active_q.first_op != OP_NOP) && (active_q.first_index == CTX_BITS'(i))) begin
        stream_busy[i] = 1'b1;
        stream_lock[i] = stream_lock[i] || (active_q.first_op == OP_WRITE);
      end
      if (active_valid_q && (active_q.second_op != OP_NOP) && (active_q.second_index == CTX_BITS'(i))) begin
        stream_busy[i] = 1'b1;
        stream_lock[i] = stream_lock[i] || (active_q.second_op == OP_WRITE);
      end
      if (next_valid_q && (next_q.first_op != OP_NOP) && (next_q.first_index == CTX_BITS'(i))) begin
        stream_busy[i] = 1'b1;
        stream_lock[i] = stream_lock[i] || (next_q.first_op == OP_WRITE);
      end
      if (next_valid_q && (next_q.second_op != OP_NOP) && (next_q.second_index == CTX_BITS'(i))) begin
        stream_busy[i] = 1'b1;
        stream_lock[i] = stream_lock[i] || (next_q.second_op == OP_WRITE);
      end
      if (retire_q.valid && ((retire_q.first_used && (retire_q.first_index == CTX_BITS'(i)))
                          || (retire_q.second_used && (retire_q.second_index == CTX_BITS'(i))))) begin
        stream_busy[i] = 1'b1;
        stream_lock[i] = 1'b1;
      end
    end
  end

  assign streams_idle = !next_valid_q && !active_valid_q && !retire_q.valid;

  // ==========================================================================
  // Poison write
  // ==========================================================================

  assign retire_request = retire_q.valid;

  always_comb begin
    retire_write = '0;
    retire_write.first.valid      = retire_q.first_used && !first_rewritten;
    retire_write.first.index      = retire_q.first_index;
    retire_write.first.set_state  = 1'b1;
    retire_write.first.state      = ST_DEAD;
    retire_write.second.valid     = retire_q.second_used && !second_rewritten;
    retire_write.second.index     = retire_q.second_index;
    retire_write.second.set_state = 1'b1;
    retire_write.second.state     = ST_DEAD;
  end

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic [DEC_BANKS-1:0][1:0] op_next;
  logic [DEC_BANKS-1:0][7:0] address_next;
  logic [DEC_BANKS-1:0]      source_next;

  always_comb begin
    for (int b = 0; b < DEC_BANKS; b++) begin
      op_next[b]      = OP_NOP;
      address_next[b] = '0;
      source_next[b]  = SRC_RX_HEAD;
      if (partner_q[3].valid && (partner_q[3].bank == BANK_BITS'(b))) begin
        op_next[b]      = partner_q[3].op;
        address_next[b] = {partner_q[3].context_index, partner_q[3].beat};
        source_next[b]  = SRC_PARTNER;
      end else if (peel_go && (solved_bank == BANK_BITS'(b))) begin
        op_next[b]      = OP_READ;
        address_next[b] = {peel_solved[2:0], peel_beat};
      end else if (arrival_go && first_used && (first_bank == BANK_BITS'(b))) begin
        op_next[b]      = active_q.first_op;
        address_next[b] = {active_q.first_index[2:0], beat_q};
      end else if (arrival_go && second_used && (second_bank == BANK_BITS'(b))) begin
        op_next[b]      = active_q.second_op;
        address_next[b] = {active_q.second_index[2:0], beat_q};
      end
    end
  end

  // Addresses and sources are reset too, so that no output of the command
  // bus is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_cmd_op   <= '0;
      dec_cmd_addr <= '0;
      dec_cmd_src  <= '0;
      cmd_rx_pop   <= 1'b0;
      cmd_rxo_push <= 1'b0;
      cmd_rxo_src  <= 1'b0;
    end else begin
      dec_cmd_op   <= op_next;
      dec_cmd_addr <= address_next;
      dec_cmd_src  <= source_next;
      cmd_rx_pop   <= arrival_go;
      cmd_rxo_push <= out_push;
      cmd_rxo_src  <= recovered_go;
    end
  end

  // ==========================================================================
  // Output header
  // ==========================================================================

  out_header_t arrival_header;

  assign arrival_header.recovered = 1'b0;
  assign arrival_header.group     = active_q.group;
  assign arrival_header.slot      = active_q.slot;
  assign arrival_header.path      = active_q.path;
  assign arrival_header.epoch     = active_q.epoch;
  assign arrival_header.record    = active_q.record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_header_push <= 1'b0;
    end else begin
      out_header_push <= recovered_start ? recovered_go
                                         : (arrival_go && active_q.forward && (owner_q == OWNER_NONE));
    end
  end

  always_ff @(posedge clk) begin
    if (recovered_start) begin
      out_header <= recovered_header;
    end else if (arrival_go && active_q.forward && (owner_q == OWNER_NONE)) begin
      out_header <= arrival_header;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================

  // SRAM use of each bank, from the command register alone
  logic [DEC_BANKS-1:0][2:0] write_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delay_q <= '0;
    end else begin
      for (int b = 0; b < DEC_BANKS; b++) begin
        write_delay_q[b] <= {write_delay_q[b][1:0],
                             (dec_cmd_op[2*b +: 2] == OP_XOR) || (dec_cmd_op[2*b +: 2] == OP_WRITE)};
        assert (!((dec_cmd_op[2*b +: 2] != OP_NOP) && write_delay_q[b][2]))
          else $error("bank %0d: command meets the write of an earlier op", b);
      end
      assert (out_credit_q <= 4'(STAGE_DEPTH)) else $error("output credit above depth");
      assert (!(out_push && (out_credit_q == '0))) else $error("output push without credit");
      assert (!(peel_go && (recovered_credit_q == '0))) else $error("peel read without credit");
      assert (recovered_credit_q <= 4'(REC_FIFO_DEPTH)) else $error("recovered credit above depth");
      assert (!(recovered_go && (recovered_ready_q == '0))) else $error("recovered push with no beat");
      assert (!(stream_load && next_valid_q)) else $error("next stream slot overwritten");
    end
  end
`endif

endmodule
