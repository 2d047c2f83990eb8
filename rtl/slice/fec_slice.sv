// ============================================================================
// fec_slice.sv : one 256-bit lane of the data path
// ============================================================================

module fec_slice import fec_pkg::*; (
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  input  logic [LANE_BITS-1:0]           rx_in_data,
  output logic [LANE_BITS-1:0]           rx_out_data,
  input  logic                           rx_out_ready,
  input  logic [LANE_BITS-1:0]           tx_in_data,
  output logic [LANE_BITS-1:0]           tx_out_data,
  input  logic                           tx_out_ready,

  input  logic [2*NUM_BANKS-1:0]         cmd_op,
  input  logic [ADDR_BITS*NUM_BANKS-1:0] cmd_addr,
  input  logic [DEC_BANKS-1:0]           cmd_src,
  input  logic                           cmd_rx_push,
  input  logic                           cmd_rx_pop,
  input  logic                           cmd_tx_push,
  input  logic                           cmd_tx_pop,
  input  logic                           cmd_rxo_push,
  input  logic                           cmd_rxo_src,
  input  logic                           cmd_txo_push,

  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                           scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 1'b0;

  // ==========================================================================
  // Command input register
  // ==========================================================================

  logic [2*NUM_BANKS-1:0]         op_q;
  logic [ADDR_BITS*NUM_BANKS-1:0] addr_q;
  logic [DEC_BANKS-1:0]           src_q;
  logic                           rx_push_q;
  logic                           rx_pop_q;
  logic                           tx_push_q;
  logic                           tx_pop_q;
  logic                           rxo_push_q;
  logic                           rxo_src_q;
  logic                           txo_push_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      op_q       <= '0;
      rx_push_q  <= 1'b0;
      rx_pop_q   <= 1'b0;
      tx_push_q  <= 1'b0;
      tx_pop_q   <= 1'b0;
      rxo_push_q <= 1'b0;
      txo_push_q <= 1'b0;
    end else begin
      op_q       <= cmd_op;
      rx_push_q  <= cmd_rx_push;
      rx_pop_q   <= cmd_rx_pop;
      tx_push_q  <= cmd_tx_push;
      tx_pop_q   <= cmd_tx_pop;
      rxo_push_q <= cmd_rxo_push;
      txo_push_q <= cmd_txo_push;
    end
  end

  always_ff @(posedge core_clk) begin
    addr_q    <= cmd_addr;
    src_q     <= cmd_src;
    rxo_src_q <= cmd_rxo_src;
  end

  // ==========================================================================
  // Port capture and delay
  // ==========================================================================

  // Two delay stages after capture line a beat up with its push command
  logic [LANE_BITS-1:0] rx_cap;
  logic [LANE_BITS-1:0] rx_d1;
  logic [LANE_BITS-1:0] rx_d2;
  logic [LANE_BITS-1:0] tx_cap;
  logic [LANE_BITS-1:0] tx_d1;
  logic [LANE_BITS-1:0] tx_d2;

  always_ff @(posedge core_clk) begin
    rx_cap <= rx_in_data;
    rx_d1  <= rx_cap;
    rx_d2  <= rx_d1;
    tx_cap <= tx_in_data;
    tx_d1  <= tx_cap;
    tx_d2  <= tx_d1;
  end

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  logic [LANE_BITS-1:0] rx_head;
  logic [LANE_BITS-1:0] tx_head;
  logic [LANE_BITS-1:0] recovered_head;
  logic                 recovered_push;
  logic                 recovered_pop;
  logic [LANE_BITS-1:0] recovered_word;

  fec_lane_fifo #(
    .DEPTH (RX_FIFO_DEPTH)
  ) u_rx_fifo (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (rx_push_q),
    .push_data (rx_d2),
    .pop       (rx_pop_q),
    .head      (rx_head)
  );

  fec_lane_fifo #(
    .DEPTH (TX_FIFO_DEPTH)
  ) u_tx_fifo (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (tx_push_q),
    .push_data (tx_d2),
    .pop       (tx_pop_q),
    .head      (tx_head)
  );

  assign recovered_pop = rxo_push_q && rxo_src_q;

  fec_lane_fifo #(
    .DEPTH (REC_FIFO_DEPTH)
  ) u_recovered_fifo (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (recovered_push),
    .push_data (recovered_word),
    .pop       (recovered_pop),
    .head      (recovered_head)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [NUM_BANKS-1:0][LANE_BITS-1:0] bank_result;
  logic [NUM_BANKS-1:0]                bank_read_done;
  logic [DEC_BANKS-1:0][LANE_BITS-1:0] partner_word;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic [LANE_BITS-1:0] fifo_word;
    logic [LANE_BITS-1:0] partner;
    logic                 src;

    if (b < DEC_BANKS) begin : gen_decoder
      assign fifo_word = rx_head;
      assign partner   = partner_word[b];
      assign src       = src_q[b];
    end else begin : gen_encoder
      assign fifo_word = tx_head;
      assign partner   = '0;
      assign src       = 1'b0;
    end

    fec_bank u_bank (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .cmd_op       (op_q[2*b +: 2]),
      .cmd_addr     (addr_q[ADDR_BITS*b +: ADDR_BITS]),
      .cmd_src      (src),
      .fifo_word    (fifo_word),
      .partner_word (partner),
      .result       (bank_result[b]),
      .read_done    (bank_read_done[b])
    );
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [LANE_BITS-1:0] rx_out_word;
  logic                 tx_out_push;
  logic [LANE_BITS-1:0] tx_out_word;

  fec_slice_crossbar u_crossbar (
    .bank_result      (bank_result),
    .bank_read_done   (bank_read_done),
    .rx_head          (rx_head),
    .tx_head          (tx_head),
    .recovered_head   (recovered_head),
    .rx_out_src       (rxo_src_q),
    .tx_out_fifo_push (txo_push_q),
    .partner_word     (partner_word),
    .recovered_push   (recovered_push),
    .recovered_word   (recovered_word),
    .rx_out_word      (rx_out_word),
    .tx_out_push      (tx_out_push),
    .tx_out_word      (tx_out_word)
  );

  // ==========================================================================
  // Output stages
  // ==========================================================================

  fec_out_stage u_rx_out_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (rxo_push_q),
    .push_data (rx_out_word),
    .ready     (rx_out_ready),
    .data_out  (rx_out_data)
  );

  fec_out_stage u_tx_out_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (tx_out_push),
    .push_data (tx_out_word),
    .ready     (tx_out_ready),
    .data_out  (tx_out_data)
  );

endmodule
