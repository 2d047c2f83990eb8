// ============================================================================
// fec_rx_header.sv : receive framing, header queue, input ready
// ============================================================================

module fec_rx_header
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Receive sideband pins
  input  logic                   rx_in_valid,
  input  logic                   rx_in_sop,
  input  logic                   rx_in_eop,
  input  logic [1:0]             rx_in_kind,
  input  logic [GROUP_BITS-1:0]  rx_in_group,
  input  logic [2:0]             rx_in_slot,
  input  logic [2:0]             rx_in_path,
  input  logic [LENGTH_BITS-1:0] rx_in_length,
  input  logic [EPOCH_BITS-1:0]  rx_in_epoch,
  input  logic [RECORD_BITS-1:0] rx_in_record,
  output logic                   rx_in_ready_q,
  input  logic                   cfg_valid,

  // Command to the slices
  output logic                   cmd_rx_push,

  // Beat queue, a mirror of the slices' receive FIFO
  input  logic                   beat_pop,
  output logic [3:0]             beat_count,
  output logic                   beat_head_bad,

  // Packet header queue
  input  logic                   head_pop,
  output logic                   head_valid,
  output logic [1:0]             head_kind,
  output logic [GROUP_BITS-1:0]  head_group,
  output logic [2:0]             head_slot,
  output logic [2:0]             head_path,
  output logic [LENGTH_BITS-1:0] head_length,
  output logic [EPOCH_BITS-1:0]  head_epoch,
  output logic [RECORD_BITS-1:0] head_record,
  output logic                   head_bad,

  output logic                   frame_error
);

  localparam int HEADER_BITS = 2 + GROUP_BITS + 3 + 3 + LENGTH_BITS + EPOCH_BITS + RECORD_BITS + 1;

  // ==========================================================================
  // Sideband capture
  // ==========================================================================

  logic                   accept;
  logic                   capture_clk;
  logic                   beat_valid_q;
  logic                   sop_q;
  logic                   eop_q;
  logic [1:0]             kind_q;
  logic [GROUP_BITS-1:0]  group_q;
  logic [2:0]             slot_q;
  logic [2:0]             path_q;
  logic [LENGTH_BITS-1:0] length_q;
  logic [EPOCH_BITS-1:0]  epoch_q;
  logic [RECORD_BITS-1:0] record_q;

  assign accept = rx_in_valid && rx_in_ready_q;

  fec_icg u_capture_icg (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sop_q    <= rx_in_sop;
    eop_q    <= rx_in_eop;
    kind_q   <= rx_in_kind;
    group_q  <= rx_in_group;
    slot_q   <= rx_in_slot;
    path_q   <= rx_in_path;
    length_q <= rx_in_length;
    epoch_q  <= rx_in_epoch;
    record_q <= rx_in_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  // ==========================================================================
  // Framing by beat count
  // ==========================================================================

  logic       in_packet_q;
  logic [4:0] beat_index_q;
  logic       packet_bad_q;
  logic       start;
  logic       stray;
  logic       push;
  logic [4:0] beat_index;
  logic       bad_header;
  logic       beat_error;
  logic       packet_bad;
  logic       last_beat;

  assign start      = beat_valid_q && !in_packet_q && sop_q;
  assign stray      = beat_valid_q && !in_packet_q && !sop_q;
  assign push       = beat_valid_q && !stray;
  assign beat_index = in_packet_q ? beat_index_q : 5'd0;
  assign last_beat  = push && (beat_index == 5'd31);

  assign bad_header = (kind_q == KIND_RESERVED)
                   || ((kind_q != KIND_DATA) && ((length_q == '0) || (length_q > 7'd64)));

  assign beat_error = stray
                   || (push && in_packet_q && sop_q)
                   || (push && eop_q && (beat_index != 5'd31))
                   || (start && bad_header);

  assign packet_bad = (start ? 1'b0 : packet_bad_q) || beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q  <= 1'b0;
      beat_index_q <= '0;
      packet_bad_q <= 1'b0;
      cmd_rx_push  <= 1'b0;
      frame_error  <= 1'b0;
    end else begin
      cmd_rx_push <= push;
      frame_error <= beat_error;
      if (push) begin
        in_packet_q  <= !last_beat;
        beat_index_q <= beat_index + 5'd1;
        packet_bad_q <= packet_bad;
      end
    end
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // One flag a beat, read on the packet's last beat. Count and pointers move
  // exactly with the slices' receive FIFO, two cycles ahead of it.
  logic [RX_FIFO_DEPTH-1:0] beat_bad_q;
  logic [2:0]               beat_write_q;
  logic [2:0]               beat_read_q;
  logic [3:0]               beat_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_q <= '0;
      beat_read_q  <= '0;
      beat_count_q <= '0;
    end else begin
      if (push) begin
        beat_write_q <= beat_write_q + 3'd1;
      end
      if (beat_pop) begin
        beat_read_q <= beat_read_q + 3'd1;
      end
      beat_count_q <= beat_count_q + 4'(push) - 4'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      beat_bad_q[beat_write_q] <= packet_bad;
    end
  end

  assign beat_count    = beat_count_q;
  assign beat_head_bad = beat_bad_q[beat_read_q];

  // ==========================================================================
  // Packet header queue
  // ==========================================================================

  // Two entries: the receive FIFO never holds beats of more than one packet
  // that is still waiting for its decision.
  logic [1:0]                  header_write_q;
  logic [1:0]                  header_read_q;
  logic [1:0]                  header_clk;
  logic [1:0][HEADER_BITS-1:0] header_q;
  logic [HEADER_BITS-1:0]      header_in;
  logic [HEADER_BITS-1:0]      header_out;

  // Errors seen on the sop beat are known at the decision
  assign header_in = {kind_q, group_q, slot_q, path_q, length_q, epoch_q, record_q, beat_error};

  for (genvar entry = 0; entry < 2; entry++) begin : g_header
    fec_icg u_header_icg (
      .clk     (clk),
      .en      (start && (header_write_q[0] == 1'(entry))),
      .test_en (scan_en),
      .gclk    (header_clk[entry])
    );

    logic [HEADER_BITS-1:0] stored_q;

    always_ff @(posedge header_clk[entry]) begin
      stored_q <= header_in;
    end

    assign header_q[entry] = stored_q;
  end

  // The head entry is kept in its own register for the decision's lookup.
  // A header written into an empty queue reaches it in the same edge.
  logic [1:0]             header_read_next;
  logic [HEADER_BITS-1:0] head_next;

  assign header_read_next = header_read_q + 2'(head_pop);
  assign head_next        = (start && (header_write_q == header_read_next)) ? header_in
                                                                           : header_q[header_read_next[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_q <= '0;
      header_read_q  <= '0;
    end else begin
      if (start) begin
        header_write_q <= header_write_q + 2'd1;
      end
      header_read_q <= header_read_next;
    end
  end

  always_ff @(posedge clk) begin
    header_out <= head_next;
  end

  assign head_valid = header_write_q != header_read_q;
  assign {head_kind, head_group, head_slot, head_path, head_length, head_epoch, head_record, head_bad} = header_out;

  // ==========================================================================
  // Input ready
  // ==========================================================================

  // Room for the beat accepted last cycle, the one that may be accepted now
  // and one more, counting no pops.
  logic [4:0] committed;

  assign committed = 5'(beat_count_q) + 5'(beat_valid_q) + 5'(rx_in_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_in_ready_q <= 1'b0;
    end else begin
      rx_in_ready_q <= cfg_valid && (committed <= 5'(RX_FIFO_DEPTH - 1));
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (beat_count_q == 4'(RX_FIFO_DEPTH)) && !beat_pop))
        else $error("receive beat queue overflow");
      assert (!(start && (header_write_q - header_read_q == 2'd2)))
        else $error("receive header queue overflow");
    end
  end
`endif

endmodule
