// ============================================================================
// fec_counters.sv : event counters of the core domain
// ============================================================================

module fec_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,

  input  logic          cnt_rx_data,
  input  logic          cnt_rx_parity,
  input  logic          cnt_rx_recovered,
  input  logic          cnt_rx_duplicate,
  input  logic          cnt_rx_stale,
  input  logic          cnt_rx_unrecovered,
  input  logic          cnt_rx_frame_err,
  input  logic          cnt_tx_data,
  input  logic          cnt_tx_parity,
  input  logic          cnt_tx_frame_err,

  output logic [319:0]  counter_values
);

  localparam int COUNTERS = 10;

  // Order follows the register map, RX_DATA in the lowest word
  logic [COUNTERS-1:0] event_in;
  logic [COUNTERS-1:0] event_q;

  assign event_in = {cnt_tx_frame_err,
                     cnt_tx_parity,
                     cnt_tx_data,
                     cnt_rx_frame_err,
                     cnt_rx_unrecovered,
                     cnt_rx_stale,
                     cnt_rx_duplicate,
                     cnt_rx_recovered,
                     cnt_rx_parity,
                     cnt_rx_data};

  // Pulses are registered first to keep the adders off the sources' paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  // The upper half loads a value computed one cycle ahead, so a step is
  // never slower than a 16-bit increment. A clear keeps the event of its own
  // edge, which the snapshot taken at that edge does not hold.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic [15:0] high_next_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_q       <= '0;
        high_q      <= '0;
        high_next_q <= 16'd1;
      end else if (clear) begin
        low_q       <= {15'd0, event_q[i]};
        high_q      <= '0;
        high_next_q <= 16'd1;
      end else begin
        high_next_q <= high_q + 16'd1;
        if (event_q[i]) begin
          low_q <= low_q + 16'd1;
          if (low_q == 16'hFFFF) begin
            high_q <= high_next_q;
          end
        end
      end
    end

    assign counter_values[32*i +: 32] = {high_q, low_q};
  end

endmodule
