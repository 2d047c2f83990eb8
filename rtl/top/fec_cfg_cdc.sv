// ============================================================================
// fec_cfg_cdc.sv : configuration and snapshot handshake loop
// ============================================================================

module fec_cfg_cdc (
  input  logic          scan_en,

  // Core side
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [319:0]  counter_values,
  input  logic [3:0]    dec_epoch,
  input  logic          dec_epoch_valid,
  output logic          cfg_valid,
  output logic [23:0]   enc_timeout,
  output logic [23:0]   dec_timeout,
  output logic [3:0]    enc_epoch,
  output logic          flush,
  output logic          counter_clear,

  // APB side
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic [23:0]   enc_timeout_reg,
  input  logic [23:0]   dec_timeout_reg,
  input  logic          flush_request,
  input  logic          clear_request,
  input  logic          freeze,
  output logic          clear_busy,
  output logic [319:0]  snapshot_counters,
  output logic [3:0]    status_enc_epoch,
  output logic          status_configured,
  output logic [3:0]    status_dec_epoch,
  output logic          status_dec_epoch_valid
);

  // ==========================================================================
  // Crossing registers
  // ==========================================================================

  // Core to APB, stable while req is high
  logic [319:0] snap_hold_counters;
  logic [3:0]   snap_hold_enc_epoch;
  logic [3:0]   snap_hold_dec_epoch;
  logic         snap_hold_dec_epoch_valid;
  logic         snap_hold_cfg_valid;
  logic         snap_hold_restart;
  logic [1:0]   snap_hold_flush_seen;
  logic         snap_hold_clear_seen;
  logic         snap_hold_valid;

  // APB to core, stable while ack is high
  logic [23:0]  cfg_hold_enc_timeout;
  logic [23:0]  cfg_hold_dec_timeout;
  logic [1:0]   cfg_hold_flush_seq;
  logic         cfg_hold_clear_seq;
  logic [3:0]   cfg_hold_epoch;
  logic         cfg_hold_fresh;

  logic         req_q;
  logic         ack_q;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       ack_sync;
  logic       capture;
  logic       reload;
  logic       restart_pending_q;
  logic       first_capture_q;
  logic [1:0] flush_seen_q;
  logic       clear_seen_q;
  logic       clear_armed_q;

  fec_sync u_ack_sync (
    .clk (core_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign capture = req_q & ack_sync;
  assign reload  = ~req_q & ~ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_q <= 1'b1;
    end else if (capture) begin
      req_q <= 1'b0;
    end else if (reload) begin
      req_q <= 1'b1;
    end
  end

  // Configuration capture. The epoch is taken only when the APB side
  // computed it from a snapshot that this core loaded since its reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid         <= 1'b0;
      enc_timeout       <= '0;
      dec_timeout       <= '0;
      enc_epoch         <= '0;
      flush             <= 1'b0;
      restart_pending_q <= 1'b1;
      first_capture_q   <= 1'b1;
      flush_seen_q      <= '0;
      clear_seen_q      <= 1'b0;
      clear_armed_q     <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (capture) begin
        enc_timeout     <= cfg_hold_enc_timeout;
        dec_timeout     <= cfg_hold_dec_timeout;
        flush_seen_q    <= cfg_hold_flush_seq;
        first_capture_q <= 1'b0;
        if (!first_capture_q && (cfg_hold_flush_seq != flush_seen_q)) begin
          flush <= 1'b1;
        end
        clear_seen_q <= cfg_hold_clear_seq;
        if (!first_capture_q && (cfg_hold_clear_seq != clear_seen_q)) begin
          clear_armed_q <= 1'b1;
        end
        if (cfg_hold_fresh && snap_hold_valid) begin
          enc_epoch         <= cfg_hold_epoch;
          restart_pending_q <= 1'b0;
          cfg_valid         <= 1'b1;
        end
      end
      if (reload) begin
        clear_armed_q <= 1'b0;
      end
    end
  end

  // The counters clear at the edge that reloads the snapshot, so that the
  // snapshot holds every event before the clear.
  assign counter_clear = reload & clear_armed_q;

  // Snapshot reload
  logic snap_gclk;

  fec_icg u_snap_gate (
    .clk     (core_clk),
    .en      (reload),
    .test_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    snap_hold_counters        <= counter_values;
    snap_hold_enc_epoch       <= enc_epoch;
    snap_hold_dec_epoch       <= dec_epoch;
    snap_hold_dec_epoch_valid <= dec_epoch_valid;
    snap_hold_cfg_valid       <= cfg_valid;
    snap_hold_restart         <= restart_pending_q;
    snap_hold_flush_seen      <= flush_seen_q;
    snap_hold_clear_seen      <= clear_seen_q;
  end

  // The only crossing bit with a reset. A core reset clears it at any time,
  // so the APB side reads it through a synchronizer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_hold_valid <= 1'b0;
    end else if (reload) begin
      snap_hold_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic       req_sync;
  logic       snap_valid_sync;
  logic       sample;
  logic       release_ack;
  logic       fresh;
  logic [3:0] epoch_q;
  logic [3:0] epoch_next;
  logic       flush_pending_q;
  logic       clear_pending_q;
  logic       clear_wait_q;

  fec_sync u_req_sync (
    .clk (apb_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  fec_sync u_valid_sync (
    .clk (apb_clk),
    .d   (snap_hold_valid),
    .q   (snap_valid_sync)
  );

  assign sample      = req_sync & ~ack_q;
  assign release_ack = ~req_sync & ack_q;
  assign fresh       = snap_valid_sync & snap_hold_restart;

  // A restarted core gets the next epoch, otherwise the APB copy follows the core
  always_comb begin
    if (fresh) begin
      epoch_next = epoch_q + 4'd1;
    end else if (snap_valid_sync) begin
      epoch_next = snap_hold_enc_epoch;
    end else begin
      epoch_next = epoch_q;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ack_q <= 1'b0;
    end else if (sample) begin
      ack_q <= 1'b1;
    end else if (release_ack) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      epoch_q                <= '0;
      flush_pending_q        <= 1'b0;
      clear_pending_q        <= 1'b0;
      clear_wait_q           <= 1'b0;
      status_configured      <= 1'b0;
      status_dec_epoch       <= '0;
      status_dec_epoch_valid <= 1'b0;
    end else begin
      if (flush_request) begin
        flush_pending_q <= 1'b1;
      end else if (sample && snap_valid_sync) begin
        flush_pending_q <= 1'b0;
      end
      // A CLEAR written while one is pending or on its way joins it
      if (clear_request && !clear_busy) begin
        clear_pending_q <= 1'b1;
      end else if (sample && snap_valid_sync) begin
        clear_pending_q <= 1'b0;
      end
      if (sample && snap_valid_sync) begin
        clear_wait_q <= clear_pending_q;
      end
      if (sample) begin
        epoch_q <= epoch_next;
        if (snap_valid_sync) begin
          status_configured      <= snap_hold_cfg_valid;
          status_dec_epoch       <= snap_hold_dec_epoch;
          status_dec_epoch_valid <= snap_hold_dec_epoch_valid;
        end
      end
    end
  end

  assign status_enc_epoch = epoch_q;
  assign clear_busy       = clear_pending_q | clear_wait_q;

  // Configuration hold. The flush number is the core's last seen one,
  // advanced by one when a flush is pending, so an APB reset never flushes.
  logic cfg_gclk;

  fec_icg u_cfg_gate (
    .clk     (apb_clk),
    .en      (sample),
    .test_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    cfg_hold_enc_timeout <= enc_timeout_reg;
    cfg_hold_dec_timeout <= dec_timeout_reg;
    cfg_hold_epoch       <= epoch_next;
    cfg_hold_fresh       <= fresh;
    if (snap_valid_sync) begin
      cfg_hold_flush_seq <= snap_hold_flush_seen + {1'b0, flush_pending_q};
      cfg_hold_clear_seq <= snap_hold_clear_seen ^ clear_pending_q;
    end else begin
      cfg_hold_flush_seq <= 2'd0;
      cfg_hold_clear_seq <= 1'b0;
    end
  end

  // Counter copy seen by the registers. The snapshot that returns after a
  // clear was sent is loaded even while FREEZE holds the copy.
  logic copy_en;
  logic copy_gclk;

  assign copy_en = (sample & snap_valid_sync & (~freeze | clear_wait_q)) | ~apb_rst_n;

  fec_icg u_copy_gate (
    .clk     (apb_clk),
    .en      (copy_en),
    .test_en (scan_en),
    .gclk    (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    if (!apb_rst_n) begin
      snapshot_counters <= '0;
    end else begin
      snapshot_counters <= snap_hold_counters;
    end
  end

endmodule
