// ============================================================================
// fec_tracker.sv : equation tracker, one entry a decoder context
// ============================================================================

module fec_tracker
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Registered write descriptor and ageing
  input  tracker_write_t                         write_q,
  input  logic                                   tick,
  input  logic                                   age_clear,
  input  logic [GROUP_BITS-1:0]                  age_group,

  // Entry fields
  output ctx_state_t [CONTEXTS-1:0]              state,
  output logic [CONTEXTS-1:0][GROUP_BITS-1:0]    tag,
  output logic [CONTEXTS-1:0][7:0]               members,
  output logic [CONTEXTS-1:0]                    parity_seen,
  output logic [CONTEXTS-1:0][LENGTH_BITS-1:0]   length,
  output logic [CONTEXTS-1:0][RECORD_BITS-1:0]   record,
  output logic [CONTEXTS-1:0]                    target,
  output logic [CONTEXTS-1:0]                    lock,
  output logic [CONTEXTS-1:0][2:0]               age,
  output logic [CONTEXTS-1:0][2:0]               claim,
  output peel_mode_t [CONTEXTS-1:0]              mode,

  // Missing members, from members and length
  output logic [CONTEXTS-1:0]                    miss_any,
  output logic [CONTEXTS-1:0]                    miss_one,
  output logic [CONTEXTS-1:0][2:0]               miss_path,
  output logic [CONTEXTS-1:0]                    awaiting_claim
);

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry

    localparam logic [CTX_BITS-1:0] INDEX = CTX_BITS'(i);

    // ========================================================================
    // Write decode
    // ========================================================================

    logic         hit_first;
    entry_write_t request;
    logic         hit;

    assign hit_first = write_q.first.valid && (write_q.first.index == INDEX);
    assign request   = hit_first ? write_q.first : write_q.second;
    assign hit       = request.valid && (request.index == INDEX);

    // ========================================================================
    // Control fields
    // ========================================================================

    ctx_state_t             state_q;
    logic [GROUP_BITS-1:0]  tag_q;
    logic [7:0]             members_q;
    logic                   parity_q;
    logic [LENGTH_BITS-1:0] length_q;
    logic                   target_q;
    logic                   lock_q;
    logic [2:0]             age_q;
    logic [2:0]             claim_q;
    peel_mode_t             mode_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q  <= ST_EMPTY;
        target_q <= 1'b0;
        lock_q   <= 1'b0;
      end else if (write_q.flush) begin
        state_q  <= ST_EMPTY;
        target_q <= 1'b0;
        lock_q   <= 1'b0;
      end else if (hit) begin
        if (request.retag) begin
          state_q  <= ST_OPEN;
          target_q <= 1'b0;
          lock_q   <= 1'b0;
        end
        if (request.set_state) begin
          state_q <= request.state;
        end
        if (request.clear_target) begin
          target_q <= 1'b0;
        end
        if (request.set_target) begin
          target_q <= 1'b1;
        end
        if (request.clear_lock) begin
          lock_q <= 1'b0;
        end
        if (request.set_lock) begin
          lock_q <= 1'b1;
        end
      end
    end

    // Tag, members and claim need no reset: an empty entry is never read
    always_ff @(posedge clk) begin
      if (hit) begin
        if (request.retag) begin
          tag_q     <= write_q.tag;
          members_q <= '0;
          parity_q  <= 1'b0;
          length_q  <= 7'd64;
        end
        if (request.set_bit) begin
          members_q[request.bit_index] <= 1'b1;
        end
        if (request.set_parity) begin
          parity_q <= 1'b1;
          length_q <= write_q.length;
        end
        if (request.set_claim) begin
          claim_q <= request.claim;
          mode_q  <= request.mode;
        end
      end
    end

    // ========================================================================
    // Age
    // ========================================================================

    logic age_reset;

    assign age_reset = (hit && request.retag)
                    || (age_clear && (state_q != ST_EMPTY) && (tag_q == age_group));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_q <= '0;
      end else if (age_reset) begin
        age_q <= '0;
      end else if (tick && (state_q != ST_EMPTY) && (age_q != 3'd7)) begin
        age_q <= age_q + 3'd1;
      end
    end

    // ========================================================================
    // Parity record
    // ========================================================================

    logic                   record_clk;
    logic [RECORD_BITS-1:0] record_q;

    fec_icg u_record_icg (
      .clk     (clk),
      .en      (hit && request.set_parity),
      .test_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= write_q.record;
    end

    // ========================================================================
    // Missing members
    // ========================================================================

    // Positions at or beyond the group length count as present
    logic [7:0] missing;

    for (genvar p = 0; p < 8; p++) begin : g_path
      localparam logic [6:0] POSITION = {1'b0, member_slot(INDEX, 3'(p)), 3'(p)};
      assign missing[p] = !members_q[p] && (POSITION < length_q);
    end

    assign miss_any[i]  = |missing;
    assign miss_one[i]  = (missing != '0) && ((missing & (missing - 8'd1)) == '0);
    assign miss_path[i] = {|(missing & 8'hf0), |(missing & 8'hcc), |(missing & 8'haa)};

    // Open with its parity and one member missing, so SOLVABLE at its claim
    assign awaiting_claim[i] = (state_q == ST_OPEN) && parity_q && miss_one[i];

    // ========================================================================
    // Outputs
    // ========================================================================

    assign state[i]       = state_q;
    assign tag[i]         = tag_q;
    assign members[i]     = members_q;
    assign parity_seen[i] = parity_q;
    assign length[i]      = length_q;
    assign record[i]      = record_q;
    assign target[i]      = target_q;
    assign lock[i]        = lock_q;
    assign age[i]         = age_q;
    assign claim[i]       = claim_q;
    assign mode[i]        = mode_q;

  end

endmodule
