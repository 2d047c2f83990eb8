// ============================================================================
// fec_encoder.sv : transmit encoder control and sideband stage
// ============================================================================

module fec_encoder
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tx_in_valid,
  input  logic        tx_in_sop,
  input  logic        tx_in_eop,
  input  logic [63:0] tx_in_record,
  output logic        tx_in_ready_q,

  input  logic        tx_out_ready,
  output logic        tx_out_valid,
  output logic        tx_out_sop,
  output logic        tx_out_eop,
  output logic [1:0]  tx_out_kind,
  output logic [15:0] tx_out_group,
  output logic [2:0]  tx_out_slot,
  output logic [2:0]  tx_out_path,
  output logic [6:0]  tx_out_length,
  output logic [3:0]  tx_out_epoch,
  output logic [63:0] tx_out_record,

  input  logic        cfg_valid,
  input  logic [23:0] enc_timeout,
  input  logic [3:0]  enc_epoch,
  input  logic        flush,

  output logic [3:0]  enc_cmd_op,
  output logic [15:0] enc_cmd_addr,
  output logic        cmd_tx_push,
  output logic        cmd_tx_pop,
  output logic        cmd_txo_push,

  output logic        cnt_tx_data,
  output logic        cnt_tx_parity,
  output logic        cnt_tx_frame_err
);

  // ==========================================================================
  // Transmit header path
  // ==========================================================================

  logic       in_packet_q;
  logic [4:0] in_beat_q;
  logic       accept;
  logic       start_beat;
  logic       push_beat;
  logic [4:0] beat_index;
  logic       frame_error;
  logic       push_delay_q;

  assign accept      = tx_in_valid & tx_in_ready_q;
  assign start_beat  = accept & ~in_packet_q & tx_in_sop;
  assign push_beat   = accept & (in_packet_q | tx_in_sop);
  assign beat_index  = in_packet_q ? in_beat_q : 5'd0;
  assign frame_error = accept & ((~in_packet_q & ~tx_in_sop)
                               | (in_packet_q & tx_in_sop)
                               | ((in_packet_q | tx_in_sop) & tx_in_eop & (beat_index != 5'd31)));

  // Framing by count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      in_beat_q   <= '0;
    end else if (push_beat) begin
      in_packet_q <= (beat_index != 5'd31);
      in_beat_q   <= beat_index + 5'd1;
    end
  end

  // Push follows the slices' capture and two delay registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_delay_q <= 1'b0;
      cmd_tx_push  <= 1'b0;
    end else begin
      push_delay_q <= push_beat;
      cmd_tx_push  <= push_delay_q;
    end
  end

  // Record of the next packet
  logic        record_gclk;
  logic [63:0] next_record_q;

  fec_icg u_record_gate (
    .clk     (clk),
    .en      (start_beat),
    .test_en (scan_en),
    .gclk    (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    next_record_q <= tx_in_record;
  end

  // ==========================================================================
  // Transmit FIFO accounting
  // ==========================================================================

  logic [3:0] fifo_used_q;
  logic [3:0] fifo_used_next;
  logic [3:0] fifo_filled_q;
  logic [3:0] fifo_filled_now;
  logic       issue_data;

  // A beat may issue in the cycle its push sits in the command register,
  // because the slice writes it one cycle before the pop reads the head.
  assign fifo_filled_now = fifo_filled_q + {3'd0, cmd_tx_push};
  assign fifo_used_next  = fifo_used_q + {3'd0, push_beat} - {3'd0, issue_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_used_q   <= '0;
      fifo_filled_q <= '0;
      tx_in_ready_q <= 1'b0;
    end else begin
      fifo_used_q   <= fifo_used_next;
      fifo_filled_q <= fifo_filled_now - {3'd0, issue_data};
      tx_in_ready_q <= cfg_valid & (fifo_used_next < 4'(TX_FIFO_DEPTH));
    end
  end

  // ==========================================================================
  // Sequence and group state
  // ==========================================================================

  logic [15:0] group_q;
  logic [15:0] group_next_q;
  logic [5:0]  position_q;
  logic [4:0]  beat_q;
  logic [7:0]  diags_sent_q;
  logic [2:0]  slot;
  logic [2:0]  path;
  logic [2:0]  diagonal;
  logic        boundary;

  assign slot     = position_q[5:3];
  assign path     = position_q[2:0];
  assign diagonal = slot - path;
  assign boundary = (beat_q == 5'd0);

  // Parities still to be sent, row first, then diagonals upward
  logic       pend_row_q;
  logic [2:0] pend_row_index_q;
  logic [7:0] pend_diag_q;
  logic [6:0] pend_length_q;
  logic       pend_close_q;
  logic       issue_read;
  logic       first_read;

  // ==========================================================================
  // Parity record engine
  // ==========================================================================

  logic        engine_busy_q;
  logic        engine_done_q;
  logic        engine_kind_q;
  logic [2:0]  engine_index_q;
  logic [3:0]  engine_step_q;
  logic [63:0] engine_record_q;
  logic        engine_start;
  logic        engine_kind;
  logic [2:0]  engine_index;
  logic [2:0]  lowest_diag;
  logic [5:0]  member_position;
  logic        member_read;
  logic        engine_stall;
  logic        record_write;
  logic        read_valid_q;
  logic [63:0] record_rdata;

  always_comb begin
    lowest_diag = 3'd0;
    for (int d = 7; d >= 0; d--) begin
      if (pend_diag_q[d]) begin
        lowest_diag = 3'(d);
      end
    end
  end

  assign engine_start    = ~engine_busy_q & ~engine_done_q & (pend_row_q | (pend_diag_q != 8'd0));
  assign engine_kind     = ~pend_row_q;
  assign engine_index    = pend_row_q ? pend_row_index_q : lowest_diag;
  assign member_position = engine_kind_q ? {engine_index_q + engine_step_q[2:0], engine_step_q[2:0]}
                                         : {engine_index_q, engine_step_q[2:0]};
  assign engine_stall    = engine_busy_q & ~engine_step_q[3] & record_write;
  assign member_read     = engine_busy_q & ~engine_step_q[3] & ~record_write
                         & ({1'b0, member_position} < pend_length_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy_q  <= 1'b0;
      engine_done_q  <= 1'b0;
      engine_kind_q  <= 1'b0;
      engine_index_q <= '0;
      engine_step_q  <= '0;
    end else begin
      if (engine_start) begin
        engine_busy_q  <= 1'b1;
        engine_kind_q  <= engine_kind;
        engine_index_q <= engine_index;
        engine_step_q  <= '0;
      end else if (engine_busy_q & ~engine_stall) begin
        engine_step_q <= engine_step_q + 4'd1;
        if (engine_step_q == 4'd9) begin
          engine_busy_q <= 1'b0;
          engine_done_q <= 1'b1;
        end
      end
      if (first_read) begin
        engine_done_q <= 1'b0;
      end
    end
  end

  // Member records are XORed as they return, two cycles after the request
  logic record_gate_en;
  logic engine_gclk;

  assign record_gate_en = engine_start | read_valid_q;

  fec_icg u_engine_gate (
    .clk     (clk),
    .en      (record_gate_en),
    .test_en (scan_en),
    .gclk    (engine_gclk)
  );

  always_ff @(posedge engine_gclk) begin
    if (engine_start) begin
      engine_record_q <= '0;
    end else begin
      engine_record_q <= engine_record_q ^ record_rdata;
    end
  end

  // ==========================================================================
  // Record store
  // ==========================================================================

  logic       sram_ce_q;
  logic       sram_we_q;
  logic [6:0] sram_addr_q;

  assign record_write = issue_data & boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce_q    <= 1'b0;
      sram_we_q    <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      sram_ce_q    <= record_write | member_read;
      sram_we_q    <= record_write;
      read_valid_q <= sram_ce_q & ~sram_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      sram_addr_q <= {group_q[0], position_q};
    end else begin
      sram_addr_q <= {group_q[0], member_position};
    end
  end

  // The macro draws its clock energy on every edge, so its clock stops in
  // the cycles without an access.
  logic sram_clk;

  fec_icg u_sram_icg (
    .clk     (clk),
    .en      (sram_ce_q),
    .test_en (scan_en),
    .gclk    (sram_clk)
  );

  fec_sram_128x64 u_tx_records (
    .clk   (sram_clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (next_record_q),
    .rdata (record_rdata)
  );

  // ==========================================================================
  // Issue control
  // ==========================================================================

  logic [3:0]  credit_q;
  logic [2:0]  write_slot_q;
  logic [5:0]  read_line_q;
  logic        read_active_q;
  logic        read_kind_q;
  logic [2:0]  read_index_q;
  logic [4:0]  read_beat_q;
  logic        timeout_hit_q;
  logic        flush_pending_q;

  logic        free;
  logic        timeout_ready;
  logic        close_fire;
  logic        flush_drop;
  logic        group_advance;
  logic        data_want;
  logic        data_needs_read;
  logic        read_want;
  logic        read_kind;
  logic [2:0]  read_index;
  logic [4:0]  read_beat;
  logic        last_read;
  logic        credit_ok;
  logic        pop_out;
  logic [7:0]  close_diags;

  // Free boundary: no data packet, readout or parity work under way
  assign free = boundary & ~read_active_q & ~engine_busy_q & ~engine_done_q
              & ~pend_row_q & (pend_diag_q == 8'd0) & ~pend_close_q;

  assign timeout_ready = timeout_hit_q & (fifo_used_q == 4'd0) & ~in_packet_q;
  assign close_fire    = free & (position_q != 6'd0) & (flush_pending_q | timeout_ready);
  assign flush_drop    = free & (position_q == 6'd0) & flush_pending_q;
  assign group_advance = boundary & ~read_active_q & ~engine_busy_q & ~engine_done_q
                       & ~pend_row_q & (pend_diag_q == 8'd0) & pend_close_q;

  assign credit_ok = (credit_q != 4'd0);

  // Data beats
  assign data_want       = ~boundary | (free & ~close_fire);
  assign data_needs_read = (path != 3'd0) | (slot != 3'd0);
  assign issue_data      = data_want & (fifo_filled_now != 4'd0) & credit_ok
                         & ~(data_needs_read & write_slot_q[0])
                         & (read_line_q[3:0] == 4'd0);

  // Parity readout
  assign read_want  = read_active_q | (boundary & engine_done_q);
  assign read_kind  = read_active_q ? read_kind_q : engine_kind_q;
  assign read_index = read_active_q ? read_index_q : engine_index_q;
  assign read_beat  = read_active_q ? read_beat_q : 5'd0;
  assign issue_read = read_want & credit_ok & ~write_slot_q[0];
  assign first_read = issue_read & ~read_active_q;
  assign last_read  = issue_read & (read_beat == 5'd31);

  // Diagonal d has its lowest member at position (8 - d) mod 8
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      close_diags[d] = ~diags_sent_q[d] & ({3'd0, 3'd0 - 3'(d)} < position_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q          <= '0;
      position_q       <= '0;
      beat_q           <= '0;
      diags_sent_q     <= '0;
      pend_row_q       <= 1'b0;
      pend_row_index_q <= '0;
      pend_diag_q      <= '0;
      pend_length_q    <= 7'd64;
      pend_close_q     <= 1'b0;
      read_active_q    <= 1'b0;
      read_kind_q      <= 1'b0;
      read_index_q     <= '0;
      read_beat_q      <= '0;
      flush_pending_q  <= 1'b0;
    end else begin
      flush_pending_q <= flush | (flush_pending_q & ~close_fire & ~flush_drop);

      // Data packet
      if (issue_data) begin
        beat_q <= beat_q + 5'd1;
        if (beat_q == 5'd31) begin
          position_q <= position_q + 6'd1;
        end
        if (boundary) begin
          pend_row_q       <= (path == 3'd7);
          pend_row_index_q <= slot;
          pend_diag_q      <= (slot == 3'd7) ? (8'd1 << (3'd7 - path)) : 8'd0;
          pend_length_q    <= 7'd64;
          pend_close_q     <= (position_q == 6'd63);
        end
      end

      // Early close of a short group
      if (close_fire) begin
        pend_row_q       <= (position_q[2:0] != 3'd0);
        pend_row_index_q <= position_q[5:3];
        pend_diag_q      <= close_diags;
        pend_length_q    <= {1'b0, position_q};
        pend_close_q     <= 1'b1;
      end

      // Record engine takes the next parity
      if (engine_start) begin
        if (pend_row_q) begin
          pend_row_q <= 1'b0;
        end else begin
          pend_diag_q[lowest_diag] <= 1'b0;
        end
      end

      // Readout
      if (issue_read) begin
        read_active_q <= ~last_read;
        read_beat_q   <= read_beat + 5'd1;
        if (first_read) begin
          read_kind_q  <= engine_kind_q;
          read_index_q <= engine_index_q;
        end
        if (last_read & read_kind) begin
          diags_sent_q[read_index] <= 1'b1;
        end
      end

      if (group_advance) begin
        group_q      <= group_next_q;
        position_q   <= '0;
        diags_sent_q <= '0;
        pend_close_q <= 1'b0;
      end
    end
  end

  // Next group number, ready a cycle ahead of any advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_next_q <= 16'd1;
    end else begin
      group_next_q <= group_q + 16'd1;
    end
  end

  // Bank write slots and readout landing line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_line_q  <= '0;
    end else begin
      write_slot_q <= {issue_data, write_slot_q[2:1]};
      read_line_q  <= {read_line_q[4:0], issue_read};
    end
  end

  // Idle timeout, counted from the sop issue of the last data packet. The
  // upper half loads a value computed one cycle ahead to keep the step short.
  logic [11:0] idle_low_q;
  logic [11:0] idle_high_q;
  logic [11:0] idle_high_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_low_q       <= '0;
      idle_high_q      <= '0;
      idle_high_next_q <= 12'd1;
      timeout_hit_q    <= 1'b0;
    end else begin
      idle_high_next_q <= idle_high_q + 12'd1;
      if (record_write) begin
        idle_low_q  <= '0;
        idle_high_q <= '0;
      end else if ({idle_high_q, idle_low_q} != 24'hFF_FFFF) begin
        idle_low_q <= idle_low_q + 12'd1;
        if (idle_low_q == 12'hFFF) begin
          idle_high_q <= idle_high_next_q;
        end
      end
      timeout_hit_q <= (enc_timeout != 24'd0) & ({idle_high_q, idle_low_q} >= enc_timeout);
    end
  end

  // ==========================================================================
  // Command register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_cmd_op   <= '0;
      enc_cmd_addr <= '0;
      cmd_tx_pop   <= 1'b0;
      cmd_txo_push <= 1'b0;
    end else begin
      cmd_tx_pop   <= issue_data;
      cmd_txo_push <= issue_data;
      if (issue_data) begin
        enc_cmd_op[1:0]   <= (path == 3'd0) ? OP_WRITE : OP_XOR;
        enc_cmd_op[3:2]   <= (slot == 3'd0) ? OP_WRITE : OP_XOR;
        enc_cmd_addr[7:0]  <= {slot, beat_q};
        enc_cmd_addr[15:8] <= {diagonal, beat_q};
      end else if (issue_read) begin
        enc_cmd_op[1:0]   <= read_kind ? OP_NOP : OP_READ;
        enc_cmd_op[3:2]   <= read_kind ? OP_READ : OP_NOP;
        enc_cmd_addr[7:0]  <= {read_index, read_beat};
        enc_cmd_addr[15:8] <= {read_index, read_beat};
      end else begin
        enc_cmd_op <= '0;
      end
    end
  end

  // ==========================================================================
  // Output credits and sideband stage
  // ==========================================================================

  logic        land_data_q;
  logic        land;
  logic [3:0]  credit_kept;
  logic [3:0]  credit_popped;
  logic [3:0]  credit_next;
  logic [3:0]  stage_kept;
  logic [3:0]  stage_popped;
  logic [3:0]  stage_count_q;
  logic [3:0]  stage_count_next;
  logic [4:0]  out_beat_q;
  logic [4:0]  out_beat_popped;
  logic [4:0]  out_beat_next;

  assign pop_out = tx_out_ready & tx_out_valid;

  // tx_out_ready arrives late from the block pin, so every count is worked
  // out for both outcomes and the ready only selects between them.
  assign credit_kept   = credit_q - {3'd0, issue_data | issue_read};
  assign credit_popped = credit_kept + 4'd1;
  assign credit_next   = pop_out ? credit_popped : credit_kept;

  // Data beats land one cycle after the command register, readouts five
  assign land             = land_data_q | read_line_q[5];
  assign stage_kept       = stage_count_q + {3'd0, land};
  assign stage_popped     = stage_kept - 4'd1;
  assign stage_count_next = pop_out ? stage_popped : stage_kept;
  assign out_beat_popped  = out_beat_q + 5'd1;
  assign out_beat_next    = pop_out ? out_beat_popped : out_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q      <= 4'(STAGE_DEPTH);
      land_data_q   <= 1'b0;
      stage_count_q <= '0;
      out_beat_q    <= '0;
      tx_out_valid  <= 1'b0;
      tx_out_sop    <= 1'b1;
      tx_out_eop    <= 1'b0;
    end else begin
      credit_q      <= credit_next;
      land_data_q   <= cmd_txo_push;
      stage_count_q <= stage_count_next;
      out_beat_q    <= out_beat_next;
      tx_out_valid  <= pop_out ? (stage_popped != 4'd0) : (stage_kept != 4'd0);
      tx_out_sop    <= pop_out ? (out_beat_popped == 5'd0) : (out_beat_q == 5'd0);
      tx_out_eop    <= pop_out ? (out_beat_popped == 5'd31) : (out_beat_q == 5'd31);
    end
  end

  // Two headers cover the eight beats the stage can hold
  localparam int HEADER_BITS = 2 + 16 + 3 + 3 + 7 + 4 + 64;

  logic                   header_push;
  logic [HEADER_BITS-1:0] header_in;
  logic [HEADER_BITS-1:0] header_q [2];
  logic                   header_gclk [2];
  logic                   header_wr_q;
  logic                   header_rd_q;
  logic                   header_rd_next;
  logic                   header_advance;
  logic                   out_load;
  logic                   out_gclk;
  logic [HEADER_BITS-1:0] out_header_q;

  assign header_push    = record_write | first_read;
  assign header_advance = pop_out & tx_out_eop;
  assign header_rd_next = header_rd_q ^ header_advance;

  always_comb begin
    if (record_write) begin
      header_in = {KIND_DATA, group_q, slot, path, 7'd0, enc_epoch, next_record_q};
    end else begin
      header_in = {engine_kind_q ? KIND_DIAGONAL : KIND_ROW, group_q, engine_index_q, 3'd0,
                   pend_length_q, enc_epoch, engine_record_q};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_header
    fec_icg u_header_gate (
      .clk     (clk),
      .en      (header_push & (header_wr_q == 1'(e))),
      .test_en (scan_en),
      .gclk    (header_gclk[e])
    );

    logic [HEADER_BITS-1:0] entry_q;

    always_ff @(posedge header_gclk[e]) begin
      entry_q <= header_in;
    end

    assign header_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_wr_q <= 1'b0;
      header_rd_q <= 1'b0;
    end else begin
      if (header_push) begin
        header_wr_q <= ~header_wr_q;
      end
      header_rd_q <= header_rd_next;
    end
  end

  // Output copy of the head entry, so the sideband pins leave a register
  assign out_load = header_advance | (header_push & (header_wr_q == header_rd_next)) | ~rst_n;

  fec_icg u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (!rst_n) begin
      out_header_q <= '0;
    end else if (header_push && (header_wr_q == header_rd_next)) begin
      out_header_q <= header_in;
    end else begin
      out_header_q <= header_q[header_rd_next];
    end
  end

  assign {tx_out_kind, tx_out_group, tx_out_slot, tx_out_path, tx_out_length, tx_out_epoch,
          tx_out_record} = out_header_q;

  // ==========================================================================
  // Event pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_tx_data      <= 1'b0;
      cnt_tx_parity    <= 1'b0;
      cnt_tx_frame_err <= 1'b0;
    end else begin
      cnt_tx_data      <= record_write;
      cnt_tx_parity    <= first_read;
      cnt_tx_frame_err <= frame_error;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================

  a_one_issue : assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_data && issue_read));
  a_fifo_bound : assert property (@(posedge clk) disable iff (!rst_n)
    fifo_used_q <= 4'(TX_FIFO_DEPTH));
  a_stage_bound : assert property (@(posedge clk) disable iff (!rst_n)
    stage_count_q <= 4'(STAGE_DEPTH));
  a_one_landing : assert property (@(posedge clk) disable iff (!rst_n)
    !(land_data_q && read_line_q[5]));
  a_record_port : assert property (@(posedge clk) disable iff (!rst_n)
    !engine_stall);

  logic record_owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_owed_q <= 1'b0;
    end else if (start_beat | record_write) begin
      record_owed_q <= start_beat;
    end
  end

  a_record_free : assert property (@(posedge clk) disable iff (!rst_n)
    !(start_beat && record_owed_q && !record_write));
`endif

endmodule
