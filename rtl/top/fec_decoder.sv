// ============================================================================
// fec_decoder.sv : receive-side decoder control of the top level
// ============================================================================

module fec_decoder
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Receive in
  input  logic                   rx_in_valid,
  input  logic                   rx_in_sop,
  input  logic                   rx_in_eop,
  input  logic [1:0]             rx_in_kind,
  input  logic [15:0]            rx_in_group,
  input  logic [2:0]             rx_in_slot,
  input  logic [2:0]             rx_in_path,
  input  logic [6:0]             rx_in_length,
  input  logic [3:0]             rx_in_epoch,
  input  logic [63:0]            rx_in_record,
  output logic                   rx_in_ready_q,

  // Receive out
  input  logic                   rx_out_ready,
  output logic                   rx_out_valid,
  output logic                   rx_out_sop,
  output logic                   rx_out_eop,
  output logic                   rx_out_recovered,
  output logic [15:0]            rx_out_group,
  output logic [2:0]             rx_out_slot,
  output logic [2:0]             rx_out_path,
  output logic [3:0]             rx_out_epoch,
  output logic [63:0]            rx_out_record,

  // Configuration
  input  logic                   cfg_valid,
  input  logic [23:0]            dec_timeout,

  // Command bus (C0)
  output logic [2*DEC_BANKS-1:0] dec_cmd_op,
  output logic [8*DEC_BANKS-1:0] dec_cmd_addr,
  output logic [DEC_BANKS-1:0]   dec_cmd_src,
  output logic                   cmd_rx_push,
  output logic                   cmd_rx_pop,
  output logic                   cmd_rxo_push,
  output logic                   cmd_rxo_src,

  // Events and status
  output logic                   cnt_rx_data,
  output logic                   cnt_rx_parity,
  output logic                   cnt_rx_recovered,
  output logic                   cnt_rx_duplicate,
  output logic                   cnt_rx_stale,
  output logic                   cnt_rx_unrecovered,
  output logic                   cnt_rx_frame_err,
  output logic [3:0]             dec_epoch,
  output logic                   dec_epoch_valid
);

  // ==========================================================================
  // Receive header path
  // ==========================================================================

  logic                   beat_pop;
  logic [3:0]             beat_count;
  logic                   beat_head_bad;
  logic                   head_pop;
  logic                   head_valid;
  logic [1:0]             head_kind;
  logic [GROUP_BITS-1:0]  head_group;
  logic [2:0]             head_slot;
  logic [2:0]             head_path;
  logic [LENGTH_BITS-1:0] head_length;
  logic [EPOCH_BITS-1:0]  head_epoch;
  logic [RECORD_BITS-1:0] head_record;
  logic                   head_bad;
  logic                   frame_error;

  fec_rx_header u_rx_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_in_valid   (rx_in_valid),
    .rx_in_sop     (rx_in_sop),
    .rx_in_eop     (rx_in_eop),
    .rx_in_kind    (rx_in_kind),
    .rx_in_group   (rx_in_group),
    .rx_in_slot    (rx_in_slot),
    .rx_in_path    (rx_in_path),
    .rx_in_length  (rx_in_length),
    .rx_in_epoch   (rx_in_epoch),
    .rx_in_record  (rx_in_record),
    .rx_in_ready_q (rx_in_ready_q),
    .cfg_valid     (cfg_valid),
    .cmd_rx_push   (cmd_rx_push),
    .beat_pop      (beat_pop),
    .beat_count    (beat_count),
    .beat_head_bad (beat_head_bad),
    .head_pop      (head_pop),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_group    (head_group),
    .head_slot     (head_slot),
    .head_path     (head_path),
    .head_length   (head_length),
    .head_epoch    (head_epoch),
    .head_record   (head_record),
    .head_bad      (head_bad),
    .frame_error   (frame_error)
  );

  // ==========================================================================
  // Equation tracker
  // ==========================================================================

  tracker_write_t                       write_q;
  logic                                 tick;
  logic                                 age_clear;
  logic [GROUP_BITS-1:0]                age_group;
  ctx_state_t [CONTEXTS-1:0]            state;
  logic [CONTEXTS-1:0][GROUP_BITS-1:0]  tag;
  logic [CONTEXTS-1:0][7:0]             members;
  logic [CONTEXTS-1:0]                  parity_seen;
  logic [CONTEXTS-1:0][LENGTH_BITS-1:0] length;
  logic [CONTEXTS-1:0][RECORD_BITS-1:0] record;
  logic [CONTEXTS-1:0]                  target;
  logic [CONTEXTS-1:0]                  lock;
  logic [CONTEXTS-1:0][2:0]             age;
  logic [CONTEXTS-1:0][2:0]             claim;
  peel_mode_t [CONTEXTS-1:0]            mode;
  logic [CONTEXTS-1:0]                  miss_any;
  logic [CONTEXTS-1:0]                  miss_one;
  logic [CONTEXTS-1:0][2:0]             miss_path;
  logic [CONTEXTS-1:0]                  awaiting_claim;

  fec_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_q        (write_q),
    .tick           (tick),
    .age_clear      (age_clear),
    .age_group      (age_group),
    .state          (state),
    .tag            (tag),
    .members        (members),
    .parity_seen    (parity_seen),
    .length         (length),
    .record         (record),
    .target         (target),
    .lock           (lock),
    .age            (age),
    .claim          (claim),
    .mode           (mode),
    .miss_any       (miss_any),
    .miss_one       (miss_one),
    .miss_path      (miss_path),
    .awaiting_claim (awaiting_claim)
  );

  // ==========================================================================
  // Tracker write token
  // ==========================================================================

  // One descriptor a cycle reaches the write register. Every client that
  // reads the tracker through registered copies waits until enough cycles
  // have passed since the last descriptor for its copies to be exact.
  logic                  retire_request;
  logic                  end_request;
  logic                  decide_request;
  logic                  claim_request;
  logic                  timeout_request;
  logic                  retire_grant;
  logic                  end_grant;
  logic                  decide_grant;
  logic                  claim_grant;
  logic                  timeout_grant;
  tracker_write_t        retire_write;
  tracker_write_t        end_write;
  tracker_write_t        decide_write;
  tracker_write_t        claim_write;
  tracker_write_t        timeout_write;
  tracker_write_t        write_next;
  logic [QUIET_BITS-1:0] quiet_q;
  logic                  any_grant;

  assign retire_grant  = retire_request;
  assign end_grant     = end_request && !retire_request;
  assign decide_grant  = decide_request && !retire_request && !end_request;
  assign claim_grant   = claim_request && !retire_request && !end_request && !decide_request;
  assign timeout_grant = timeout_request && !retire_request && !end_request && !decide_request
                      && !claim_request;
  assign any_grant     = retire_grant || end_grant || decide_grant || claim_grant || timeout_grant;

  always_comb begin
    write_next = '0;
    if (retire_grant) begin
      write_next = retire_write;
    end else if (end_grant) begin
      write_next = end_write;
    end else if (decide_grant) begin
      write_next = decide_write;
    end else if (claim_grant) begin
      write_next = claim_write;
    end else if (timeout_grant) begin
      write_next = timeout_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q.first.valid  <= 1'b0;
      write_q.second.valid <= 1'b0;
      write_q.flush        <= 1'b0;
      quiet_q              <= '0;
    end else begin
      write_q.first.valid  <= write_next.first.valid;
      write_q.second.valid <= write_next.second.valid;
      write_q.flush        <= write_next.flush;
      if (any_grant) begin
        quiet_q <= '0;
      end else if (quiet_q != '1) begin
        quiet_q <= quiet_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_q.first[$bits(entry_write_t)-2:0]  <= write_next.first[$bits(entry_write_t)-2:0];
    write_q.second[$bits(entry_write_t)-2:0] <= write_next.second[$bits(entry_write_t)-2:0];
    write_q.tag                              <= write_next.tag;
    write_q.length                           <= write_next.length;
    write_q.record                           <= write_next.record;
  end

  // ==========================================================================
  // Arrival decision
  // ==========================================================================

  logic                   next_free;
  logic                   quiescent;
  logic                   streams_idle;
  logic                   peel_idle;
  stream_t                stream;
  logic                   arrival_record_write;
  logic [RECORD_ADDR-1:0] arrival_record_address;
  logic                   decide_data;
  logic                   decide_parity;
  logic                   decide_duplicate;
  logic                   decide_stale;
  logic [1:0]             decide_unrecovered;

  fec_dec_decide u_decide (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_group        (head_group),
    .head_slot         (head_slot),
    .head_path         (head_path),
    .head_length       (head_length),
    .head_epoch        (head_epoch),
    .head_record       (head_record),
    .head_bad          (head_bad),
    .head_pop          (head_pop),
    .state             (state),
    .tag               (tag),
    .members           (members),
    .parity_seen       (parity_seen),
    .target            (target),
    .lock              (lock),
    .miss_any          (miss_any),
    .awaiting_claim    (awaiting_claim),
    .tick              (tick),
    .quiet             (quiet_q),
    .next_free         (next_free),
    .quiescent         (quiescent),
    .request           (decide_request),
    .grant             (decide_grant),
    .write             (decide_write),
    .stream            (stream),
    .record_write      (arrival_record_write),
    .record_address    (arrival_record_address),
    .epoch             (dec_epoch),
    .epoch_valid       (dec_epoch_valid),
    .count_data        (decide_data),
    .count_parity      (decide_parity),
    .count_duplicate   (decide_duplicate),
    .count_stale       (decide_stale),
    .count_unrecovered (decide_unrecovered)
  );

  // ==========================================================================
  // Claims
  // ==========================================================================

  logic [CONTEXTS-1:0] stream_busy;
  logic [CONTEXTS-1:0] stream_lock;
  logic                claim_unrecovered;

  fec_dec_claim u_claim (
    .clk               (clk),
    .rst_n             (rst_n),
    .state             (state),
    .tag               (tag),
    .parity_seen       (parity_seen),
    .target            (target),
    .lock              (lock),
    .miss_any          (miss_any),
    .miss_one          (miss_one),
    .miss_path         (miss_path),
    .awaiting_claim    (awaiting_claim),
    .stream_busy       (stream_busy),
    .stream_lock       (stream_lock),
    .quiet             (quiet_q),
    .request           (claim_request),
    .grant             (claim_grant),
    .write             (claim_write),
    .count_unrecovered (claim_unrecovered)
  );

  // ==========================================================================
  // Timeout
  // ==========================================================================

  logic timeout_unrecovered;

  fec_dec_timeout u_timeout (
    .clk               (clk),
    .rst_n             (rst_n),
    .dec_timeout       (dec_timeout),
    .state             (state),
    .parity_seen       (parity_seen),
    .target            (target),
    .lock              (lock),
    .age               (age),
    .miss_any          (miss_any),
    .stream_busy       (stream_busy),
    .age_clear         (age_clear),
    .tick              (tick),
    .quiet             (quiet_q),
    .request           (timeout_request),
    .grant             (timeout_grant),
    .write             (timeout_write),
    .count_unrecovered (timeout_unrecovered)
  );

  // ==========================================================================
  // Record store
  // ==========================================================================

  // An arrival's record is written in the cycle after its decision, ahead of
  // any peel access; the peel that reads it can only start after that
  // arrival's stream has ended.
  logic                   pending_write_q;
  logic [RECORD_ADDR-1:0] pending_address_q;
  logic [RECORD_BITS-1:0] pending_data_q;
  logic                   peel_record_read;
  logic                   peel_record_write;
  logic [RECORD_ADDR-1:0] peel_record_address;
  logic [RECORD_BITS-1:0] peel_record_data;
  logic                   record_ce_q;
  logic                   record_we_q;
  logic [RECORD_ADDR-1:0] record_address_q;
  logic [RECORD_BITS-1:0] record_wdata_q;
  logic [RECORD_BITS-1:0] record_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_q <= 1'b0;
    end else begin
      pending_write_q <= arrival_record_write;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_record_write) begin
      pending_address_q <= arrival_record_address;
      pending_data_q    <= head_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_ce_q <= 1'b0;
      record_we_q <= 1'b0;
    end else begin
      record_ce_q <= pending_write_q || peel_record_read || peel_record_write;
      record_we_q <= pending_write_q || peel_record_write;
    end
  end

  always_ff @(posedge clk) begin
    record_address_q <= pending_write_q ? pending_address_q : peel_record_address;
    record_wdata_q   <= pending_write_q ? pending_data_q : peel_record_data;
  end

  // The macro draws its clock energy on every edge, so its clock stops in
  // the cycles without an access.
  logic record_clk;

  fec_icg u_record_icg (
    .clk     (clk),
    .en      (record_ce_q),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  fec_sram_128x64 u_rx_records (
    .clk   (record_clk),
    .ce    (record_ce_q),
    .we    (record_we_q),
    .addr  (record_address_q),
    .wdata (record_wdata_q),
    .rdata (record_rdata)
  );

  // ==========================================================================
  // Peel scheduler
  // ==========================================================================

  logic                 peel_request;
  logic [CTX_BITS-1:0]  peel_solved;
  logic [CTX_BITS-1:0]  peel_other;
  peel_mode_t           peel_mode;
  logic [BEAT_BITS-1:0] peel_beat;
  logic                 peel_accept;
  logic                 partner_pending;
  logic                 recovered_valid;
  out_header_t          recovered_header;
  logic                 recovered_pop;
  logic                 peel_recovered;

  fec_peel u_peel (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .state            (state),
    .tag              (tag),
    .members          (members),
    .length           (length),
    .record           (record),
    .claim            (claim),
    .mode             (mode),
    .quiet            (quiet_q),
    .epoch            (dec_epoch),
    .record_port_free (!pending_write_q),
    .record_read      (peel_record_read),
    .record_write     (peel_record_write),
    .record_address   (peel_record_address),
    .record_data      (peel_record_data),
    .record_rdata     (record_rdata),
    .beat_request     (peel_request),
    .solved_index     (peel_solved),
    .other_index      (peel_other),
    .beat_mode        (peel_mode),
    .beat_index       (peel_beat),
    .beat_accept      (peel_accept),
    .partner_pending  (partner_pending),
    .header_valid     (recovered_valid),
    .header           (recovered_header),
    .header_pop       (recovered_pop),
    .request          (end_request),
    .grant            (end_grant),
    .write            (end_write),
    .idle             (peel_idle),
    .count_recovered  (peel_recovered)
  );

  assign quiescent = streams_idle && peel_idle && !pending_write_q;

  // ==========================================================================
  // Bank arbiter
  // ==========================================================================

  logic        out_pop;
  logic        out_header_push;
  out_header_t out_header;

  fec_dec_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .stream_load      (head_pop),
    .stream_in        (stream),
    .next_free        (next_free),
    .stream_busy      (stream_busy),
    .stream_lock      (stream_lock),
    .streams_idle     (streams_idle),
    .beat_count       (beat_count),
    .beat_head_bad    (beat_head_bad),
    .beat_pop         (beat_pop),
    .peel_request     (peel_request),
    .peel_solved      (peel_solved),
    .peel_other       (peel_other),
    .peel_mode        (peel_mode),
    .peel_beat        (peel_beat),
    .peel_accept      (peel_accept),
    .partner_pending  (partner_pending),
    .recovered_valid  (recovered_valid),
    .recovered_header (recovered_header),
    .recovered_pop    (recovered_pop),
    .out_pop          (out_pop),
    .out_header_push  (out_header_push),
    .out_header       (out_header),
    .retire_request   (retire_request),
    .retire_grant     (retire_grant),
    .retire_write     (retire_write),
    .age_clear        (age_clear),
    .age_group        (age_group),
    .dec_cmd_op       (dec_cmd_op),
    .dec_cmd_addr     (dec_cmd_addr),
    .dec_cmd_src      (dec_cmd_src),
    .cmd_rx_pop       (cmd_rx_pop),
    .cmd_rxo_push     (cmd_rxo_push),
    .cmd_rxo_src      (cmd_rxo_src)
  );

  // ==========================================================================
  // Receive-out sideband stage
  // ==========================================================================

  fec_rx_out u_rx_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_rxo_push     (cmd_rxo_push),
    .header_push      (out_header_push),
    .header_in        (out_header),
    .rx_out_ready     (rx_out_ready),
    .rx_out_valid     (rx_out_valid),
    .rx_out_sop       (rx_out_sop),
    .rx_out_eop       (rx_out_eop),
    .rx_out_recovered (rx_out_recovered),
    .rx_out_group     (rx_out_group),
    .rx_out_slot      (rx_out_slot),
    .rx_out_path      (rx_out_path),
    .rx_out_epoch     (rx_out_epoch),
    .rx_out_record    (rx_out_record),
    .beat_pop         (out_pop)
  );

  // ==========================================================================
  // Event pulses
  // ==========================================================================

  // A decision can abandon two equations at once, so unrecovered losses
  // queue and leave one a cycle.
  logic [2:0] unrecovered_q;
  logic [2:0] unrecovered_add;

  assign unrecovered_add = 3'(decide_unrecovered[0]) + 3'(decide_unrecovered[1])
                         + 3'(claim_unrecovered) + 3'(timeout_unrecovered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unrecovered_q      <= '0;
      cnt_rx_data        <= 1'b0;
      cnt_rx_parity      <= 1'b0;
      cnt_rx_recovered   <= 1'b0;
      cnt_rx_duplicate   <= 1'b0;
      cnt_rx_stale       <= 1'b0;
      cnt_rx_unrecovered <= 1'b0;
      cnt_rx_frame_err   <= 1'b0;
    end else begin
      unrecovered_q      <= unrecovered_q + unrecovered_add - 3'(unrecovered_q != '0);
      cnt_rx_data        <= decide_data;
      cnt_rx_parity      <= decide_parity;
      cnt_rx_recovered   <= peel_recovered;
      cnt_rx_duplicate   <= decide_duplicate;
      cnt_rx_stale       <= decide_stale;
      cnt_rx_unrecovered <= unrecovered_q != '0;
      cnt_rx_frame_err   <= frame_error;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (unrecovered_q <= 3'd5) else $error("unrecovered event queue overflow");
      assert (!(pending_write_q && (peel_record_read || peel_record_write)))
        else $error("record store port used twice");
      assert (!(write_q.first.valid && write_q.first.retag && awaiting_claim[write_q.first.index]))
        else $error("entry awaiting its claim retagged");
      assert (!(write_q.second.valid && write_q.second.retag && awaiting_claim[write_q.second.index]))
        else $error("entry awaiting its claim retagged");
      assert (!(write_q.flush && (awaiting_claim != '0)))
        else $error("window emptied while an entry awaits its claim");
    end
  end
`endif

endmodule
