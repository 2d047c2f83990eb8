// ============================================================================
// fec_slice_crossbar.sv : bank read routing and stage sources
// ============================================================================

module fec_slice_crossbar import fec_pkg::*; (
  input  logic [NUM_BANKS-1:0][LANE_BITS-1:0] bank_result,
  input  logic [NUM_BANKS-1:0]                bank_read_done,
  input  logic [LANE_BITS-1:0]                rx_head,
  input  logic [LANE_BITS-1:0]                tx_head,
  input  logic [LANE_BITS-1:0]                recovered_head,
  input  logic                                rx_out_src,
  input  logic                                tx_out_fifo_push,
  output logic [DEC_BANKS-1:0][LANE_BITS-1:0] partner_word,
  output logic                                recovered_push,
  output logic [LANE_BITS-1:0]                recovered_word,
  output logic [LANE_BITS-1:0]                rx_out_word,
  output logic                                tx_out_push,
  output logic [LANE_BITS-1:0]                tx_out_word
);

  // ==========================================================================
  // Decoder read bus
  // ==========================================================================

  // Only one decoder bank reads in a cycle, so the bus is an OR of gated words
  logic [DEC_BANKS-1:0][LANE_BITS-1:0] read_word;

  for (genvar b = 0; b < DEC_BANKS; b++) begin : gen_read_word
    assign read_word[b] = bank_result[b] & {LANE_BITS{bank_read_done[b]}};
  end

  always_comb begin
    recovered_word = '0;
    for (int b = 0; b < DEC_BANKS; b++) begin
      recovered_word = recovered_word | read_word[b];
    end
  end

  assign recovered_push = |bank_read_done[DEC_BANKS-1:0];

  // ==========================================================================
  // Partner operands
  // ==========================================================================

  // With three banks, bank 1 holds the diagonals of both row banks
  if (DEC_BANKS == 3) begin : gen_partner_three
    assign partner_word[0] = bank_result[1];
    assign partner_word[1] = read_word[0] | read_word[2];
    assign partner_word[2] = bank_result[1];
  end else begin : gen_partner_pairs
    for (genvar b = 0; b < DEC_BANKS; b++) begin : gen_pair
      assign partner_word[b] = bank_result[b ^ 1];
    end
  end

  // ==========================================================================
  // Output stage sources
  // ==========================================================================

  assign rx_out_word = (rx_out_src == 1'b1) ? recovered_head : rx_head;

  assign tx_out_push = tx_out_fifo_push || bank_read_done[BANK_E0] || bank_read_done[BANK_E1];

  always_comb begin
    if (tx_out_fifo_push) begin
      tx_out_word = tx_head;
    end else if (bank_read_done[BANK_E0]) begin
      tx_out_word = bank_result[BANK_E0];
    end else begin
      tx_out_word = bank_result[BANK_E1];
    end
  end

endmodule
