// ============================================================================
// fec_top.sv : loss-repair block top level
// ============================================================================

module fec_top
  import fec_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // Receive in, from the MAC
  input  logic                 rx_in_valid,
  input  logic                 rx_in_sop,
  input  logic                 rx_in_eop,
  output logic                 rx_in_ready,
  input  logic [1:0]           rx_in_kind,
  input  logic [15:0]          rx_in_group,
  input  logic [2:0]           rx_in_slot,
  input  logic [2:0]           rx_in_path,
  input  logic [6:0]           rx_in_length,
  input  logic [3:0]           rx_in_epoch,
  input  logic [63:0]          rx_in_record,
  input  logic [BUS_BITS-1:0]  rx_in_data,

  // Receive out, to the transport engine
  output logic                 rx_out_valid,
  output logic                 rx_out_sop,
  output logic                 rx_out_eop,
  input  logic                 rx_out_ready,
  output logic                 rx_out_recovered,
  output logic [15:0]          rx_out_group,
  output logic [2:0]           rx_out_slot,
  output logic [2:0]           rx_out_path,
  output logic [3:0]           rx_out_epoch,
  output logic [63:0]          rx_out_record,
  output logic [BUS_BITS-1:0]  rx_out_data,

  // Transmit in, from the transport engine
  input  logic                 tx_in_valid,
  input  logic                 tx_in_sop,
  input  logic                 tx_in_eop,
  output logic                 tx_in_ready,
  input  logic [63:0]          tx_in_record,
  input  logic [BUS_BITS-1:0]  tx_in_data,

  // Transmit out, to the MAC
  output logic                 tx_out_valid,
  output logic                 tx_out_sop,
  output logic                 tx_out_eop,
  input  logic                 tx_out_ready,
  output logic [1:0]           tx_out_kind,
  output logic [15:0]          tx_out_group,
  output logic [2:0]           tx_out_slot,
  output logic [2:0]           tx_out_path,
  output logic [6:0]           tx_out_length,
  output logic [3:0]           tx_out_epoch,
  output logic [63:0]          tx_out_record,
  output logic [BUS_BITS-1:0]  tx_out_data,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Scan
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]           scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic              core_rst_n_sync;
  logic              apb_rst_n_sync;
  logic [SLICES-1:0] slice_rst_n_q;

  fec_rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  fec_rst_sync u_apb_rst_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .rst_n_sync (apb_rst_n_sync)
  );

  // One register per slice, placed at the slice's command inputs
  always_ff @(posedge core_clk) begin
    slice_rst_n_q <= {SLICES{core_rst_n_sync}};
  end

  // ==========================================================================
  // Configuration, registers and counters
  // ==========================================================================

  logic          cfg_valid;
  logic [23:0]   enc_timeout;
  logic [23:0]   dec_timeout;
  logic [3:0]    enc_epoch;
  logic          flush;
  logic [23:0]   enc_timeout_reg;
  logic [23:0]   dec_timeout_reg;
  logic          freeze;
  logic          flush_request;
  logic          clear_request;
  logic          clear_busy;
  logic          counter_clear;
  logic [319:0]  counter_values;
  logic [319:0]  snapshot_counters;
  logic [3:0]    status_enc_epoch;
  logic          status_configured;
  logic [3:0]    status_dec_epoch;
  logic          status_dec_epoch_valid;
  logic [3:0]    dec_epoch;
  logic          dec_epoch_valid;

  logic          cnt_rx_data;
  logic          cnt_rx_parity;
  logic          cnt_rx_recovered;
  logic          cnt_rx_duplicate;
  logic          cnt_rx_stale;
  logic          cnt_rx_unrecovered;
  logic          cnt_rx_frame_err;
  logic          cnt_tx_data;
  logic          cnt_tx_parity;
  logic          cnt_tx_frame_err;

  fec_cfg_cdc u_cfg_cdc (
    .scan_en                (scan_en),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n_sync),
    .counter_values         (counter_values),
    .dec_epoch              (dec_epoch),
    .dec_epoch_valid        (dec_epoch_valid),
    .cfg_valid              (cfg_valid),
    .enc_timeout            (enc_timeout),
    .dec_timeout            (dec_timeout),
    .enc_epoch              (enc_epoch),
    .flush                  (flush),
    .counter_clear          (counter_clear),
    .apb_clk                (apb_clk),
    .apb_rst_n              (apb_rst_n_sync),
    .enc_timeout_reg        (enc_timeout_reg),
    .dec_timeout_reg        (dec_timeout_reg),
    .flush_request          (flush_request),
    .clear_request          (clear_request),
    .freeze                 (freeze),
    .clear_busy             (clear_busy),
    .snapshot_counters      (snapshot_counters),
    .status_enc_epoch       (status_enc_epoch),
    .status_configured      (status_configured),
    .status_dec_epoch       (status_dec_epoch),
    .status_dec_epoch_valid (status_dec_epoch_valid)
  );

  fec_apb_regs u_apb_regs (
    .clk                    (apb_clk),
    .rst_n                  (apb_rst_n_sync),
    .psel                   (apb_psel),
    .penable                (apb_penable),
    .pwrite                 (apb_pwrite),
    .paddr                  (apb_paddr),
    .pwdata                 (apb_pwdata),
    .prdata                 (apb_prdata),
    .pslverr                (apb_pslverr),
    .enc_timeout_reg        (enc_timeout_reg),
    .dec_timeout_reg        (dec_timeout_reg),
    .freeze                 (freeze),
    .flush_request          (flush_request),
    .clear_request          (clear_request),
    .clear_busy             (clear_busy),
    .snapshot_counters      (snapshot_counters),
    .status_enc_epoch       (status_enc_epoch),
    .status_configured      (status_configured),
    .status_dec_epoch       (status_dec_epoch),
    .status_dec_epoch_valid (status_dec_epoch_valid)
  );

  assign apb_pready = apb_rst_n_sync;

  fec_counters u_counters (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .clear              (counter_clear),
    .cnt_rx_data        (cnt_rx_data),
    .cnt_rx_parity      (cnt_rx_parity),
    .cnt_rx_recovered   (cnt_rx_recovered),
    .cnt_rx_duplicate   (cnt_rx_duplicate),
    .cnt_rx_stale       (cnt_rx_stale),
    .cnt_rx_unrecovered (cnt_rx_unrecovered),
    .cnt_rx_frame_err   (cnt_rx_frame_err),
    .cnt_tx_data        (cnt_tx_data),
    .cnt_tx_parity      (cnt_tx_parity),
    .cnt_tx_frame_err   (cnt_tx_frame_err),
    .counter_values     (counter_values)
  );

  // ==========================================================================
  // Decoder and encoder control
  // ==========================================================================

  logic                           rx_in_ready_q;
  logic                           tx_in_ready_q;
  logic [2*DEC_BANKS-1:0]         dec_cmd_op;
  logic [ADDR_BITS*DEC_BANKS-1:0] dec_cmd_addr;
  logic [DEC_BANKS-1:0]           dec_cmd_src;
  logic [3:0]                     enc_cmd_op;
  logic [15:0]                    enc_cmd_addr;
  logic                           cmd_rx_push;
  logic                           cmd_rx_pop;
  logic                           cmd_rxo_push;
  logic                           cmd_rxo_src;
  logic                           cmd_tx_push;
  logic                           cmd_tx_pop;
  logic                           cmd_txo_push;

  fec_decoder u_decoder (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .rx_in_valid        (rx_in_valid),
    .rx_in_sop          (rx_in_sop),
    .rx_in_eop          (rx_in_eop),
    .rx_in_kind         (rx_in_kind),
    .rx_in_group        (rx_in_group),
    .rx_in_slot         (rx_in_slot),
    .rx_in_path         (rx_in_path),
    .rx_in_length       (rx_in_length),
    .rx_in_epoch        (rx_in_epoch),
    .rx_in_record       (rx_in_record),
    .rx_in_ready_q      (rx_in_ready_q),
    .rx_out_ready       (rx_out_ready),
    .rx_out_valid       (rx_out_valid),
    .rx_out_sop         (rx_out_sop),
    .rx_out_eop         (rx_out_eop),
    .rx_out_recovered   (rx_out_recovered),
    .rx_out_group       (rx_out_group),
    .rx_out_slot        (rx_out_slot),
    .rx_out_path        (rx_out_path),
    .rx_out_epoch       (rx_out_epoch),
    .rx_out_record      (rx_out_record),
    .cfg_valid          (cfg_valid),
    .dec_timeout        (dec_timeout),
    .dec_cmd_op         (dec_cmd_op),
    .dec_cmd_addr       (dec_cmd_addr),
    .dec_cmd_src        (dec_cmd_src),
    .cmd_rx_push        (cmd_rx_push),
    .cmd_rx_pop         (cmd_rx_pop),
    .cmd_rxo_push       (cmd_rxo_push),
    .cmd_rxo_src        (cmd_rxo_src),
    .cnt_rx_data        (cnt_rx_data),
    .cnt_rx_parity      (cnt_rx_parity),
    .cnt_rx_recovered   (cnt_rx_recovered),
    .cnt_rx_duplicate   (cnt_rx_duplicate),
    .cnt_rx_stale       (cnt_rx_stale),
    .cnt_rx_unrecovered (cnt_rx_unrecovered),
    .cnt_rx_frame_err   (cnt_rx_frame_err),
    .dec_epoch          (dec_epoch),
    .dec_epoch_valid    (dec_epoch_valid)
  );

  fec_encoder u_encoder (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .tx_in_valid      (tx_in_valid),
    .tx_in_sop        (tx_in_sop),
    .tx_in_eop        (tx_in_eop),
    .tx_in_record     (tx_in_record),
    .tx_in_ready_q    (tx_in_ready_q),
    .tx_out_ready     (tx_out_ready),
    .tx_out_valid     (tx_out_valid),
    .tx_out_sop       (tx_out_sop),
    .tx_out_eop       (tx_out_eop),
    .tx_out_kind      (tx_out_kind),
    .tx_out_group     (tx_out_group),
    .tx_out_slot      (tx_out_slot),
    .tx_out_path      (tx_out_path),
    .tx_out_length    (tx_out_length),
    .tx_out_epoch     (tx_out_epoch),
    .tx_out_record    (tx_out_record),
    .cfg_valid        (cfg_valid),
    .enc_timeout      (enc_timeout),
    .enc_epoch        (enc_epoch),
    .flush            (flush),
    .enc_cmd_op       (enc_cmd_op),
    .enc_cmd_addr     (enc_cmd_addr),
    .cmd_tx_push      (cmd_tx_push),
    .cmd_tx_pop       (cmd_tx_pop),
    .cmd_txo_push     (cmd_txo_push),
    .cnt_tx_data      (cnt_tx_data),
    .cnt_tx_parity    (cnt_tx_parity),
    .cnt_tx_frame_err (cnt_tx_frame_err)
  );

  // Ready outputs fall as soon as the core reset is asserted
  assign rx_in_ready = rx_in_ready_q & core_rst_n_sync;
  assign tx_in_ready = tx_in_ready_q & core_rst_n_sync;

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Bank b at op bits 2b+1:2b, decoder banks low
  logic [2*NUM_BANKS-1:0]         cmd_op;
  logic [ADDR_BITS*NUM_BANKS-1:0] cmd_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0]              slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  assign cmd_op   = {enc_cmd_op, dec_cmd_op};
  assign cmd_addr = {enc_cmd_addr, dec_cmd_addr};

  fec_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n_q[0]),
    .rx_in_data   (rx_in_data[255:0]),
    .rx_out_data  (rx_out_data[255:0]),
    .rx_out_ready (rx_out_ready),
    .tx_in_data   (tx_in_data[255:0]),
    .tx_out_data  (tx_out_data[255:0]),
    .tx_out_ready (tx_out_ready),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_src      (dec_cmd_src),
    .cmd_rx_push  (cmd_rx_push),
    .cmd_rx_pop   (cmd_rx_pop),
    .cmd_tx_push  (cmd_tx_push),
    .cmd_tx_pop   (cmd_tx_pop),
    .cmd_rxo_push (cmd_rxo_push),
    .cmd_rxo_src  (cmd_rxo_src),
    .cmd_txo_push (cmd_txo_push),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (slice_scan_out[0])
  );

  fec_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n_q[1]),
    .rx_in_data   (rx_in_data[511:256]),
    .rx_out_data  (rx_out_data[511:256]),
    .rx_out_ready (rx_out_ready),
    .tx_in_data   (tx_in_data[511:256]),
    .tx_out_data  (tx_out_data[511:256]),
    .tx_out_ready (tx_out_ready),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_src      (dec_cmd_src),
    .cmd_rx_push  (cmd_rx_push),
    .cmd_rx_pop   (cmd_rx_pop),
    .cmd_tx_push  (cmd_tx_push),
    .cmd_tx_pop   (cmd_tx_pop),
    .cmd_rxo_push (cmd_rxo_push),
    .cmd_rxo_src  (cmd_rxo_src),
    .cmd_txo_push (cmd_txo_push),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (slice_scan_out[1])
  );

  fec_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n_q[2]),
    .rx_in_data   (rx_in_data[767:512]),
    .rx_out_data  (rx_out_data[767:512]),
    .rx_out_ready (rx_out_ready),
    .tx_in_data   (tx_in_data[767:512]),
    .tx_out_data  (tx_out_data[767:512]),
    .tx_out_ready (tx_out_ready),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_src      (dec_cmd_src),
    .cmd_rx_push  (cmd_rx_push),
    .cmd_rx_pop   (cmd_rx_pop),
    .cmd_tx_push  (cmd_tx_push),
    .cmd_tx_pop   (cmd_tx_pop),
    .cmd_rxo_push (cmd_rxo_push),
    .cmd_rxo_src  (cmd_rxo_src),
    .cmd_txo_push (cmd_txo_push),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (slice_scan_out[2])
  );

  fec_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n_q[3]),
    .rx_in_data   (rx_in_data[1023:768]),
    .rx_out_data  (rx_out_data[1023:768]),
    .rx_out_ready (rx_out_ready),
    .tx_in_data   (tx_in_data[1023:768]),
    .tx_out_data  (tx_out_data[1023:768]),
    .tx_out_ready (tx_out_ready),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_src      (dec_cmd_src),
    .cmd_rx_push  (cmd_rx_push),
    .cmd_rx_pop   (cmd_rx_pop),
    .cmd_tx_push  (cmd_tx_push),
    .cmd_tx_pop   (cmd_tx_pop),
    .cmd_rxo_push (cmd_rxo_push),
    .cmd_rxo_src  (cmd_rxo_src),
    .cmd_txo_push (cmd_txo_push),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (slice_scan_out[3])
  );

endmodule
