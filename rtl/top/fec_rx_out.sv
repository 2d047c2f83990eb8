// ============================================================================
// fec_rx_out.sv : receive-out sideband stage
// ============================================================================

module fec_rx_out
  import fec_pkg::*;
  import fec_dec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Command register copies
  input  logic                   cmd_rxo_push,
  input  logic                   header_push,
  input  out_header_t            header_in,

  // Pins
  input  logic                   rx_out_ready,
  output logic                   rx_out_valid,
  output logic                   rx_out_sop,
  output logic                   rx_out_eop,
  output logic                   rx_out_recovered,
  output logic [GROUP_BITS-1:0]  rx_out_group,
  output logic [2:0]             rx_out_slot,
  output logic [2:0]             rx_out_path,
  output logic [EPOCH_BITS-1:0]  rx_out_epoch,
  output logic [RECORD_BITS-1:0] rx_out_record,

  output logic                   beat_pop
);

  // ==========================================================================
  // Beat count
  // ==========================================================================

  // Beats land one cycle after the command register, together with the
  // slices' own stage entries.
  logic       push_q;
  logic [3:0] count_q;
  logic       valid_q;
  logic [4:0] beat_q;
  logic       sop_q;
  logic       eop_q;
  logic [3:0] count_next;
  logic [4:0] beat_next;

  assign beat_pop   = valid_q && rx_out_ready;
  assign count_next = count_q + 4'(push_q) - 4'(beat_pop);
  assign beat_next  = beat_q + 5'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q  <= 1'b0;
      count_q <= '0;
      valid_q <= 1'b0;
      beat_q  <= '0;
      sop_q   <= 1'b1;
      eop_q   <= 1'b0;
    end else begin
      push_q  <= cmd_rxo_push;
      count_q <= count_next;
      valid_q <= count_next != '0;
      beat_q  <= beat_next;
      sop_q   <= beat_next == 5'd0;
      eop_q   <= beat_next == 5'd31;
    end
  end

  // ==========================================================================
  // Packet headers
  // ==========================================================================

  // Eight beats span at most two packets
  logic        write_q;
  logic        read_q;
  logic [1:0]  header_clk;
  out_header_t [1:0] header_q;
  out_header_t header_out;

  for (genvar entry = 0; entry < 2; entry++) begin : g_header
    fec_icg u_header_icg (
      .clk     (clk),
      .en      (header_push && (write_q == 1'(entry))),
      .test_en (scan_en),
      .gclk    (header_clk[entry])
    );

    out_header_t stored_q;

    always_ff @(posedge header_clk[entry]) begin
      stored_q <= header_in;
    end

    assign header_q[entry] = stored_q;
  end

  // The head entry is copied into an output register, so the pins are
  // driven straight from flops. A header written into an empty queue
  // reaches the register in the same edge. Between packets the register
  // holds the last header, so the pins never show an unwritten entry.
  logic read_next;
  logic take_new;
  logic take_next;

  assign read_next = read_q ^ (beat_pop && eop_q);
  assign take_new  = header_push && (write_q == read_next);
  assign take_next = beat_pop && eop_q && (write_q != read_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      if (header_push) begin
        write_q <= !write_q;
      end
      read_q <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_out <= '0;
    end else if (take_new) begin
      header_out <= header_in;
    end else if (take_next) begin
      header_out <= header_q[read_next];
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  assign rx_out_valid     = valid_q;
  assign rx_out_sop       = sop_q;
  assign rx_out_eop       = eop_q;
  assign rx_out_recovered = header_out.recovered;
  assign rx_out_group     = header_out.group;
  assign rx_out_slot      = header_out.slot;
  assign rx_out_path      = header_out.path;
  assign rx_out_epoch     = header_out.epoch;
  assign rx_out_record    = header_out.record;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_q && (count_q == 4'(STAGE_DEPTH)) && !beat_pop))
        else $error("receive-out stage overflow");
    end
  end
`endif

endmodule
