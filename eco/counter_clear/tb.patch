diff -ruN a/tb/fec_tb.sv b/tb/fec_tb.sv
--- a/tb/fec_tb.sv
+++ b/tb/fec_tb.sv
@@ -3270,6 +3270,1110 @@
   endtask
 
   // ==========================================================================
+  // Counter clear: events seen at the ports
+  // ==========================================================================
+
+  localparam logic [31:0] CTRL_FLUSH  = 32'h1;
+  localparam logic [31:0] CTRL_FREEZE = 32'h2;
+  localparam logic [31:0] CTRL_CLEAR  = 32'h4;
+  localparam int          CLEAR_BUSY  = 5;
+
+  localparam int COUNT_RX_DATA        = 0;
+  localparam int COUNT_RX_PARITY      = 1;
+  localparam int COUNT_RX_RECOVERED   = 2;
+  localparam int COUNT_RX_DUPLICATE   = 3;
+  localparam int COUNT_RX_STALE       = 4;
+  localparam int COUNT_RX_UNRECOVERED = 5;
+  localparam int COUNT_RX_FRAME_ERR   = 6;
+  localparam int COUNT_TX_DATA        = 7;
+  localparam int COUNT_TX_PARITY      = 8;
+  localparam int COUNT_TX_FRAME_ERR   = 9;
+
+  function automatic string counter_name(input int index);
+    case (index)
+      COUNT_RX_DATA:        return "RX_DATA";
+      COUNT_RX_PARITY:      return "RX_PARITY";
+      COUNT_RX_RECOVERED:   return "RX_RECOVERED";
+      COUNT_RX_DUPLICATE:   return "RX_DUPLICATE";
+      COUNT_RX_STALE:       return "RX_STALE";
+      COUNT_RX_UNRECOVERED: return "RX_UNRECOVERED";
+      COUNT_RX_FRAME_ERR:   return "RX_FRAME_ERR";
+      COUNT_TX_DATA:        return "TX_DATA";
+      COUNT_TX_PARITY:      return "TX_PARITY";
+      default:              return "TX_FRAME_ERR";
+    endcase
+  endfunction
+
+  // Events since the last core reset, and the part of them that clears have
+  // taken out of the core's counters. Duplicates, stale packets and abandoned
+  // equations are not visible at the ports, so the tests that make them add
+  // them to event_count as they plan them.
+  longint      event_count[10];
+  logic [31:0] cleared_sum[10];
+  bit          seen_rx_packet = 0;
+  int          seen_rx_beat   = 0;
+  bit          seen_tx_packet = 0;
+  int          seen_tx_beat   = 0;
+
+  // Input beats framed by count, as the block frames them
+  function automatic void see_rx_beat();
+    bit error;
+    error = 0;
+    if (!seen_rx_packet && !rx_in_sop) begin
+      error = 1;
+    end else begin
+      if (!seen_rx_packet) begin
+        seen_rx_packet = 1;
+        seen_rx_beat   = 0;
+        if (rx_in_kind == 2'd3) begin
+          error = 1;
+        end else if (rx_in_kind == 2'd0) begin
+          event_count[COUNT_RX_DATA]++;
+        end else begin
+          event_count[COUNT_RX_PARITY]++;
+          error = (rx_in_length == 7'd0 || rx_in_length > 7'd64);
+        end
+      end else if (rx_in_sop) begin
+        error = 1;
+      end
+      if (rx_in_eop && seen_rx_beat != 31) begin
+        error = 1;
+      end
+      if (seen_rx_beat == 31) begin
+        seen_rx_packet = 0;
+      end else begin
+        seen_rx_beat++;
+      end
+    end
+    if (error) begin
+      event_count[COUNT_RX_FRAME_ERR]++;
+    end
+  endfunction
+
+  function automatic void see_tx_beat();
+    bit error;
+    error = 0;
+    if (!seen_tx_packet && !tx_in_sop) begin
+      error = 1;
+    end else begin
+      if (!seen_tx_packet) begin
+        seen_tx_packet = 1;
+        seen_tx_beat   = 0;
+      end else if (tx_in_sop) begin
+        error = 1;
+      end
+      if (tx_in_eop && seen_tx_beat != 31) begin
+        error = 1;
+      end
+      if (seen_tx_beat == 31) begin
+        seen_tx_packet = 0;
+      end else begin
+        seen_tx_beat++;
+      end
+    end
+    if (error) begin
+      event_count[COUNT_TX_FRAME_ERR]++;
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      for (int i = 0; i < 10; i++) begin
+        event_count[i] = 0;
+        cleared_sum[i] = '0;
+      end
+      seen_rx_packet = 0;
+      seen_tx_packet = 0;
+    end else begin
+      if (rx_in_valid === 1'b1 && rx_in_ready === 1'b1) begin
+        see_rx_beat();
+      end
+      if (tx_in_valid === 1'b1 && tx_in_ready === 1'b1) begin
+        see_tx_beat();
+      end
+      if (rx_out_valid === 1'b1 && rx_out_ready === 1'b1 && rx_out_eop === 1'b1 && rx_out_recovered === 1'b1) begin
+        event_count[COUNT_RX_RECOVERED]++;
+      end
+      if (tx_out_valid === 1'b1 && tx_out_ready === 1'b1 && tx_out_sop === 1'b1) begin
+        event_count[(tx_out_kind == 2'd0) ? COUNT_TX_DATA : COUNT_TX_PARITY]++;
+      end
+    end
+  end
+
+  // Counts since the last clear edge, once no event is in flight
+  function automatic logic [31:0] uncleared(input int index);
+    return 32'(event_count[index]) - cleared_sum[index];
+  endfunction
+
+  // Beats with no packet in progress and no sop, one a cycle on each input
+  function automatic void queue_strays(input int rx_count, input int tx_count);
+    packet_t stray;
+    stray       = '0;
+    stray.fault = FAULT_STRAY_BEAT;
+    repeat (rx_count) begin
+      rx_queue.push_back(stray);
+    end
+    repeat (tx_count) begin
+      tx_queue.push_back(stray);
+    end
+  endfunction
+
+  // ==========================================================================
+  // Counter clear: register sequences
+  // ==========================================================================
+
+  realtime     clear_written;
+  longint      clear_write_access = -1;
+  real         clear_fall_max  = 0.0;
+  int          clear_writes    = 0;
+  int          busy_misses     = 0;
+  logic [31:0] clear_snapshot[10];
+  int          snapshots_read  = 0;
+
+  function automatic real loop_ns();
+    return 8.0 * 10.0 + 8.0 * period_ns;
+  endfunction
+
+  // Outside resets CLEAR_BUSY falls at most two loops and one apb_clk cycle after the write
+  function automatic real clear_bound_ns();
+    return 2.0 * loop_ns() + 10.0;
+  endfunction
+
+  task automatic apb_align();
+    @(posedge apb_clk);
+    #(APB_DRIVE_NS);
+  endtask
+
+  // The write's access phase ends one drive delay before apb_write returns
+  task automatic write_clear(input logic [31:0] value);
+    apb_write(REG_CTRL, value);
+    clear_written      = $realtime - APB_DRIVE_NS;
+    clear_write_access = apb_accesses;
+    clear_writes++;
+  endtask
+
+  // Software that polls at once would read the counters before the clear if
+  // the access right after the write missed CLEAR_BUSY. The first miss is
+  // reported, later ones are counted, and the poll goes on.
+  function automatic void busy_missed(input logic [31:0] status, input string what);
+    busy_misses++;
+    if (busy_misses == 1) begin
+      fail($sformatf("%s: STATUS reads %h in the access right after the CLEAR write, CLEAR_BUSY must be 1",
+                     what, status));
+    end
+  endfunction
+
+  function automatic void report_busy_misses();
+    phase = "CLEAR_BUSY after the CLEAR writes";
+    if (busy_misses > 1) begin
+      fail($sformatf("CLEAR_BUSY read 0 in the access right after %0d of %0d CLEAR writes", busy_misses,
+                     clear_writes));
+    end
+  endfunction
+
+  task automatic expect_clear_busy(input string what);
+    logic [31:0] status;
+    apb_read(REG_STATUS, status);
+    if (status[CLEAR_BUSY] !== 1'b1) begin
+      busy_missed(status, what);
+    end
+  endtask
+
+  // A read shows the state after the edge that starts its setup phase, so a
+  // read that starts bound_ns or later after `since` must find CLEAR_BUSY low.
+  task automatic wait_clear_done(input realtime since, input real bound_ns, input string what);
+    logic [31:0] status;
+    realtime     started;
+    bit          next_after_write;
+    int          polls;
+    polls = 0;
+    forever begin
+      next_after_write = (apb_accesses == clear_write_access);
+      started          = $realtime - APB_DRIVE_NS;
+      apb_read(REG_STATUS, status);
+      if (status[CLEAR_BUSY] === 1'b0 && next_after_write) begin
+        busy_missed(status, what);
+      end else if (status[CLEAR_BUSY] === 1'b0) begin
+        break;
+      end else if (started - since >= bound_ns) begin
+        fail($sformatf("%s: CLEAR_BUSY still 1 at %0.1f ns, bound %0.1f ns", what, started - since, bound_ns));
+        break;
+      end
+      polls++;
+      if (polls > 100) begin
+        fail($sformatf("%s: CLEAR_BUSY never fell", what));
+        break;
+      end
+    end
+    if (started - since > clear_fall_max) begin
+      clear_fall_max = started - since;
+    end
+  endtask
+
+  // The counter registers hold the clear's snapshot while FREEZE is 1
+  task automatic take_snapshot();
+    read_counters();
+    clear_snapshot = counters;
+    for (int i = 0; i < 10; i++) begin
+      cleared_sum[i] += counters[i];
+    end
+    snapshots_read++;
+  endtask
+
+  // Read-and-clear as software does it: CLEAR with FREEZE, poll, read, unfreeze
+  task automatic read_and_clear(input logic [31:0] extra, input string what);
+    write_clear(CTRL_CLEAR | CTRL_FREEZE | extra);
+    wait_clear_done(clear_written, clear_bound_ns(), what);
+    take_snapshot();
+    apb_write(REG_CTRL, 32'h0);
+  endtask
+
+  // Every counter register against the bench's counts since the last clear
+  task automatic check_accounts(input string what);
+    wait_quiet(100, 40000);
+    settle_counters();
+    apb_align();
+    read_counters();
+    for (int i = 0; i < 10; i++) begin
+      if (counters[i] !== uncleared(i)) begin
+        fail($sformatf("%s: %s reads %0d, the bench counted %0d since the last clear (%0d events, %0d taken by clears)",
+                       what, counter_name(i), counters[i], uncleared(i), event_count[i], cleared_sum[i]));
+      end
+    end
+  endtask
+
+  // Counter registers against a held snapshot
+  task automatic expect_held(input logic [31:0] held[10], input string what);
+    read_counters();
+    for (int i = 0; i < 10; i++) begin
+      if (counters[i] !== held[i]) begin
+        fail($sformatf("%s: %s reads %0d while FREEZE is 1, it held %0d", what, counter_name(i), counters[i], held[i]));
+      end
+    end
+  endtask
+
+  function automatic bit counters_equal(input logic [31:0] expected[10]);
+    for (int i = 0; i < 10; i++) begin
+      if (counters[i] !== expected[i]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic bit counters_zero();
+    for (int i = 0; i < 10; i++) begin
+      if (counters[i] !== 32'd0) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic void take_uncleared(output logic [31:0] values[10]);
+    for (int i = 0; i < 10; i++) begin
+      values[i] = uncleared(i);
+    end
+  endfunction
+
+  // A clear whose snapshot software could not read still took these counts
+  function automatic void lost_snapshot(input logic [31:0] values[10]);
+    for (int i = 0; i < 10; i++) begin
+      cleared_sum[i] += values[i];
+    end
+  endfunction
+
+  // ==========================================================================
+  // Counter clear: outcomes at resets
+  // ==========================================================================
+
+  int core_clear_recorded = 0;
+  int core_clear_repeated = 0;
+  int apb_clear_dropped   = 0;
+  int apb_clear_completed = 0;
+
+  // With FREEZE = 1 the registers read after a core reset that met a CLEAR
+  // hold a snapshot from before the reset (the counts at the write, or 0
+  // after its clear edge), the first snapshot after the reset (0), or the
+  // snapshot of a CLEAR sent again after the reset. Only the last takes
+  // counts that the bench saw after the reset.
+  function automatic void judge_core_reset_snapshot(input logic [31:0] known[10]);
+    if (counters_equal(known) || counters_zero()) begin
+      core_clear_recorded++;
+    end else begin
+      core_clear_repeated++;
+      for (int i = 0; i < 10; i++) begin
+        cleared_sum[i] += counters[i];
+      end
+    end
+  endfunction
+
+  // After an APB reset that met a CLEAR, with no event since the write, the
+  // core's counters still hold the counts at the write or were cleared. The
+  // CLEAR is sent within a loop of its write, and once sent it completes.
+  task automatic judge_apb_reset_clear(input logic [31:0] known[10], input int offset, input string what);
+    real since_write;
+    settle_counters();
+    apb_align();
+    read_counters();
+    since_write = real'(offset) * period_ns;
+    if (counters_equal(known) && !counters_zero()) begin
+      apb_clear_dropped++;
+      if (since_write > loop_ns() + 20.0) begin
+        fail($sformatf("%s: the CLEAR written %0.1f ns before the reset was dropped, though it is sent within one loop (%0.1f ns)",
+                       what, since_write, loop_ns()));
+      end
+    end else if (counters_zero()) begin
+      apb_clear_completed++;
+      lost_snapshot(known);
+      if (offset == 0) begin
+        fail($sformatf("%s: a CLEAR still pending at the APB reset cleared the counters", what));
+      end
+    end else begin
+      for (int i = 0; i < 10; i++) begin
+        fail($sformatf("%s: %s reads %0d, neither the %0d of a dropped CLEAR nor the 0 of a completed one",
+                       what, counter_name(i), counters[i], known[i]));
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Run: clear
+  // ==========================================================================
+
+  // Traffic that moves every counter the bench can produce cleanly
+  task automatic clear_traffic(input logic [3:0] epoch, input logic [15:0] group);
+    logic [63:0] lost;
+    lost = '0;
+    lost[position(1, 2)] = 1'b1;
+    lost[position(4, 5)] = 1'b1;
+    plan_group(epoch, group, 24, lost, '0, '0);
+    plan_send(1);
+    rx_queue.push_back(make_data(epoch, group, 0, 3));
+    event_count[COUNT_RX_DUPLICATE]++;
+    queue_strays(3, 2);
+    queue_tx(9);
+    wait_quiet(200, 20000);
+    apb_write(REG_CTRL, CTRL_FLUSH);
+    wait_tx_closed(3000);
+    drain(20000);
+    sb_check();
+    check_tx_final();
+  endtask
+
+  task automatic clear_register_fields();
+    logic [31:0] value;
+    logic [31:0] known[10];
+    phase = "CTRL bit 2 and STATUS bit 5";
+    apb_expect(REG_CTRL, 32'h0, phase);
+    apb_read(REG_STATUS, value);
+    if (value[CLEAR_BUSY] !== 1'b0) begin
+      fail($sformatf("%s: STATUS %h shows CLEAR_BUSY with no CLEAR written", phase, value));
+    end
+    take_uncleared(known);
+
+    write_clear(CTRL_CLEAR);
+    expect_clear_busy(phase);
+    apb_expect(REG_CTRL, 32'h0, "CTRL after a write of CLEAR");
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    apb_expect(REG_CTRL, CTRL_FREEZE, "CTRL after a write of CLEAR and FREEZE");
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    write_clear(32'hFFFF_FFFF);
+    apb_expect(REG_CTRL, CTRL_FREEZE, "CTRL after a write of all ones");
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    apb_write(REG_CTRL, 32'h0);
+    apb_expect(REG_CTRL, 32'h0, phase);
+
+    // No event came since the traffic, so every clear took the same counts
+    lost_snapshot(known);
+    check_accounts("counters after three clears with no traffic");
+  endtask
+
+  // CLEAR_BUSY at every apb_clk offset of the loop against the write
+  task automatic clear_busy_offsets();
+    for (int offset = 0; offset < 12; offset++) begin
+      phase = $sformatf("CLEAR_BUSY with the write %0d apb_clk cycles into the loop", offset);
+      wait_cycles(37);
+      repeat (offset) @(posedge apb_clk);
+      apb_align();
+      write_clear(CTRL_CLEAR);
+      expect_clear_busy(phase);
+      wait_clear_done(clear_written, clear_bound_ns(), phase);
+    end
+  endtask
+
+  // A stray beat on each input in every cycle around the clear, so that one
+  // falls on the clear edge, where the lower half loads it
+  task automatic clear_edge_burst();
+    logic [31:0] at_write[10];
+    logic [31:0] held[10];
+    phase = "read-and-clear with an event in every cycle";
+    queue_strays(int'(1200.0 / period_ns), int'(1200.0 / period_ns));
+    wait_cycles(40);
+    apb_align();
+    take_uncleared(at_write);
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    expect_clear_busy(phase);
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    take_snapshot();
+    for (int i = 0; i < 10; i++) begin
+      if (i == COUNT_RX_FRAME_ERR || i == COUNT_TX_FRAME_ERR) begin
+        if (clear_snapshot[i] < at_write[i]) begin
+          fail($sformatf("%s: the clear's snapshot holds %0d %s, %0d were counted before the write",
+                         phase, clear_snapshot[i], counter_name(i), at_write[i]));
+        end
+      end else if (clear_snapshot[i] !== at_write[i]) begin
+        fail($sformatf("%s: the clear's snapshot holds %0d %s, expected %0d", phase, clear_snapshot[i],
+                       counter_name(i), at_write[i]));
+      end
+    end
+    held = clear_snapshot;
+    #(3.0 * loop_ns());
+    apb_align();
+    expect_held(held, phase);
+    if (rx_queue.size() == 0 || tx_queue.size() == 0) begin
+      fail($sformatf("%s: the stray beats ended before the held registers were checked", phase));
+    end
+    apb_write(REG_CTRL, 32'h0);
+    check_accounts("first snapshot after FREEZE returns to 0, with an event in every cycle of the clear");
+  endtask
+
+  // FREEZE set first, then CLEAR with FREEZE still 1
+  task automatic clear_while_frozen();
+    logic [31:0] held[10];
+    logic [31:0] at_write[10];
+    phase = "CLEAR while FREEZE is 1";
+    apb_write(REG_CTRL, CTRL_FREEZE);
+    #(2.0 * loop_ns());
+    apb_align();
+    read_counters();
+    held = counters;
+    queue_strays(150, 90);
+    wait_quiet(60, 5000);
+    #(2.0 * loop_ns());
+    apb_align();
+    expect_held(held, "FREEZE before the CLEAR");
+    queue_strays(1100, 1100);
+    wait_cycles(30);
+    apb_align();
+    take_uncleared(at_write);
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    take_snapshot();
+    for (int i = 0; i < 10; i++) begin
+      if (clear_snapshot[i] < at_write[i]) begin
+        fail($sformatf("%s: %s reads %0d after CLEAR_BUSY fell, %0d were counted before the write (the registers held %0d)",
+                       phase, counter_name(i), clear_snapshot[i], at_write[i], held[i]));
+      end
+    end
+    #(3.0 * loop_ns());
+    apb_align();
+    expect_held(clear_snapshot, "the clear's snapshot while FREEZE stays 1");
+    apb_write(REG_CTRL, 32'h0);
+    check_accounts("first snapshot after FREEZE returns to 0");
+  endtask
+
+  // With FREEZE 0 at CLEAR_BUSY's fall, the next snapshot replaces the clear's
+  task automatic clear_unfrozen();
+    logic [31:0] known[10];
+    for (int variant = 0; variant < 2; variant++) begin
+      phase = (variant == 0) ? "CLEAR with FREEZE 0" : "FREEZE written 0 before CLEAR_BUSY falls";
+      queue_strays(20 + variant, 30);
+      wait_quiet(60, 5000);
+      take_uncleared(known);
+      if (variant == 0) begin
+        write_clear(CTRL_CLEAR);
+      end else begin
+        write_clear(CTRL_CLEAR | CTRL_FREEZE);
+        apb_write(REG_CTRL, 32'h0);
+      end
+      wait_clear_done(clear_written, clear_bound_ns(), phase);
+      lost_snapshot(known);
+      check_accounts(phase);
+    end
+  endtask
+
+  // CLEAR and FLUSH together against an open group, STATUS and the timeouts kept
+  task automatic clear_with_flush();
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    int          closes;
+    phase = "CLEAR and FLUSH in one write";
+    apb_write(REG_ENC_TIMEOUT, 32'h0);
+    apb_write(REG_DEC_TIMEOUT, 32'h0000_9000);
+    #(400.0);
+    queue_tx(21);
+    wait_quiet(200, 10000);
+    closes = enc_closes;
+    apb_read(REG_STATUS, status_before);
+    read_and_clear(CTRL_FLUSH, phase);
+    apb_read(REG_STATUS, status_after);
+    if ((status_after & ~(32'h1 << CLEAR_BUSY)) !== (status_before & ~(32'h1 << CLEAR_BUSY))) begin
+      fail($sformatf("%s: STATUS read %h before the clear and %h after it", phase, status_before, status_after));
+    end
+    apb_expect(REG_ENC_TIMEOUT, 32'h0, "ENC_TIMEOUT after a clear");
+    apb_expect(REG_DEC_TIMEOUT, 32'h0000_9000, "DEC_TIMEOUT after a clear");
+    wait_tx_closed(3000);
+    drain(10000);
+    if (enc_closes != closes + 1) begin
+      fail($sformatf("%s: %0d group closes, expected one", phase, enc_closes - closes));
+    end
+    check_tx_final();
+    check_accounts("parity packets of a FLUSH written with CLEAR");
+
+    // The core keeps its timeouts, epoch and decoder window across clears
+    phase = "timeouts and decoder window across a clear";
+    apb_write(REG_ENC_TIMEOUT, 32'd300);
+    apb_write(REG_DEC_TIMEOUT, DEC_TIMEOUT_RESET);
+    #(400.0);
+    apb_align();
+    apb_read(REG_STATUS, status_before);
+    for (int p = 0; p < 8; p++) begin
+      if (p != 6) begin
+        plan.push_back(make_data(4'd13, 16'd4, 2, p));
+      end
+    end
+    plan.push_back(make_parity(4'd13, 16'd4, 0, 2, 64));
+    expect_from_order(plan);
+    for (int i = 0; i < 4; i++) begin
+      rx_queue.push_back(plan.pop_front());
+    end
+    queue_tx(3);
+    read_and_clear(32'h0, phase);
+    plan_send(0);
+    wait_tx_closed(3000);
+    check_close_timing(300, phase);
+    drain(10000);
+    sb_check();
+    check_tx_final();
+    apb_read(REG_STATUS, status_after);
+    if (status_after[CLEAR_BUSY] !== 1'b0 || status_after[3:0] !== status_before[3:0] ||
+        status_after[12:8] !== {1'b1, 4'd13}) begin
+      fail($sformatf("%s: STATUS read %h before the clear and %h after it", phase, status_before, status_after));
+    end
+    apb_write(REG_ENC_TIMEOUT, ENC_TIMEOUT_RESET);
+    check_accounts(phase);
+  endtask
+
+  // A second CLEAR right behind the first joins it
+  task automatic clear_twice_in_loop();
+    for (int trial = 0; trial < 12; trial++) begin
+      phase = $sformatf("two CLEARs in one loop, trial %0d", trial);
+      queue_strays(500, 500);
+      wait_cycles(20 + 9 * trial);
+      apb_align();
+      write_clear(CTRL_CLEAR | CTRL_FREEZE);
+      if (trial % 3 == 1) begin
+        @(posedge apb_clk);
+        #(APB_DRIVE_NS);
+      end
+      apb_write(REG_CTRL, CTRL_CLEAR | CTRL_FREEZE);
+      if (trial % 3 == 2) begin
+        apb_write(REG_CTRL, CTRL_CLEAR | CTRL_FREEZE);
+      end
+      wait_clear_done(clear_written, clear_bound_ns(), phase);
+      take_snapshot();
+      apb_write(REG_CTRL, 32'h0);
+    end
+    check_accounts("read-and-clears with a second CLEAR in the loop");
+  endtask
+
+  // R6-2: software sets FLUSH by read-modify-write of CTRL while a clear is in
+  // flight, and again while it reads the frozen snapshot
+  task automatic clear_read_modify_write();
+    logic [31:0] value;
+    logic [31:0] status;
+    int          closes;
+    phase = "CLEAR written while CLEAR_BUSY is 1 by read-modify-write";
+    apb_write(REG_ENC_TIMEOUT, 32'h0);
+    #(400.0);
+    queue_tx(5);
+    wait_quiet(200, 10000);
+    closes = enc_closes;
+    queue_strays(1000, 1000);
+    wait_cycles(25);
+    apb_align();
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    expect_clear_busy(phase);
+    apb_read(REG_CTRL, value);
+    if (value !== CTRL_FREEZE) begin
+      fail($sformatf("%s: CTRL reads %h while the clear is in flight, expected %h", phase, value, CTRL_FREEZE));
+    end
+
+    // The CLEAR of the third access after the write is taken at least one
+    // apb_clk cycle before CLEAR_BUSY can fall, so it always joins
+    apb_write(REG_CTRL, value | CTRL_CLEAR | CTRL_FLUSH);
+    apb_read(REG_STATUS, status);
+    if (status[CLEAR_BUSY] !== 1'b1) begin
+      fail($sformatf("%s: STATUS reads %h while the clear is in flight", phase, status));
+    end
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    take_snapshot();
+
+    // CTRL as read while the clear was in flight, written back once its
+    // snapshot is held, as a driver that keeps a copy of CTRL would
+    phase = "read-modify-write of CTRL while the clear's snapshot is held";
+    apb_write(REG_CTRL, value | CTRL_FLUSH);
+    apb_read(REG_CTRL, value);
+    apb_write(REG_CTRL, value | CTRL_FLUSH);
+    #(3.0 * loop_ns());
+    apb_align();
+    expect_held(clear_snapshot, phase);
+    apb_write(REG_CTRL, 32'h0);
+    wait_tx_closed(3000);
+    drain(10000);
+    if (enc_closes != closes + 1) begin
+      fail($sformatf("%s: %0d group closes, expected one", phase, enc_closes - closes));
+    end
+    check_tx_final();
+    apb_write(REG_ENC_TIMEOUT, ENC_TIMEOUT_RESET);
+    check_accounts("read-and-clear with read-modify-writes of CTRL");
+  endtask
+
+  // A CLEAR written once CLEAR_BUSY has fallen starts a new clear
+  task automatic clear_after_fall();
+    logic [31:0] first[10];
+    phase = "CLEAR written after CLEAR_BUSY fell";
+    queue_strays(1000, 1000);
+    wait_cycles(20);
+    apb_align();
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    take_snapshot();
+    first = clear_snapshot;
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    expect_clear_busy(phase);
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    take_snapshot();
+    if (clear_snapshot[COUNT_RX_FRAME_ERR] == 0 || clear_snapshot[COUNT_TX_FRAME_ERR] == 0 ||
+        clear_snapshot[COUNT_RX_FRAME_ERR] > first[COUNT_RX_FRAME_ERR] + 500) begin
+      fail($sformatf("%s: the second clear's snapshot holds %0d and %0d stray beats", phase,
+                     clear_snapshot[COUNT_RX_FRAME_ERR], clear_snapshot[COUNT_TX_FRAME_ERR]));
+    end
+    apb_write(REG_CTRL, 32'h0);
+    check_accounts(phase);
+  endtask
+
+  // One event on each input at swept offsets from the write: counted once,
+  // in the clear's snapshot or after it
+  task automatic clear_single_event();
+    logic [31:0] carried;
+    int          before_edge;
+    int          after_edge;
+    before_edge = 0;
+    after_edge  = 0;
+    for (int offset = 0; offset < 260; offset += 13) begin
+      phase = $sformatf("one event %0d cycles after the CLEAR write", offset);
+      apb_align();
+      carried = uncleared(COUNT_RX_FRAME_ERR);
+      write_clear(CTRL_CLEAR | CTRL_FREEZE);
+      fork
+        begin
+          wait_cycles(offset);
+          queue_strays(1, 1);
+        end
+      join_none
+      wait_clear_done(clear_written, clear_bound_ns(), phase);
+      wait_cycles(300);
+      apb_align();
+      take_snapshot();
+      apb_write(REG_CTRL, 32'h0);
+      check_accounts(phase);
+      if (clear_snapshot[COUNT_RX_FRAME_ERR] == carried + 32'd1) begin
+        before_edge++;
+      end else if (clear_snapshot[COUNT_RX_FRAME_ERR] == carried) begin
+        after_edge++;
+      end
+    end
+    if (before_edge == 0 || after_edge == 0) begin
+      fail($sformatf("single events: %0d fell before the clear edge and %0d after it, both must occur",
+                     before_edge, after_edge));
+    end
+  endtask
+
+  // A CLEAR met by a core reset at a few offsets, alone and held long
+  task automatic clear_core_resets();
+    logic [31:0] known[10];
+    logic [31:0] status;
+    logic [31:0] busy_seen;
+    realtime     released;
+    realtime     asserted;
+    int          offsets[5] = '{0, 45, 90, 135, 180};
+    foreach (offsets[k]) begin
+      phase = $sformatf("CLEAR %0d cycles before a minimum core reset", offsets[k]);
+      queue_strays(11, 7);
+      wait_quiet(60, 5000);
+      take_uncleared(known);
+      write_clear(CTRL_CLEAR | CTRL_FREEZE);
+      wait_cycles(offsets[k]);
+      core_reset_pulse(8, encoder_epoch + 4'd1);
+      released = $realtime;
+      apb_read(REG_STATUS, status);
+      wait_clear_done(released, 3.0 * loop_ns(), phase);
+      wait_ready(1000);
+      wait_configured(encoder_epoch + 4'd1);
+      read_counters();
+      judge_core_reset_snapshot(known);
+      apb_write(REG_CTRL, 32'h0);
+      queue_strays(5, 4);
+      check_accounts(phase);
+    end
+
+    // Held for 500 cycles, CLEAR_BUSY only falls at the sample that meets it
+    for (int k = 0; k < 2; k++) begin
+      phase = $sformatf("CLEAR in flight through a long core reset, %0d", k);
+      queue_strays(6, 6);
+      wait_quiet(60, 5000);
+      take_uncleared(known);
+      write_clear(CTRL_CLEAR | CTRL_FREEZE);
+      wait_cycles(30 + 60 * k);
+      fork
+        core_reset_pulse(500, encoder_epoch + 4'd1);
+        begin
+          asserted = $realtime;
+          #(100.0);
+          apb_align();
+          apb_read(REG_STATUS, busy_seen);
+          while ($realtime - asserted < 500.0 * period_ns - 30.0) begin
+            apb_read(REG_STATUS, status);
+            if (status[CLEAR_BUSY] !== busy_seen[CLEAR_BUSY]) begin
+              fail($sformatf("%s: CLEAR_BUSY went from %b to %b while core_rst_n was held", phase,
+                             busy_seen[CLEAR_BUSY], status[CLEAR_BUSY]));
+              busy_seen = status;
+            end
+          end
+        end
+      join
+      released = $realtime;
+      wait_clear_done(released, 3.0 * loop_ns(), phase);
+      wait_ready(1000);
+      wait_configured(encoder_epoch + 4'd1);
+      read_counters();
+      judge_core_reset_snapshot(known);
+      apb_write(REG_CTRL, 32'h0);
+      check_accounts(phase);
+    end
+
+    // The CLEAR is the first access after the reset, and events start with ready
+    phase = "CLEAR in the first apb_clk cycle after a core reset";
+    queue_strays(40, 40);
+    wait_quiet(60, 5000);
+    settle_counters();
+    core_reset_pulse(8, encoder_epoch + 4'd1);
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    queue_strays(600, 600);
+    wait_clear_done(clear_written, 3.0 * loop_ns() + 10.0, phase);
+    take_snapshot();
+    wait_configured(encoder_epoch + 4'd1);
+    apb_write(REG_CTRL, 32'h0);
+    check_accounts(phase);
+  endtask
+
+  task automatic clear_apb_resets();
+    logic [31:0] known[10];
+    logic [31:0] value;
+    int          offsets[4] = '{0, 60, 120, 270};
+    foreach (offsets[k]) begin
+      phase = $sformatf("CLEAR %0d cycles before a minimum APB reset", offsets[k]);
+      queue_strays(9, 13);
+      wait_quiet(60, 5000);
+      take_uncleared(known);
+      write_clear(CTRL_CLEAR | CTRL_FREEZE);
+      wait_cycles(offsets[k]);
+      apb_reset_pulse(4);
+      apb_read(REG_STATUS, value);
+      if (value[CLEAR_BUSY] !== 1'b0) begin
+        fail($sformatf("%s: STATUS reads %h in the first access after the APB reset", phase, value));
+      end
+      apb_expect(REG_CTRL, 32'h0, phase);
+      wait_configured(encoder_epoch);
+      judge_apb_reset_clear(known, offsets[k], phase);
+      check_accounts(phase);
+    end
+
+    phase = "CLEAR in the first apb_clk cycle after an APB reset";
+    queue_strays(14, 3);
+    wait_quiet(60, 5000);
+    take_uncleared(known);
+    apb_reset_pulse(4);
+    write_clear(CTRL_CLEAR | CTRL_FREEZE);
+    expect_clear_busy(phase);
+    wait_clear_done(clear_written, clear_bound_ns(), phase);
+    take_snapshot();
+    if (!counters_equal(known)) begin
+      fail($sformatf("%s: the clear's snapshot does not hold the counts at the write", phase));
+    end
+    apb_write(REG_CTRL, 32'h0);
+    check_accounts(phase);
+
+    // R6-6: with the core in reset no snapshot arrives, so the copies stay 0
+    phase = "counters after an APB reset with the core held in reset";
+    queue_strays(8, 8);
+    wait_quiet(60, 5000);
+    settle_counters();
+    fork
+      core_reset_pulse(900, 4'd1);
+      begin
+        #(20.0);
+        apb_reset_pulse(4);
+        read_counters();
+        for (int i = 0; i < 10; i++) begin
+          if (counters[i] !== 32'd0) begin
+            fail($sformatf("%s: %s reads %0d", phase, counter_name(i), counters[i]));
+          end
+        end
+        #(2.0 * loop_ns());
+        apb_align();
+        apb_expect(REG_RX_FRAME_ERR, 32'h0, phase);
+        apb_expect(REG_TX_FRAME_ERR, 32'h0, phase);
+      end
+    join
+    wait_ready(1000);
+    wait_configured(4'd1);
+    check_accounts("counters after the core reset that held them");
+  endtask
+
+  task automatic test_clear();
+    phase = "traffic before the first clear";
+    clear_traffic(4'd12, 16'd0);
+    check_accounts(phase);
+    clear_register_fields();
+    clear_busy_offsets();
+    clear_edge_burst();
+    clear_while_frozen();
+    clear_unfrozen();
+    clear_with_flush();
+    clear_twice_in_loop();
+    clear_read_modify_write();
+    clear_after_fall();
+    clear_single_event();
+    clear_core_resets();
+    clear_apb_resets();
+    report_busy_misses();
+    summary = $sformatf("%0d CLEAR writes, %0d snapshots read, CLEAR_BUSY fell within %0.1f ns (bound %0.1f), core resets: %0d recorded and %0d repeated, APB resets: %0d dropped and %0d completed",
+                        clear_writes, snapshots_read, clear_fall_max, clear_bound_ns(), core_clear_recorded,
+                        core_clear_repeated, apb_clear_dropped, apb_clear_completed);
+  endtask
+
+  // ==========================================================================
+  // Run: clear_resets
+  // ==========================================================================
+
+  localparam int CLEAR_SWEEP_CYCLES = 272;
+  localparam int CLEAR_SWEEP_STEP   = 8;
+
+  function automatic string reset_name(input int kind);
+    case (kind)
+      0:       return "core";
+      1:       return "APB";
+      default: return "core and APB";
+    endcase
+  endfunction
+
+  // The reset sweep of the resets run, each reset met by a CLEAR written
+  // offset cycles before it. The counts before the write are known, so that
+  // either outcome can be told from the counter registers.
+  task automatic clear_reset_sweep(input int kind, input int first_group);
+    logic [31:0] value;
+    logic [31:0] written;
+    logic [31:0] known[10];
+    logic [3:0]  next_epoch;
+    realtime     released;
+    int          group;
+    group = first_group;
+    for (int offset = 0; offset < CLEAR_SWEEP_CYCLES; offset += CLEAR_SWEEP_STEP) begin
+      phase = $sformatf("CLEAR before a minimum %s reset at offset %0d", reset_name(kind), offset);
+      queue_strays(1 + offset % 3, 2);
+      wait_quiet(60, 5000);
+      take_uncleared(known);
+
+      // Configuration written an odd or an even number of times
+      written = ENC_TIMEOUT_RESET + 32'(16 * offset + kind);
+      if ((offset / CLEAR_SWEEP_STEP) % 2 == 1) begin
+        apb_write(REG_ENC_TIMEOUT, written + 32'h100);
+      end
+      apb_write(REG_ENC_TIMEOUT, written);
+      #(300.0);
+      write_clear(CTRL_CLEAR | CTRL_FREEZE);
+      wait_cycles(offset);
+
+      next_epoch = (kind == 0) ? encoder_epoch + 4'd1 : (kind == 2) ? 4'd1 : encoder_epoch;
+      if (kind != 1) begin
+        rx_queue.push_back(make_data(4'd7, 16'(group), group % 8, (group / 8) % 8));
+        expect_data(4'd7, 16'(group), group % 8, (group / 8) % 8, HOW_FORWARDED);
+        group++;
+        tx_after_reset = 1;
+      end
+      if (kind == 0) begin
+        core_reset_pulse(8, next_epoch);
+      end else if (kind == 1) begin
+        apb_reset_pulse(4);
+      end else begin
+        fork
+          core_reset_pulse(8, next_epoch);
+          apb_reset_pulse(4);
+        join
+      end
+      released = $realtime;
+
+      // First APB cycle after the release
+      apb_read(REG_ENC_TIMEOUT, value);
+      if (value !== ((kind == 0) ? written : ENC_TIMEOUT_RESET)) begin
+        fail($sformatf("ENC_TIMEOUT reads %h after the reset, expected %h", value,
+                       (kind == 0) ? written : ENC_TIMEOUT_RESET));
+      end
+      if (kind == 0) begin
+        wait_clear_done(released, 3.0 * loop_ns(), phase);
+      end else begin
+        apb_read(REG_STATUS, value);
+        if (value[CLEAR_BUSY] !== 1'b0) begin
+          fail($sformatf("%s: STATUS reads %h after the APB reset", phase, value));
+        end
+        apb_expect(REG_CTRL, 32'h0, phase);
+      end
+      wait_ready(1000);
+      wait_configured(next_epoch);
+
+      if (kind == 0) begin
+        read_counters();
+        judge_core_reset_snapshot(known);
+        apb_write(REG_CTRL, 32'h0);
+      end else if (kind == 1) begin
+        judge_apb_reset_clear(known, offset, phase);
+        rx_queue.push_back(make_data(4'd7, 16'(group), group % 8, (group / 8) % 8));
+        expect_data(4'd7, 16'(group), group % 8, (group / 8) % 8, HOW_FORWARDED);
+        group++;
+        queue_tx(1);
+      end
+
+      // The open group is closed, so that no parity comes out later
+      wait_quiet(100, 5000);
+      apb_write(REG_CTRL, CTRL_FLUSH);
+      wait_tx_closed(3000);
+      check_accounts(phase);
+      reset_iterations++;
+    end
+    sb_check();
+    check_tx_final();
+  endtask
+
+  task automatic test_clear_resets();
+    clear_reset_sweep(0, 400);
+    clear_reset_sweep(1, 500);
+    clear_reset_sweep(2, 600);
+    if (core_clear_repeated == 0) begin
+      fail("no CLEAR pending at a core reset was sent again after it");
+    end
+    if (apb_clear_dropped == 0 || apb_clear_completed == 0) begin
+      fail($sformatf("APB resets dropped %0d and completed %0d CLEARs, the sweep must show both",
+                     apb_clear_dropped, apb_clear_completed));
+    end
+    report_busy_misses();
+    summary = $sformatf("%0d minimum resets, each met by a CLEAR: core %0d recorded and %0d repeated, APB %0d dropped and %0d completed",
+                        reset_iterations, core_clear_recorded, core_clear_repeated, apb_clear_dropped,
+                        apb_clear_completed);
+  endtask
+
+  // ==========================================================================
+  // Run: clear_workload
+  // ==========================================================================
+
+  task automatic test_clear_workload();
+    logic [63:0] lost;
+    packet_t     packet;
+    packet_t     stray;
+    packet_t     order[$];
+    bit          running;
+    int          rounds;
+    int          pause;
+    phase = "read-and-clear under the sustained workload";
+
+    // Group 0 leaves row 6 with its parity and two holes whose diagonals are
+    // lost, abandoned once group 2 retags it. Group 1 loses three packets
+    // that its rows rebuild.
+    lost = '0;
+    lost[position(6, 0)] = 1'b1;
+    lost[position(6, 1)] = 1'b1;
+    plan_group(4'd3, 16'd0, 64, lost, '0, 8'h60);
+    lost = '0;
+    lost[position(1, 1)] = 1'b1;
+    lost[position(3, 4)] = 1'b1;
+    lost[position(5, 6)] = 1'b1;
+    plan_group(4'd3, 16'd1, 64, lost, '0, '0);
+    plan_group(4'd3, 16'd2, 64, '0, '0, '0);
+    plan_group(4'd3, 16'd3, 64, '0, '0, '0);
+    event_count[COUNT_RX_UNRECOVERED] += 1;
+
+    // Copies in group 2, packets of an older epoch early in group 0, and stray beats
+    stray       = '0;
+    stray.fault = FAULT_STRAY_BEAT;
+    foreach (plan[i]) begin
+      order.push_back(plan[i]);
+      if (plan[i].group == 16'd2 && plan[i].kind == 2'd0 && plan[i].slot == 3'd2 && plan[i].path < 3'd4) begin
+        order.push_back(plan[i]);
+        event_count[COUNT_RX_DUPLICATE] += 1;
+      end
+      if (plan[i].group == 16'd2 && plan[i].kind == 2'd1 && plan[i].slot == 3'd3) begin
+        order.push_back(plan[i]);
+        event_count[COUNT_RX_DUPLICATE] += 1;
+      end
+      if (i == 12) begin
+        for (int p = 0; p < 3; p++) begin
+          order.push_back(make_data(4'd2, 16'd9, 0, p));
+        end
+        order.push_back(make_parity(4'd2, 16'd9, 1, 4, 64));
+        event_count[COUNT_RX_STALE] += 4;
+      end
+      if (i % 37 == 20) begin
+        order.push_back(stray);
+      end
+    end
+    plan.delete();
+    foreach (order[i]) begin
+      plan.push_back(order[i]);
+    end
+    plan_send(1);
+    packet = '0;
+    mark_close();
+    for (int i = 0; i < 256; i++) begin
+      tx_queue.push_back(packet);
+      if (i % 51 == 25) begin
+        tx_queue.push_back(stray);
+      end
+    end
+
+    running = 1;
+    rounds  = 0;
+    fork
+      begin
+        drain(100000);
+        running = 0;
+      end
+      begin
+        while (running) begin
+          read_and_clear(32'h0, phase);
+          rounds++;
+          pause = draw(test_random, 60);
+          repeat (pause) @(posedge apb_clk);
+          apb_align();
+        end
+      end
+    join
+    sb_check();
+    check_tx_final();
+    if (enc_groups_done != 4) begin
+      fail($sformatf("encoder finished %0d groups, expected 4", enc_groups_done));
+    end
+    check_accounts("sums of the read-and-clears against the bench's counts");
+    report_busy_misses();
+    summary = $sformatf("%0d read-and-clears over %0d rx and %0d tx packets, CLEAR_BUSY fell within %0.1f ns; counts %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+                        rounds, rx_packets, tx_packets, clear_fall_max, event_count[0], event_count[1],
+                        event_count[2], event_count[3], event_count[4], event_count[5], event_count[6],
+                        event_count[7], event_count[8], event_count[9]);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3286,6 +4390,9 @@
       "review":       watchdog_cycles = 250000;
       "vectors":      watchdog_cycles = 300000;
       "apb":          watchdog_cycles = 150000;
+      "clear":        watchdog_cycles = 250000;
+      "clear_resets": watchdog_cycles = 500000;
+      "clear_workload": watchdog_cycles = 150000;
       default:        watchdog_cycles = 60000;
     endcase
     power_up();
@@ -3298,6 +4405,9 @@
       "review":       test_review();
       "vectors":      test_vectors();
       "apb":          test_apb();
+      "clear":        test_clear();
+      "clear_resets": test_clear_resets();
+      "clear_workload": test_clear_workload();
       "smoke":        test_smoke();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
