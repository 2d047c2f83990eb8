// ============================================================================
// fec_peel.sv : peel scheduler, record rebuild and peel beats
// ============================================================================

module fec_peel
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Tracker fields
  input  ctx_state_t [CONTEXTS-1:0]              state,
  input  logic [CONTEXTS-1:0][GROUP_BITS-1:0]    tag,
  input  logic [CONTEXTS-1:0][7:0]               members,
  input  logic [CONTEXTS-1:0][LENGTH_BITS-1:0]   length,
  input  logic [CONTEXTS-1:0][RECORD_BITS-1:0]   record,
  input  logic [CONTEXTS-1:0][2:0]               claim,
  input  peel_mode_t [CONTEXTS-1:0]              mode,
  input  logic [QUIET_BITS-1:0]                  quiet,
  input  logic [EPOCH_BITS-1:0]                  epoch,

  // Record store port
  input  logic                                   record_port_free,
  output logic                                   record_read,
  output logic                                   record_write,
  output logic [RECORD_ADDR-1:0]                 record_address,
  output logic [RECORD_BITS-1:0]                 record_data,
  input  logic [RECORD_BITS-1:0]                 record_rdata,

  // Peel beats to the bank arbiter
  output logic                                   beat_request,
  output logic [CTX_BITS-1:0]                    solved_index,
  output logic [CTX_BITS-1:0]                    other_index,
  output peel_mode_t                             beat_mode,
  output logic [BEAT_BITS-1:0]                   beat_index,
  input  logic                                   beat_accept,
  input  logic                                   partner_pending,

  // Recovered packet headers
  output logic                                   header_valid,
  output out_header_t                            header,
  input  logic                                   header_pop,

  // Tracker write token
  output logic                                   request,
  input  logic                                   grant,
  output tracker_write_t                         write,
  output logic                                   idle,
  output logic                                   count_recovered
);

  typedef enum logic [2:0] {
    PEEL_IDLE,
    PEEL_FETCH,
    PEEL_PLAN,
    PEEL_RECORD,
    PEEL_REBUILD,
    PEEL_DATA,
    PEEL_DRAIN,
    PEEL_FINISH
  } peel_state_t;

  peel_state_t            state_q;
  logic [CONTEXTS-1:0]    solvable_q;
  logic [CTX_BITS-1:0]    solved_q;
  logic [CTX_BITS-1:0]    other_q;
  logic [GROUP_BITS-1:0]  group_q;
  logic [2:0]             lost_slot_q;
  logic [2:0]             lost_path_q;
  peel_mode_t             mode_q;
  logic [7:0]             pending_q;
  logic [1:0]             read_pipe_q;
  logic [RECORD_BITS-1:0] rebuilt_q;
  logic [BEAT_BITS-1:0]   beat_q;
  logic                   header_full;

  // ==========================================================================
  // Solvable entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solvable_q <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        solvable_q[i] <= state[i] == ST_SOLVABLE;
      end
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // The solved entry's fields hold still while it is solvable. They are
  // registered in FETCH and the read list is formed in PLAN.
  logic [7:0]             members_q;
  logic [LENGTH_BITS-1:0] length_q;
  logic [2:0]             plan_slot;
  logic [7:0]             plan_reads;

  assign plan_slot = member_slot(solved_q, lost_path_q);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      plan_reads[p] = members_q[p] && (3'(p) != lost_path_q)
                   && ({1'b0, member_slot(solved_q, 3'(p)), 3'(p)} < length_q);
    end
  end

  // ==========================================================================
  // Record rebuild
  // ==========================================================================

  logic [2:0] read_path;
  logic       read_now;
  logic       rebuild_now;

  assign read_path = {|(pending_q & ~(pending_q - 8'd1) & 8'hf0),
                      |(pending_q & ~(pending_q - 8'd1) & 8'hcc),
                      |(pending_q & ~(pending_q - 8'd1) & 8'haa)};
  assign read_now  = (state_q == PEEL_RECORD) && (pending_q != '0) && record_port_free;

  assign rebuild_now = (state_q == PEEL_REBUILD) && !header_full && record_port_free;

  // In mode NONE the packet joins no other equation, so its record is not
  // stored. Inside a wait cycle Co keeps an equation that may still read
  // the record at the same address.
  assign record_read    = read_now;
  assign record_write   = rebuild_now && (mode_q != MODE_NONE);
  assign record_address = read_now ? {group_q[0], member_slot(solved_q, read_path), read_path}
                                   : {group_q[0], lost_slot_q, lost_path_q};
  assign record_data    = rebuilt_q;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0] drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= PEEL_IDLE;
      read_pipe_q <= '0;
      drain_q     <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[0], read_now};
      case (state_q)
        PEEL_IDLE: begin
          if ((quiet >= QUIET_BITS'(2)) && (solvable_q != '0)) begin
            state_q <= PEEL_FETCH;
          end
        end
        PEEL_FETCH: begin
          state_q <= PEEL_PLAN;
        end
        PEEL_PLAN: begin
          state_q <= PEEL_RECORD;
        end
        PEEL_RECORD: begin
          if ((pending_q == '0) && (read_pipe_q == '0) && !read_now) begin
            state_q <= PEEL_REBUILD;
          end
        end
        PEEL_REBUILD: begin
          if (rebuild_now) begin
            state_q <= PEEL_DATA;
          end
        end
        PEEL_DATA: begin
          if (beat_accept && (beat_q == 5'd31)) begin
            state_q <= PEEL_DRAIN;
            drain_q <= 3'd2;
          end
        end
        PEEL_DRAIN: begin
          drain_q <= drain_q - 3'(drain_q != '0);
          if ((drain_q == '0) && !partner_pending) begin
            state_q <= PEEL_FINISH;
          end
        end
        PEEL_FINISH: begin
          if (grant) begin
            state_q <= PEEL_IDLE;
          end
        end
        default: begin
          state_q <= PEEL_IDLE;
        end
      endcase
    end
  end

  // Working registers
  always_ff @(posedge clk) begin
    if (state_q == PEEL_IDLE) begin
      solved_q <= lowest_index(solvable_q);
    end

    if (state_q == PEEL_FETCH) begin
      group_q     <= tag[solved_q];
      lost_path_q <= claim[solved_q];
      members_q   <= members[solved_q];
      length_q    <= length[solved_q];
      mode_q      <= mode[solved_q];
      rebuilt_q   <= record[solved_q];
      beat_q      <= '0;
    end else if (read_pipe_q[1]) begin
      rebuilt_q <= rebuilt_q ^ record_rdata;
    end

    if (state_q == PEEL_PLAN) begin
      lost_slot_q <= plan_slot;
      pending_q   <= plan_reads;
      other_q     <= is_row(solved_q) ? diag_index(group_q, 3'(solved_q[2:0] - lost_path_q))
                                      : row_index(group_q, plan_slot);
    end

    if (read_now) begin
      pending_q[read_path] <= 1'b0;
    end

    if (beat_accept) begin
      beat_q <= beat_q + 5'd1;
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  assign beat_request = state_q == PEEL_DATA;
  assign solved_index = solved_q;
  assign other_index  = other_q;
  assign beat_mode    = mode_q;
  assign beat_index   = beat_q;

  // ==========================================================================
  // Recovered header queue
  // ==========================================================================

  logic [1:0]  header_write_q;
  logic [1:0]  header_read_q;
  logic [1:0]  header_clk;
  out_header_t [1:0] header_q;
  out_header_t header_in;

  assign header_in.recovered = 1'b1;
  assign header_in.group     = group_q;
  assign header_in.slot      = lost_slot_q;
  assign header_in.path      = lost_path_q;
  assign header_in.epoch     = epoch;
  assign header_in.record    = rebuilt_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_header
    fec_icg u_header_icg (
      .clk     (clk),
      .en      (rebuild_now && (header_write_q[0] == 1'(entry))),
      .test_en (scan_en),
      .gclk    (header_clk[entry])
    );

    out_header_t stored_q;

    always_ff @(posedge header_clk[entry]) begin
      stored_q <= header_in;
    end

    assign header_q[entry] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_q <= '0;
      header_read_q  <= '0;
    end else begin
      if (rebuild_now) begin
        header_write_q <= header_write_q + 2'd1;
      end
      if (header_pop) begin
        header_read_q <= header_read_q + 2'd1;
      end
    end
  end

  assign header_full  = (header_write_q - header_read_q) == 2'd2;
  assign header_valid = header_write_q != header_read_q;
  assign header       = header_q[header_read_q[0]];

  // ==========================================================================
  // End of peel
  // ==========================================================================

  assign request = state_q == PEEL_FINISH;

  always_comb begin
    write = '0;
    write.first.valid      = 1'b1;
    write.first.index      = solved_q;
    write.first.set_state  = 1'b1;
    write.first.state      = ST_OPEN;
    write.second.valid        = mode_q != MODE_NONE;
    write.second.index        = other_q;
    write.second.clear_target = 1'b1;
    write.second.clear_lock   = 1'b1;
  end

  assign idle            = (state_q == PEEL_IDLE) && (solvable_q == '0);
  assign count_recovered = grant;

endmodule
