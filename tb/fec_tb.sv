// ============================================================================
// fec_tb.sv : self-checking top-level testbench of fec_top
// ============================================================================

`timescale 1ns/1ps

module fec_tb;

  import fec_pkg::*;
  import fec_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   core_clk   = 1'b0;
  logic   apb_clk    = 1'b0;
  logic   core_rst_n;
  logic   apb_rst_n;

  // Both resets fall from unknown at time 0, so that four-state runs see the asynchronous edge
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
  end

  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  bit     clocks_set = 0;
  longint cycle      = 0;

  initial begin
    period_ns = 0.741;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    clocks_set   = 1;
  end

  initial begin
    wait (clocks_set);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // The APB clock starts off the core grid so that its edges never coincide
  localparam real APB_FIRST_EDGE_NS = 1.3;

  initial begin
    #(APB_FIRST_EDGE_NS);
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          rx_in_valid = 1'b0;
  logic          rx_in_sop   = 1'b0;
  logic          rx_in_eop   = 1'b0;
  logic          rx_in_ready;
  logic [1:0]    rx_in_kind   = '0;
  logic [15:0]   rx_in_group  = '0;
  logic [2:0]    rx_in_slot   = '0;
  logic [2:0]    rx_in_path   = '0;
  logic [6:0]    rx_in_length = '0;
  logic [3:0]    rx_in_epoch  = '0;
  logic [63:0]   rx_in_record = '0;
  logic [1023:0] rx_in_data   = '0;

  logic          rx_out_valid;
  logic          rx_out_sop;
  logic          rx_out_eop;
  logic          rx_out_ready = 1'b0;
  logic          rx_out_recovered;
  logic [15:0]   rx_out_group;
  logic [2:0]    rx_out_slot;
  logic [2:0]    rx_out_path;
  logic [3:0]    rx_out_epoch;
  logic [63:0]   rx_out_record;
  logic [1023:0] rx_out_data;

  logic          tx_in_valid  = 1'b0;
  logic          tx_in_sop    = 1'b0;
  logic          tx_in_eop    = 1'b0;
  logic          tx_in_ready;
  logic [63:0]   tx_in_record = '0;
  logic [1023:0] tx_in_data   = '0;

  logic          tx_out_valid;
  logic          tx_out_sop;
  logic          tx_out_eop;
  logic          tx_out_ready = 1'b0;
  logic [1:0]    tx_out_kind;
  logic [15:0]   tx_out_group;
  logic [2:0]    tx_out_slot;
  logic [2:0]    tx_out_path;
  logic [6:0]    tx_out_length;
  logic [3:0]    tx_out_epoch;
  logic [63:0]   tx_out_record;
  logic [1023:0] tx_out_data;

  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [11:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          scan_en = 1'b0;
  logic [5:0]    scan_in = '0;
  logic [5:0]    scan_out;

  fec_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .rx_in_valid      (rx_in_valid),
    .rx_in_sop        (rx_in_sop),
    .rx_in_eop        (rx_in_eop),
    .rx_in_ready      (rx_in_ready),
    .rx_in_kind       (rx_in_kind),
    .rx_in_group      (rx_in_group),
    .rx_in_slot       (rx_in_slot),
    .rx_in_path       (rx_in_path),
    .rx_in_length     (rx_in_length),
    .rx_in_epoch      (rx_in_epoch),
    .rx_in_record     (rx_in_record),
    .rx_in_data       (rx_in_data),
    .rx_out_valid     (rx_out_valid),
    .rx_out_sop       (rx_out_sop),
    .rx_out_eop       (rx_out_eop),
    .rx_out_ready     (rx_out_ready),
    .rx_out_recovered (rx_out_recovered),
    .rx_out_group     (rx_out_group),
    .rx_out_slot      (rx_out_slot),
    .rx_out_path      (rx_out_path),
    .rx_out_epoch     (rx_out_epoch),
    .rx_out_record    (rx_out_record),
    .rx_out_data      (rx_out_data),
    .tx_in_valid      (tx_in_valid),
    .tx_in_sop        (tx_in_sop),
    .tx_in_eop        (tx_in_eop),
    .tx_in_ready      (tx_in_ready),
    .tx_in_record     (tx_in_record),
    .tx_in_data       (tx_in_data),
    .tx_out_valid     (tx_out_valid),
    .tx_out_sop       (tx_out_sop),
    .tx_out_eop       (tx_out_eop),
    .tx_out_ready     (tx_out_ready),
    .tx_out_kind      (tx_out_kind),
    .tx_out_group     (tx_out_group),
    .tx_out_slot      (tx_out_slot),
    .tx_out_path      (tx_out_path),
    .tx_out_length    (tx_out_length),
    .tx_out_epoch     (tx_out_epoch),
    .tx_out_record    (tx_out_record),
    .tx_out_data      (tx_out_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_ENC_TIMEOUT    = 12'h004;
  localparam logic [11:0] REG_DEC_TIMEOUT    = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_RX_DATA        = 12'h010;
  localparam logic [11:0] REG_RX_PARITY      = 12'h014;
  localparam logic [11:0] REG_RX_RECOVERED   = 12'h018;
  localparam logic [11:0] REG_RX_DUPLICATE   = 12'h01C;
  localparam logic [11:0] REG_RX_STALE       = 12'h020;
  localparam logic [11:0] REG_RX_UNRECOVERED = 12'h024;
  localparam logic [11:0] REG_RX_FRAME_ERR   = 12'h028;
  localparam logic [11:0] REG_TX_DATA        = 12'h02C;
  localparam logic [11:0] REG_TX_PARITY      = 12'h030;
  localparam logic [11:0] REG_TX_FRAME_ERR   = 12'h034;

  localparam logic [11:0] COUNTER_REGS[10] = '{REG_RX_DATA, REG_RX_PARITY, REG_RX_RECOVERED, REG_RX_DUPLICATE,
                                               REG_RX_STALE, REG_RX_UNRECOVERED, REG_RX_FRAME_ERR, REG_TX_DATA,
                                               REG_TX_PARITY, REG_TX_FRAME_ERR};

  localparam int ENC_TIMEOUT_RESET = 32'h0000_1000;
  localparam int DEC_TIMEOUT_RESET = 32'h0001_0000;

  // Groups that share decoder contexts are this far apart
  localparam int WINDOW = (DIAG_GROUPS < ROW_GROUPS) ? DIAG_GROUPS : ROW_GROUPS;

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================

  string  test_name = "smoke";
  int     seed      = 1;
  string  phase     = "power-up";
  int     error_count = 0;
  string  first_error = "";
  bit     judging   = 0;
  longint watchdog_cycles = 400000;
  string  summary   = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = $sformatf("[%s] %s", phase, message);
    end
    if (error_count <= 40) begin
      $display("%0t ERROR [%s] %s", $time, phase, message);
    end
  endfunction

  task automatic finish_run();
    if (summary != "") begin
      $display("CHECKED %s: %s", test_name, summary);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("%0t ERROR [%s] watchdog after %0d core cycles", $time, phase, cycle);
      $display("BENCH FAIL watchdog in phase %s of run %s (%0d earlier errors, first: %s)",
               phase, test_name, error_count, first_error);
      $finish;
    end
    if (error_count >= 200) begin
      $display("BENCH FAIL too many errors, first: %s", first_error);
      $finish;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Every process draws from its own state, so that a run repeats exactly in any simulator
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = lowbias32(state + 32'h9e3779b9);
    return state;
  endfunction

  function automatic int draw(inout logic [31:0] state, input int range);
    logic [31:0] value;
    value = next_random(state);
    if (range <= 0) begin
      return 0;
    end
    return int'(value % 32'(range));
  endfunction

  logic [31:0] rx_random;
  logic [31:0] tx_random;
  logic [31:0] rx_junk;
  logic [31:0] tx_junk;
  logic [31:0] rxo_random;
  logic [31:0] txo_random;
  logic [31:0] channel_random;
  logic [31:0] test_random;

  function automatic void seed_randoms(input int value);
    rx_random      = lowbias32(32'(value) ^ 32'h1111_0001);
    tx_random      = lowbias32(32'(value) ^ 32'h2222_0002);
    rx_junk        = lowbias32(32'(value) ^ 32'h3333_0003);
    tx_junk        = lowbias32(32'(value) ^ 32'h4444_0004);
    rxo_random     = lowbias32(32'(value) ^ 32'h5555_0005);
    txo_random     = lowbias32(32'(value) ^ 32'h6666_0006);
    channel_random = lowbias32(32'(value) ^ 32'h7777_0007);
    test_random    = lowbias32(32'(value) ^ 32'h8888_0008);
  endfunction

  // ==========================================================================
  // Names
  // ==========================================================================

  function automatic string packet_name(input packet_t packet);
    case (packet.kind)
      2'd0:    return $sformatf("data e%0d g%0d (%0d,%0d)", packet.epoch, packet.group, packet.slot, packet.path);
      2'd1:    return $sformatf("row e%0d g%0d R%0d L%0d", packet.epoch, packet.group, packet.slot, packet.length);
      2'd2:    return $sformatf("diagonal e%0d g%0d G%0d L%0d", packet.epoch, packet.group, packet.slot, packet.length);
      default: return $sformatf("kind3 e%0d g%0d", packet.epoch, packet.group);
    endcase
  endfunction

  function automatic string key_name(input int key);
    return $sformatf("data e%0d g%0d (%0d,%0d)", (key >> 22) & 15, (key >> 6) & 32'hFFFF, (key >> 3) & 7, key & 7);
  endfunction

  function automatic packet_t make_data(input logic [3:0] epoch, input logic [15:0] group,
                                        input int slot, input int path);
    packet_t packet;
    packet       = '0;
    packet.kind  = 2'd0;
    packet.epoch = epoch;
    packet.group = group;
    packet.slot  = 3'(slot);
    packet.path  = 3'(path);
    return packet;
  endfunction

  function automatic packet_t make_parity(input logic [3:0] epoch, input logic [15:0] group,
                                          input bit diagonal, input int index, input int length);
    packet_t packet;
    packet        = '0;
    packet.kind   = diagonal ? 2'd2 : 2'd1;
    packet.epoch  = epoch;
    packet.group  = group;
    packet.slot   = 3'(index);
    packet.length = 7'(length);
    return packet;
  endfunction

  // ==========================================================================
  // Scoreboard of rx_out deliveries
  // ==========================================================================

  int     sb_expect[int];
  int     sb_count[int];
  bit     sb_recovered[int];
  longint delivered_packets  = 0;
  longint delivered_recovered = 0;
  longint checked_beats      = 0;

  function automatic void expect_data(input logic [3:0] epoch, input logic [15:0] group,
                                      input int slot, input int path, input int how);
    sb_expect[delivery_key(epoch, group, 3'(slot), 3'(path))] = how;
  endfunction

  function automatic void deliver(input logic [3:0] epoch, input logic [15:0] group,
                                  input logic [2:0] slot, input logic [2:0] path, input bit recovered);
    int key;
    key = delivery_key(epoch, group, slot, path);
    if (!sb_count.exists(key)) begin
      sb_count[key] = 0;
    end
    sb_count[key] = sb_count[key] + 1;
    if (sb_count[key] == 2) begin
      fail($sformatf("%s delivered twice", key_name(key)));
    end
    sb_recovered[key] = recovered;
    delivered_packets++;
    if (recovered) begin
      delivered_recovered++;
    end
  endfunction

  // Deliveries are compared with the expectations once traffic has drained
  function automatic void sb_check();
    foreach (sb_count[key]) begin
      if (!sb_expect.exists(key)) begin
        fail($sformatf("%s delivered (recovered=%0d) but never expected", key_name(key), sb_recovered[key]));
      end else if (sb_expect[key] == HOW_FORWARDED && sb_recovered[key]) begin
        fail($sformatf("%s delivered as recovered, must be forwarded", key_name(key)));
      end else if (sb_expect[key] == HOW_RECOVERED && !sb_recovered[key]) begin
        fail($sformatf("%s delivered as forwarded, must be recovered", key_name(key)));
      end
    end
    foreach (sb_expect[key]) begin
      if (sb_expect[key] != HOW_MAY && !sb_count.exists(key)) begin
        fail($sformatf("%s never delivered (expected %s)", key_name(key),
                       sb_expect[key] == HOW_RECOVERED ? "recovered" :
                       sb_expect[key] == HOW_FORWARDED ? "forwarded" : "once"));
      end
    end
    sb_expect.delete();
    sb_count.delete();
    sb_recovered.delete();
  endfunction

  // A reset in mid-traffic makes every outstanding delivery optional
  function automatic void sb_relax();
    foreach (sb_expect[key]) begin
      if (!sb_count.exists(key)) begin
        sb_expect[key] = HOW_MAY;
      end
    end
  endfunction

  // ==========================================================================
  // Expectations from an arrival order
  // ==========================================================================

  int group_length[logic [19:0]];

  function automatic int length_of(input logic [19:0] gkey);
    return group_length.exists(gkey) ? group_length[gkey] : 64;
  endfunction

  // A packet is certainly forwarded when the packets before it cannot rebuild it,
  // and a lost packet is recovered when the whole arrival set can.
  function automatic void expect_from_order(ref packet_t order[$]);
    logic [19:0] groups[$];
    bit          listed[logic [19:0]];
    logic [63:0] received;
    logic [63:0] known;
    logic [7:0]  rows;
    logic [7:0]  diagonals;
    int          length;
    int          q;
    foreach (order[i]) begin
      if (!listed.exists(group_key(order[i].epoch, order[i].group))) begin
        listed[group_key(order[i].epoch, order[i].group)] = 1;
        groups.push_back(group_key(order[i].epoch, order[i].group));
      end
    end
    foreach (groups[j]) begin
      received  = '0;
      rows      = '0;
      diagonals = '0;
      length    = length_of(groups[j]);
      foreach (order[i]) begin
        if (group_key(order[i].epoch, order[i].group) != groups[j] || order[i].fault != FAULT_NONE) begin
          continue;
        end
        if (order[i].kind == 2'd0) begin
          q = position(int'(order[i].slot), int'(order[i].path));
          if (!received[q]) begin
            known = peel_closure(length, received, rows, diagonals);
            expect_data(order[i].epoch, order[i].group, int'(order[i].slot), int'(order[i].path),
                        known[q] ? HOW_EITHER : HOW_FORWARDED);
            received[q] = 1'b1;
          end
        end else if (order[i].kind == 2'd1) begin
          rows[order[i].slot] = 1'b1;
        end else if (order[i].kind == 2'd2) begin
          diagonals[order[i].slot] = 1'b1;
        end
      end
      known = peel_closure(length, received, rows, diagonals) & ~received;
      for (int k = 0; k < 64; k++) begin
        if (known[k]) begin
          expect_data(groups[j][19:16], groups[j][15:0], k / 8, k % 8, HOW_RECOVERED);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Receive input driver
  // ==========================================================================

  packet_t     rx_queue[$];
  packet_t     rx_packet;
  bit          rx_busy      = 0;
  bit          rx_started   = 0;
  int          rx_beat      = 0;
  int          rx_hold      = 0;
  bit          rx_stall_due = 0;
  int          rx_rate      = 100;
  longint      rx_beats     = 0;
  longint      rx_packets   = 0;
  bit          rx_measure   = 0;
  longint      rx_measure_beats = 0;
  longint      rx_measure_first = 0;
  longint      rx_measure_last  = 0;

  task automatic rx_drive_idle();
    logic [31:0] junk;
    junk = next_random(rx_junk);
    rx_in_valid  <= 1'b0;
    rx_in_sop    <= junk[0];
    rx_in_eop    <= junk[1];
    rx_in_kind   <= junk[3:2];
    rx_in_group  <= junk[19:4];
    rx_in_slot   <= junk[22:20];
    rx_in_path   <= junk[25:23];
    rx_in_length <= junk[31:25];
    rx_in_epoch  <= junk[7:4];
    rx_in_record <= {junk, ~junk};
    rx_in_data   <= {32{junk}};
  endtask

  task automatic rx_drive_beat();
    logic [31:0] junk;
    bit          stray;
    junk  = next_random(rx_junk);
    stray = (rx_packet.fault == FAULT_STRAY_BEAT);
    rx_in_valid <= 1'b1;
    rx_in_sop   <= (!stray && rx_beat == 0) ||
                   (rx_packet.fault == FAULT_EXTRA_SOP && rx_beat == int'(rx_packet.fault_beat));
    rx_in_eop   <= (!stray && rx_beat == 31) ||
                   (rx_packet.fault == FAULT_EARLY_EOP && rx_beat == int'(rx_packet.fault_beat));
    if (rx_beat == 0 && !stray) begin
      rx_in_kind   <= (rx_packet.fault == FAULT_KIND) ? 2'd3 : rx_packet.kind;
      rx_in_group  <= rx_packet.group;
      rx_in_slot   <= rx_packet.slot;
      rx_in_path   <= (rx_packet.kind == 2'd0) ? rx_packet.path : junk[2:0];
      rx_in_length <= (rx_packet.kind == 2'd0) ? junk[9:3] : rx_packet.length;
      rx_in_epoch  <= rx_packet.epoch;
      rx_in_record <= packet_record(rx_packet);
    end else begin
      rx_in_kind   <= junk[1:0];
      rx_in_group  <= junk[17:2];
      rx_in_slot   <= junk[20:18];
      rx_in_path   <= junk[23:21];
      rx_in_length <= junk[30:24];
      rx_in_epoch  <= junk[31:28];
      rx_in_record <= {~junk, junk};
    end
    rx_in_data <= stray ? {32{junk}} : packet_beat(rx_packet, rx_beat);
  endtask

  always @(posedge core_clk) begin
    if (rx_in_valid && rx_in_ready) begin
      if (!core_rst_n) begin
        fail("rx_in accepted a beat while core_rst_n was asserted");
      end
      rx_beats++;
      if (rx_measure) begin
        if (rx_measure_beats == 0) begin
          rx_measure_first = cycle;
        end
        rx_measure_last = cycle;
        rx_measure_beats++;
      end
      rx_started = 1;
      if (rx_packet.fault == FAULT_STRAY_BEAT || rx_beat == 31) begin
        rx_busy    = 0;
        rx_started = 0;
        rx_packets++;
      end else begin
        rx_beat++;
      end
    end

    // A packet cut by a core reset is abandoned
    if (!core_rst_n && rx_started) begin
      rx_busy    = 0;
      rx_started = 0;
    end

    if (!(rx_in_valid && !rx_in_ready && rx_busy)) begin
      if (!rx_busy && rx_queue.size() != 0) begin
        rx_packet    = rx_queue.pop_front();
        rx_busy      = 1;
        rx_started   = 0;
        rx_beat      = 0;
        rx_hold      = core_rst_n ? int'(rx_packet.gap) : 0;
        rx_stall_due = (rx_packet.stall_cycles != 0);
      end
      if (rx_busy && rx_hold > 0) begin
        rx_hold--;
        rx_drive_idle();
      end else if (rx_busy && rx_stall_due && rx_beat != 0 && rx_beat == int'(rx_packet.stall_beat)) begin
        rx_stall_due = 0;
        rx_hold      = int'(rx_packet.stall_cycles) - 1;
        rx_drive_idle();
      end else if (rx_busy && (rx_rate >= 100 || draw(rx_random, 100) < rx_rate)) begin
        rx_drive_beat();
      end else begin
        rx_drive_idle();
      end
    end
  end

  // ==========================================================================
  // Transmit input driver
  // ==========================================================================

  typedef struct packed {
    logic [15:0] group;
    logic [2:0]  slot;
    logic [2:0]  path;
    logic [3:0]  epoch;
    logic [63:0] record;
  } tx_expect_t;

  packet_t     tx_queue[$];
  tx_expect_t  tx_expect_q[$];
  packet_t     tx_item;
  bit          tx_busy      = 0;
  int          tx_beat      = 0;
  int          tx_hold      = 0;
  bit          tx_stall_due = 0;
  int          tx_rate      = 100;
  logic [3:0]  tx_epoch     = 4'd0;
  logic [15:0] tx_group     = '0;
  int          tx_position  = 0;
  logic [15:0] tx_item_group;
  logic [2:0]  tx_item_slot;
  logic [2:0]  tx_item_path;
  logic [31:0] tx_item_key;
  longint      tx_beats     = 0;
  longint      tx_packets   = 0;
  longint      tx_last_sop_cycle = 0;

  task automatic tx_drive_idle();
    logic [31:0] junk;
    junk = next_random(tx_junk);
    tx_in_valid  <= 1'b0;
    tx_in_sop    <= junk[0];
    tx_in_eop    <= junk[1];
    tx_in_record <= {junk, junk};
    tx_in_data   <= {32{~junk}};
  endtask

  task automatic tx_drive_beat();
    logic [31:0] junk;
    bit          stray;
    junk  = next_random(tx_junk);
    stray = (tx_item.fault == FAULT_STRAY_BEAT);
    tx_in_valid  <= 1'b1;
    tx_in_sop    <= (!stray && tx_beat == 0) ||
                    (tx_item.fault == FAULT_EXTRA_SOP && tx_beat == int'(tx_item.fault_beat));
    tx_in_eop    <= (!stray && tx_beat == 31) ||
                    (tx_item.fault == FAULT_EARLY_EOP && tx_beat == int'(tx_item.fault_beat));
    tx_in_record <= (tx_beat == 0 && !stray) ? data_record(tx_item_key) : {junk, ~junk};
    tx_in_data   <= stray ? {32{junk}} : data_beat(tx_item_key, tx_beat);
  endtask

  always @(posedge core_clk) begin
    if (tx_in_valid && tx_in_ready) begin
      if (!core_rst_n) begin
        fail("tx_in accepted a beat while core_rst_n was asserted");
      end
      tx_beats++;
      if (tx_beat == 0 && tx_item.fault != FAULT_STRAY_BEAT) begin
        tx_expect_q.push_back('{group: tx_item_group, slot: tx_item_slot, path: tx_item_path,
                                epoch: tx_epoch, record: data_record(tx_item_key)});
        tx_last_sop_cycle = cycle;
      end
      if (tx_item.fault == FAULT_STRAY_BEAT || tx_beat == 31) begin
        tx_busy    = 0;
        tx_packets++;
      end else begin
        tx_beat++;
      end
    end

    // The encoder restarts its sequence at group 0 after a core reset
    if (!core_rst_n) begin
      tx_busy     = 0;
      tx_group    = '0;
      tx_position = 0;
      tx_drive_idle();
    end else if (!(tx_in_valid && !tx_in_ready && tx_busy)) begin
      if (!tx_busy && tx_queue.size() != 0) begin
        tx_item      = tx_queue.pop_front();
        tx_busy      = 1;
        tx_beat      = 0;
        tx_hold      = int'(tx_item.gap);
        tx_stall_due = (tx_item.stall_cycles != 0);
        if (tx_item.fault != FAULT_STRAY_BEAT) begin
          tx_item_group = tx_group;
          tx_item_slot  = 3'(tx_position / 8);
          tx_item_path  = 3'(tx_position % 8);
          tx_item_key   = packet_key(tx_epoch, tx_item_group, tx_item_slot, tx_item_path);
          tx_position++;
          if (tx_position == 64) begin
            tx_position = 0;
            tx_group    = tx_group + 16'd1;
          end
        end
      end
      if (tx_busy && tx_hold > 0) begin
        tx_hold--;
        tx_drive_idle();
      end else if (tx_busy && tx_stall_due && tx_beat != 0 && tx_beat == int'(tx_item.stall_beat)) begin
        tx_stall_due = 0;
        tx_hold      = int'(tx_item.stall_cycles) - 1;
        tx_drive_idle();
      end else if (tx_busy && (tx_rate >= 100 || draw(tx_random, 100) < tx_rate)) begin
        tx_drive_beat();
      end else begin
        tx_drive_idle();
      end
    end
  end

  // The encoder closed group `group` early at `length` packets
  function automatic void tx_group_closed(input logic [15:0] group, input int length);
    if (tx_group == group && tx_position == length) begin
      tx_group    = group + 16'd1;
      tx_position = 0;
    end else begin
      fail($sformatf("encoder closed group %0d at %0d packets while the bench had sent up to group %0d position %0d",
                     group, length, tx_group, tx_position));
    end
  endfunction

  // ==========================================================================
  // Output ready patterns
  // ==========================================================================

  localparam int READY_ALWAYS    = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_SWEEP     = 2;
  localparam int READY_RECOVERED = 3;

  function automatic int window_length(input int index);
    int lengths[12] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 20, 40};
    return lengths[index % 12];
  endfunction

  function automatic int window_beat(input int index);
    return 1 + (index * 7) % 31;
  endfunction

  // ==========================================================================
  // Receive output monitor
  // ==========================================================================

  int          rxo_mode    = READY_ALWAYS;
  int          rxo_percent = 100;
  int          rxo_low     = 0;
  bit          rxo_armed   = 0;
  int          rxo_target  = 0;
  int          rxo_sweep_recovered = 0;
  int          rxo_sweep_forwarded = 0;
  bit          rxo_active  = 0;
  int          rxo_beat    = 0;
  bit          rxo_bad     = 0;
  logic        rxo_recovered;
  logic [15:0] rxo_group;
  logic [2:0]  rxo_slot;
  logic [2:0]  rxo_path;
  logic [3:0]  rxo_epoch;
  logic [63:0] rxo_record;
  logic [31:0] rxo_key;
  bit          rxo_waiting = 0;
  logic [1116:0] rxo_saved;
  bit          core_was_running = 0;
  int          core_reset_cycles = 0;
  int          core_release_edges = 0;

  function automatic logic [1116:0] rx_out_bundle();
    return {rx_out_sop, rx_out_eop, rx_out_recovered, rx_out_group, rx_out_slot, rx_out_path,
            rx_out_epoch, rx_out_record, rx_out_data};
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      core_release_edges = 0;
    end else begin
      core_reset_cycles = 0;
      core_release_edges++;
    end

    if (core_reset_cycles >= 4) begin
      judging = 1;
    end

    // Ports in reset
    if (judging && !core_rst_n) begin
      if (rx_in_ready !== 1'b0 || tx_in_ready !== 1'b0) begin
        fail($sformatf("ready high during core reset (rx_in_ready=%b tx_in_ready=%b)", rx_in_ready, tx_in_ready));
      end
      if (core_reset_cycles >= 4 && (rx_out_valid !== 1'b0 || tx_out_valid !== 1'b0)) begin
        fail("output valid during core reset");
      end
    end
    if (judging && core_rst_n && core_release_edges <= 2 && (rx_in_ready !== 1'b0 || tx_in_ready !== 1'b0)) begin
      fail("ready high before the reset synchronizer released");
    end

    // Control outputs known after reset
    if (judging && core_rst_n) begin
      if ($isunknown({rx_in_ready, tx_in_ready, rx_out_valid, tx_out_valid})) begin
        fail("a ready or valid output is unknown");
      end
      if (rx_out_valid && $isunknown({rx_out_sop, rx_out_eop, rx_out_recovered})) begin
        fail("rx_out sideband unknown while valid");
      end
      if (tx_out_valid && $isunknown({tx_out_sop, tx_out_eop, tx_out_kind})) begin
        fail("tx_out sideband unknown while valid");
      end
    end

    // Valid and data held until ready
    if (judging && core_rst_n && core_was_running && rxo_waiting) begin
      if (rx_out_valid !== 1'b1 || rx_out_bundle() !== rxo_saved) begin
        fail("rx_out dropped valid or changed a field before ready");
      end
    end

    if (judging && core_rst_n && rx_out_valid && rx_out_ready) begin
      rx_out_beat();
    end

    if (!core_rst_n) begin
      rxo_active = 0;
    end
    rxo_waiting = core_rst_n && rx_out_valid === 1'b1 && !rx_out_ready;
    rxo_saved   = rx_out_bundle();
    core_was_running = core_rst_n;

    rx_out_ready <= next_rx_out_ready();
  end

  task automatic rx_out_beat();
    logic [1023:0] expected;
    if (!rxo_active) begin
      if (!rx_out_sop) begin
        fail("rx_out beat without sop outside a packet");
        return;
      end
      rxo_active    = 1;
      rxo_beat      = 0;
      rxo_bad       = 0;
      rxo_recovered = rx_out_recovered;
      rxo_group     = rx_out_group;
      rxo_slot      = rx_out_slot;
      rxo_path      = rx_out_path;
      rxo_epoch     = rx_out_epoch;
      rxo_record    = rx_out_record;
      rxo_key       = packet_key(rx_out_epoch, rx_out_group, rx_out_slot, rx_out_path);
      if (rx_out_record !== data_record(rxo_key)) begin
        fail($sformatf("rx_out %s record %h, expected %h (recovered=%0d)",
                       key_name(delivery_key(rxo_epoch, rxo_group, rxo_slot, rxo_path)),
                       rx_out_record, data_record(rxo_key), rxo_recovered));
      end
      if (rxo_mode == READY_SWEEP) begin
        rxo_armed  = 1;
        if (rxo_recovered) begin
          rxo_target = window_beat(rxo_sweep_recovered);
          rxo_sweep_recovered++;
        end else begin
          rxo_target = window_beat(rxo_sweep_forwarded);
          rxo_sweep_forwarded++;
        end
      end
    end else begin
      if (rx_out_sop) begin
        fail("rx_out sop inside a packet");
      end
      if ({rx_out_recovered, rx_out_group, rx_out_slot, rx_out_path, rx_out_epoch, rx_out_record} !==
          {rxo_recovered, rxo_group, rxo_slot, rxo_path, rxo_epoch, rxo_record}) begin
        fail($sformatf("rx_out sideband changed inside a packet at beat %0d", rxo_beat));
      end
    end
    if (rx_out_eop !== (rxo_beat == 31)) begin
      fail($sformatf("rx_out eop=%b at beat %0d", rx_out_eop, rxo_beat));
    end
    expected = data_beat(rxo_key, rxo_beat);
    checked_beats++;
    if (rx_out_data !== expected && !rxo_bad) begin
      rxo_bad = 1;
      fail($sformatf("rx_out %s beat %0d data differs (recovered=%0d) got %h.. expected %h..",
                     key_name(delivery_key(rxo_epoch, rxo_group, rxo_slot, rxo_path)), rxo_beat,
                     rxo_recovered, rx_out_data[63:0], expected[63:0]));
    end
    if (rxo_beat == 31) begin
      rxo_active = 0;
      deliver(rxo_epoch, rxo_group, rxo_slot, rxo_path, rxo_recovered);
    end else begin
      rxo_beat++;
    end
  endtask

  function automatic logic next_rx_out_ready();
    int length;
    if (rxo_low > 0) begin
      rxo_low--;
      return 1'b0;
    end
    if (rxo_mode == READY_SWEEP && rxo_armed && rxo_active && rxo_beat == rxo_target) begin
      rxo_armed = 0;
      length    = window_length(rxo_recovered ? rxo_sweep_recovered : rxo_sweep_forwarded);
      rxo_low   = length - 1;
      return 1'b0;
    end
    if (rxo_mode == READY_ALWAYS || rxo_percent >= 100) begin
      return 1'b1;
    end
    if (rxo_mode == READY_RECOVERED && !(rx_out_valid === 1'b1 && rx_out_recovered === 1'b1)) begin
      return 1'b1;
    end
    return draw(rxo_random, 100) < rxo_percent;
  endfunction

  // ==========================================================================
  // Transmit output monitor and encoder rules
  // ==========================================================================

  int          txo_mode    = READY_ALWAYS;
  int          txo_percent = 100;
  int          txo_low     = 0;
  bit          txo_armed   = 0;
  int          txo_target  = 0;
  int          txo_sweep_parity = 0;
  int          txo_sweep_data   = 0;
  bit          txo_active  = 0;
  int          txo_beat    = 0;
  bit          txo_bad     = 0;
  packet_t     txo_packet;
  logic [63:0] txo_record;
  longint      txo_sop_cycle;
  bit          txo_waiting = 0;
  logic [1124:0] txo_saved;
  bit          txo_was_running = 0;
  longint      tx_out_data_packets   = 0;
  longint      tx_out_parity_packets = 0;

  // Group assembly as seen on tx_out
  bit          enc_open     = 0;
  bit          enc_have_prev = 0;
  logic [15:0] enc_group    = '0;
  logic [3:0]  enc_epoch    = '0;
  int          enc_count    = 0;
  logic [7:0]  enc_rows     = '0;
  logic [7:0]  enc_diagonals = '0;
  packet_t     enc_due[$];
  bit          enc_closing  = 0;
  bit          enc_closed   = 0;
  int          enc_close_length = 0;
  logic [7:0]  enc_close_rows = '0;
  logic [7:0]  enc_close_diagonals = '0;
  longint      enc_close_cycle = 0;
  packet_t     enc_normal[$];
  int          enc_closes   = 0;
  int          enc_groups_done = 0;
  int          enc_length[logic [19:0]];

  function automatic logic [1124:0] tx_out_bundle();
    return {tx_out_sop, tx_out_eop, tx_out_kind, tx_out_group, tx_out_slot, tx_out_path, tx_out_length,
            tx_out_epoch, tx_out_record, tx_out_data};
  endfunction

  function automatic bit enc_complete();
    return (enc_count == 64 && enc_rows == 8'hFF && enc_diagonals == 8'hFF) || enc_closed;
  endfunction

  // Normal readouts carry 64, or a length that names the same members
  function automatic void enc_finish_group();
    logic [63:0] members;
    foreach (enc_normal[i]) begin
      members = equation_members(enc_normal[i].kind, int'(enc_normal[i].slot));
      if (enc_count == 64 && enc_normal[i].length != 7'd64) begin
        fail($sformatf("tx_out %s of a full group must carry length 64", packet_name(enc_normal[i])));
      end else if ((members & length_mask(int'(enc_normal[i].length))) != (members & length_mask(enc_count))) begin
        fail($sformatf("tx_out %s length disagrees with the group length %0d", packet_name(enc_normal[i]), enc_count));
      end
    end
    enc_normal.delete();
    enc_length[group_key(enc_epoch, enc_group)] = enc_count;
    enc_groups_done++;
  endfunction

  function automatic void enc_reset();
    enc_open      = 0;
    enc_have_prev = 0;
    enc_due.delete();
    enc_normal.delete();
    enc_closing   = 0;
    enc_closed    = 0;
    tx_expect_q.delete();
  endfunction

  function automatic void enc_data(input packet_t packet);
    int q;
    q = position(int'(packet.slot), int'(packet.path));
    if (enc_due.size() != 0) begin
      fail($sformatf("tx_out %s sent before %s", packet_name(packet), packet_name(enc_due[0])));
      enc_due.delete();
    end
    if (enc_open && (packet.group != enc_group || packet.epoch != enc_epoch)) begin
      if (!enc_complete()) begin
        fail($sformatf("tx_out group %0d left after %0d packets without all its parities", enc_group, enc_count));
      end
      enc_open = 0;
    end
    if (!enc_open) begin
      if (q != 0) begin
        fail($sformatf("tx_out group %0d starts at position %0d", packet.group, q));
      end
      if (enc_have_prev && packet.group != enc_group + 16'd1) begin
        fail($sformatf("tx_out group %0d follows group %0d", packet.group, enc_group));
      end
      enc_open      = 1;
      enc_have_prev = 1;
      enc_group     = packet.group;
      enc_epoch     = packet.epoch;
      enc_count     = 0;
      enc_rows      = '0;
      enc_diagonals = '0;
      enc_closing   = 0;
      enc_closed    = 0;
      enc_normal.delete();
    end
    if (q != enc_count) begin
      fail($sformatf("tx_out %s at group position %0d", packet_name(packet), enc_count));
    end
    enc_count++;
    if (packet.path == 3'd7) begin
      enc_due.push_back(make_parity(packet.epoch, packet.group, 0, int'(packet.slot), 64));
    end
    if (packet.slot == 3'd7) begin
      enc_due.push_back(make_parity(packet.epoch, packet.group, 1, (7 - int'(packet.path)) % 8, 64));
    end
  endfunction

  function automatic void enc_parity(input packet_t packet);
    int index;
    index = int'(packet.slot);
    if (!enc_open || packet.group != enc_group || packet.epoch != enc_epoch) begin
      fail($sformatf("tx_out %s outside its group (open group %0d)", packet_name(packet), enc_group));
      return;
    end
    if (enc_due.size() != 0) begin
      if (enc_due[0].kind != packet.kind || enc_due[0].slot != packet.slot) begin
        fail($sformatf("tx_out %s, expected %s", packet_name(packet), packet_name(enc_due[0])));
      end
      void'(enc_due.pop_front());
      enc_normal.push_back(packet);
    end else begin
      if (!enc_closing) begin
        if (enc_count == 64 || enc_closed) begin
          fail($sformatf("tx_out %s after the group was complete", packet_name(packet)));
          return;
        end
        enc_closing         = 1;
        enc_close_length    = enc_count;
        enc_close_cycle     = txo_sop_cycle;
        enc_close_rows      = (enc_count % 8 != 0) ? (8'd1 << (enc_count / 8)) : 8'd0;
        enc_close_diagonals = '0;
        for (int d = 0; d < 8; d++) begin
          if (!enc_diagonals[d] && (8 - d) % 8 < enc_count) begin
            enc_close_diagonals[d] = 1'b1;
          end
        end
        enc_closes++;
        tx_group_closed(enc_group, enc_count);
      end
      if (int'(packet.length) != enc_close_length) begin
        fail($sformatf("tx_out %s of a group closed at %0d packets", packet_name(packet), enc_close_length));
      end
      if (enc_close_rows != 0) begin
        if (packet.kind != 2'd1 || !enc_close_rows[index]) begin
          fail($sformatf("tx_out %s before the partial row of the early close", packet_name(packet)));
        end
        enc_close_rows = '0;
      end else if (packet.kind == 2'd2 && enc_close_diagonals[index]) begin
        enc_close_diagonals[index] = 1'b0;
      end else begin
        fail($sformatf("tx_out %s is not due in the early close at %0d packets", packet_name(packet), enc_close_length));
      end
      if (enc_close_rows == 0 && enc_close_diagonals == 0) begin
        enc_closing = 0;
        enc_closed  = 1;
      end
    end
    if (packet.kind == 2'd1) begin
      if (enc_rows[index]) begin
        fail($sformatf("tx_out %s sent twice", packet_name(packet)));
      end
      enc_rows[index] = 1'b1;
    end else begin
      if (enc_diagonals[index]) begin
        fail($sformatf("tx_out %s sent twice", packet_name(packet)));
      end
      enc_diagonals[index] = 1'b1;
    end
    if (enc_complete() && enc_due.size() == 0 && !enc_closing) begin
      enc_finish_group();
    end
  endfunction

  always @(posedge core_clk) begin
    if (judging && core_rst_n && txo_was_running && txo_waiting) begin
      if (tx_out_valid !== 1'b1 || tx_out_bundle() !== txo_saved) begin
        fail("tx_out dropped valid or changed a field before ready");
      end
    end

    if (judging && core_rst_n && tx_out_valid && tx_out_ready) begin
      tx_out_beat();
    end

    if (!core_rst_n) begin
      txo_active = 0;
    end
    txo_waiting = core_rst_n && tx_out_valid === 1'b1 && !tx_out_ready;
    txo_saved   = tx_out_bundle();
    txo_was_running = core_rst_n;

    tx_out_ready <= next_tx_out_ready();
  end

  task automatic tx_out_beat();
    logic [1023:0] expected;
    if (!txo_active) begin
      if (!tx_out_sop) begin
        fail("tx_out beat without sop outside a packet");
        return;
      end
      txo_active        = 1;
      txo_beat          = 0;
      txo_bad           = 0;
      txo_sop_cycle     = cycle;
      txo_packet        = '0;
      txo_packet.kind   = tx_out_kind;
      txo_packet.group  = tx_out_group;
      txo_packet.slot   = tx_out_slot;
      txo_packet.path   = tx_out_path;
      txo_packet.length = tx_out_length;
      txo_packet.epoch  = tx_out_epoch;
      txo_record        = tx_out_record;
      if (tx_out_kind == 2'd3) begin
        fail("tx_out kind 3");
      end else if (tx_out_kind == 2'd0 && tx_out_length != 7'd0) begin
        fail($sformatf("tx_out data packet with length %0d", tx_out_length));
      end else if (tx_out_kind != 2'd0 && (tx_out_path != 3'd0 || tx_out_length == 7'd0 || tx_out_length > 7'd64)) begin
        fail($sformatf("tx_out parity with path %0d length %0d", tx_out_path, tx_out_length));
      end
      if (tx_out_record !== packet_record(txo_packet)) begin
        fail($sformatf("tx_out %s record %h, expected %h", packet_name(txo_packet), tx_out_record,
                       packet_record(txo_packet)));
      end
      if (txo_mode == READY_SWEEP) begin
        txo_armed = 1;
        if (tx_out_kind != 2'd0) begin
          txo_target = window_beat(txo_sweep_parity);
          txo_sweep_parity++;
        end else begin
          txo_target = window_beat(txo_sweep_data);
          txo_sweep_data++;
        end
      end
    end else begin
      if (tx_out_sop) begin
        fail("tx_out sop inside a packet");
      end
      if ({tx_out_kind, tx_out_group, tx_out_slot, tx_out_path, tx_out_length, tx_out_epoch, tx_out_record} !==
          {txo_packet.kind, txo_packet.group, txo_packet.slot, txo_packet.path, txo_packet.length,
           txo_packet.epoch, txo_record}) begin
        fail($sformatf("tx_out sideband changed inside a packet at beat %0d", txo_beat));
      end
    end
    if (tx_out_eop !== (txo_beat == 31)) begin
      fail($sformatf("tx_out eop=%b at beat %0d", tx_out_eop, txo_beat));
    end
    expected = packet_beat(txo_packet, txo_beat);
    checked_beats++;
    if (tx_out_data !== expected && !txo_bad) begin
      txo_bad = 1;
      fail($sformatf("tx_out %s beat %0d data differs, got %h.. expected %h..", packet_name(txo_packet),
                     txo_beat, tx_out_data[63:0], expected[63:0]));
    end
    if (txo_beat == 31) begin
      txo_active = 0;
      tx_out_packet_done();
    end else begin
      txo_beat++;
    end
  endtask

  task automatic tx_out_packet_done();
    tx_expect_t expected;
    if (txo_packet.kind == 2'd0) begin
      tx_out_data_packets++;
      if (tx_expect_q.size() == 0) begin
        fail($sformatf("tx_out %s was never sent on tx_in", packet_name(txo_packet)));
      end else begin
        expected = tx_expect_q.pop_front();
        if ({expected.group, expected.slot, expected.path, expected.epoch, expected.record} !==
            {txo_packet.group, txo_packet.slot, txo_packet.path, txo_packet.epoch, txo_record}) begin
          fail($sformatf("tx_out %s, expected data e%0d g%0d (%0d,%0d)", packet_name(txo_packet),
                         expected.epoch, expected.group, expected.slot, expected.path));
        end
      end
      enc_data(txo_packet);
    end else begin
      tx_out_parity_packets++;
      enc_parity(txo_packet);
    end
    channel_push(txo_packet);
  endtask

  function automatic logic next_tx_out_ready();
    int length;
    if (txo_low > 0) begin
      txo_low--;
      return 1'b0;
    end
    if (txo_mode == READY_SWEEP && txo_armed && txo_active && txo_beat == txo_target) begin
      txo_armed = 0;
      length    = window_length(txo_packet.kind != 2'd0 ? txo_sweep_parity : txo_sweep_data);
      txo_low   = length - 1;
      return 1'b0;
    end
    if (txo_mode == READY_ALWAYS || txo_percent >= 100) begin
      return 1'b1;
    end
    return draw(txo_random, 100) < txo_percent;
  endfunction

  // ==========================================================================
  // Output data while valid is low
  // ==========================================================================

  // Outside a core reset a data port holds its value while its valid is low.
  // The slices leave reset a cycle after the top, so the check starts a few
  // edges after the pin rises.
  int            idle_release_edges = 0;
  bit            rxo_idle = 0;
  bit            txo_idle = 0;
  logic [1023:0] rxo_idle_data;
  logic [1023:0] txo_idle_data;

  always @(posedge core_clk) begin
    idle_release_edges = core_rst_n ? idle_release_edges + 1 : 0;
    if (judging && core_rst_n && rxo_idle && rx_out_valid === 1'b0 && rx_out_data !== rxo_idle_data) begin
      fail("rx_out_data changed while rx_out_valid was low");
    end
    if (judging && core_rst_n && txo_idle && tx_out_valid === 1'b0 && tx_out_data !== txo_idle_data) begin
      fail("tx_out_data changed while tx_out_valid was low");
    end
    rxo_idle      = idle_release_edges > 4 && rx_out_valid === 1'b0;
    txo_idle      = idle_release_edges > 4 && tx_out_valid === 1'b0;
    rxo_idle_data = rx_out_data;
    txo_idle_data = tx_out_data;
  end

  // ==========================================================================
  // Loopback channel from tx_out to rx_in
  // ==========================================================================

  typedef struct packed {
    packet_t item;
    int      release_at;
    int      order;
  } channel_entry_t;

  bit             loop_enable = 0;
  bit             loop_hold   = 0;
  int             loop_data_loss   = 0;
  int             loop_parity_loss = 0;
  int             loop_duplicate   = 0;
  int             loop_late        = 0;
  int             loop_late_max    = 1;
  int             loop_skew[8]     = '{default: 0};
  bit             loop_drop[int];
  channel_entry_t channel_pending[$];
  packet_t        channel_held[$];
  packet_t        channel_log[$];
  int             channel_index = 0;
  int             channel_lost  = 0;
  int             channel_copies = 0;

  function automatic int channel_key(input packet_t packet);
    return int'({packet.kind, packet.epoch, packet.group, packet.slot, packet.path});
  endfunction

  function automatic void channel_drop(input packet_t packet);
    loop_drop[channel_key(packet)] = 1;
  endfunction

  function automatic void channel_emit(input packet_t packet);
    packet.gap = '0;
    rx_queue.push_back(packet);
    channel_log.push_back(packet);
  endfunction

  function automatic bit channel_older(input packet_t older, input packet_t newer);
    logic [15:0] distance;
    distance = newer.group - older.group;
    return older.epoch == newer.epoch && distance >= 16'(WINDOW) && distance < 16'h8000;
  endfunction

  function automatic int channel_next(input int limit);
    int best;
    best = -1;
    foreach (channel_pending[i]) begin
      if (channel_pending[i].release_at <= limit &&
          (best < 0 || channel_pending[i].release_at < channel_pending[best].release_at ||
           (channel_pending[i].release_at == channel_pending[best].release_at &&
            channel_pending[i].order < channel_pending[best].order))) begin
        best = i;
      end
    end
    return best;
  endfunction

  // Release in order, never letting a packet trail a group that reuses its contexts
  function automatic void channel_release(input int limit);
    int      next;
    packet_t packet;
    forever begin
      next = channel_next(limit);
      if (next < 0) begin
        break;
      end
      packet = channel_pending[next].item;
      for (int i = 0; i < channel_pending.size(); i++) begin
        if (channel_older(channel_pending[i].item, packet)) begin
          channel_emit(channel_pending[i].item);
          channel_pending.delete(i);
          i--;
        end
      end
      next = channel_next(limit);
      channel_emit(channel_pending[next].item);
      channel_pending.delete(next);
    end
  endfunction

  function automatic void channel_push(input packet_t packet);
    int  index;
    int  release_at;
    int  path;
    bit  lost;
    if (!loop_enable) begin
      return;
    end
    if (loop_hold) begin
      channel_held.push_back(packet);
      return;
    end
    index = channel_index++;
    path  = (packet.kind == 2'd0) ? int'(packet.path) : int'(packet.slot);
    lost  = loop_drop.exists(channel_key(packet)) ||
            draw(channel_random, 100) < ((packet.kind == 2'd0) ? loop_data_loss : loop_parity_loss);
    if (lost) begin
      channel_lost++;
    end else begin
      release_at = index + loop_skew[path];
      if (draw(channel_random, 100) < loop_late) begin
        release_at += 1 + draw(channel_random, loop_late_max);
      end
      channel_pending.push_back('{item: packet, release_at: release_at, order: index});
      if (draw(channel_random, 100) < loop_duplicate) begin
        channel_copies++;
        channel_pending.push_back('{item: packet, release_at: release_at + 1 + draw(channel_random, 4),
                                    order: index});
      end
    end
    channel_release(index);
  endfunction

  function automatic void channel_flush();
    channel_release(32'h7fff_ffff);
  endfunction

  function automatic void channel_release_held();
    foreach (channel_held[i]) begin
      channel_emit(channel_held[i]);
    end
    channel_held.delete();
  endfunction

  // Lengths of the groups as the encoder closed them
  function automatic void channel_expectations();
    foreach (enc_length[gkey]) begin
      group_length[gkey] = enc_length[gkey];
    end
    expect_from_order(channel_log);
    channel_log.delete();
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================

  longint apb_accesses = 0;
  int     apb_release_edges = 0;
  int     apb_reset_edges = 0;
  bit     apb_was_running = 0;

  // From a random power-up state the synchronizer may hold 1 until the first edge in reset
  // clears it, so the first reset is judged from its second edge. Later resets fall
  // asynchronously from a known state and are judged at every edge.
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_release_edges = 0;
      apb_reset_edges++;
      if (judging && (apb_was_running || apb_reset_edges >= 2) && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready high %0d apb_clk edges into APB reset", apb_reset_edges));
      end
    end else begin
      if (apb_reset_edges != 0) begin
        apb_was_running = 1;
      end
      apb_reset_edges = 0;
      apb_release_edges++;
      if (judging && apb_release_edges > 3 && $isunknown({apb_pready, apb_pslverr})) begin
        fail("apb_pready or apb_pslverr unknown");
      end
    end
  end

  // The synchronized reset ends at the second apb_clk edge after the pin rises
  always @(negedge apb_clk) begin
    if (judging && apb_rst_n) begin
      if (apb_release_edges == 1 && apb_pready !== 1'b0) begin
        fail("apb_pready high one apb_clk edge after apb_rst_n rose");
      end
      if (apb_release_edges >= 2 && apb_pready !== 1'b1) begin
        fail($sformatf("apb_pready low %0d apb_clk edges after apb_rst_n rose", apb_release_edges));
      end
    end
  end

  // Inputs change 1 ns after the edge, inside the external delay of the APB ports. Changed at the
  // edge itself from this task, Verilator let the design take a write with the next cycle's bus.
  localparam real APB_DRIVE_NS = 1.0;

  // Setup is driven at once, so a call at the release of reset is the first cycle's access
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    aborted     = 0;
    error       = 0;
    rdata       = '0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 4) begin
        fail($sformatf("APB access to %h got no pready", address));
        aborted = 1;
        break;
      end
    end
    #(APB_DRIVE_NS);
    if (!aborted && waits != 0 && apb_release_edges > 4) begin
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address ^ 12'hA5C;
    apb_pwdata  <= ~wdata;
    apb_accesses++;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_transfer(1, address, value, rdata, error, aborted);
    if (!aborted && error) begin
      fail($sformatf("APB write to %h answered pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_transfer(0, address, '0, value, error, aborted);
    if (!aborted && error) begin
      fail($sformatf("APB read of %h answered pslverr", address));
    end
    if (!aborted && $isunknown(value)) begin
      fail($sformatf("APB read of %h returned unknown bits %h", address, value));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [3:0] encoder_epoch = 4'd0;

  int tx_after_reset = 0;

  // Group lengths are kept per epoch, and epochs repeat after sixteen restarts
  function automatic void core_reset_begin();
    enc_reset();
    tx_queue.delete();
    enc_length.delete();
    group_length.delete();
  endfunction

  task automatic core_reset_pulse(input int cycles, input logic [3:0] next_epoch);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_begin();
    repeat (cycles) @(posedge core_clk);
    tx_epoch = next_epoch;
    queue_tx(tx_after_reset);
    tx_after_reset = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  function automatic real apb_phase();
    real since;
    since = $realtime - APB_FIRST_EDGE_NS;
    return since - 5.0 * $floor(since / 5.0);
  endfunction

  // The reset moves off any APB edge, where its order against the clock would be a race
  task automatic apb_reset_pulse(input int cycles);
    while (apb_phase() < 0.2 || apb_phase() > 4.8) begin
      #0.3;
    end
    apb_rst_n = 1'b0;
    #(10.0 * cycles);
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits up to limit cycles until both inputs' ready (outputs = 0) or both
  // outputs' valid (outputs = 1) are high, and fails otherwise
  task automatic wait_both(input bit outputs, input int limit);
    int waited;
    waited = 0;
    while (outputs ? !(rx_out_valid === 1'b1 && tx_out_valid === 1'b1)
                   : !(rx_in_ready === 1'b1 && tx_in_ready === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not both high within %0d cycles",
                       outputs ? "rx_out_valid and tx_out_valid" : "rx_in_ready and tx_in_ready",
                       limit));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit);
    wait_both(1'b0, limit);
  endtask

  // STATUS shows the configured bit once a snapshot taken after the configuration has crossed
  task automatic wait_configured(input logic [3:0] epoch);
    logic [31:0] status;
    int          tries;
    tries = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[4] && status[3:0] == epoch) begin
        break;
      end
      tries++;
      if (tries > 40) begin
        fail($sformatf("STATUS %h never showed the core configured with encoder epoch %0d", status, epoch));
        break;
      end
    end
    encoder_epoch = epoch;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    tx_epoch   = 4'd1;
    wait_cycles(20);
    #(50.0);
    @(negedge core_clk);
    apb_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    wait_ready(3000);
    wait_configured(4'd1);
  endtask

  // ==========================================================================
  // Traffic tasks
  // ==========================================================================

  packet_t plan[$];
  int      close_mark = 0;

  // Closes are counted, because the closed flag of the previous group stays up until new data leaves
  function automatic void mark_close();
    close_mark = enc_closes;
  endfunction

  // One group in the sender's order, leaving out the lost packets
  function automatic void plan_group(input logic [3:0] epoch, input logic [15:0] group, input int length,
                                     input logic [63:0] lost, input logic [7:0] lost_rows,
                                     input logic [7:0] lost_diagonals);
    logic [7:0] sent_diagonals;
    int         s;
    int         p;
    int         d;
    sent_diagonals = '0;
    group_length[group_key(epoch, group)] = length;
    for (int q = 0; q < length; q++) begin
      s = q / 8;
      p = q % 8;
      if (!lost[q]) begin
        plan.push_back(make_data(epoch, group, s, p));
      end
      if (p == 7 && !lost_rows[s]) begin
        plan.push_back(make_parity(epoch, group, 0, s, 64));
      end
      if (s == 7) begin
        d = (7 - p) % 8;
        sent_diagonals[d] = 1'b1;
        if (!lost_diagonals[d]) begin
          plan.push_back(make_parity(epoch, group, 1, d, 64));
        end
      end
    end
    if (length < 64) begin
      if (length % 8 != 0 && !lost_rows[length / 8]) begin
        plan.push_back(make_parity(epoch, group, 0, length / 8, length));
      end
      for (d = 0; d < 8; d++) begin
        if (!sent_diagonals[d] && (8 - d) % 8 < length && !lost_diagonals[d]) begin
          plan.push_back(make_parity(epoch, group, 1, d, length));
        end
      end
    end
  endfunction

  function automatic int plan_find(input packet_t wanted);
    foreach (plan[i]) begin
      if (plan[i].kind == wanted.kind && plan[i].epoch == wanted.epoch && plan[i].group == wanted.group &&
          plan[i].slot == wanted.slot && (wanted.kind != 2'd0 || plan[i].path == wanted.path)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic packet_t plan_take(input packet_t wanted);
    int      index;
    packet_t packet;
    index = plan_find(wanted);
    if (index < 0) begin
      fail($sformatf("bench plan has no %s", packet_name(wanted)));
      return wanted;
    end
    packet = plan[index];
    plan.delete(index);
    return packet;
  endfunction

  function automatic void plan_send(input bit set_expect);
    if (set_expect) begin
      expect_from_order(plan);
    end
    foreach (plan[i]) begin
      rx_queue.push_back(plan[i]);
    end
    plan.delete();
  endfunction

  function automatic void queue_tx(input int count);
    packet_t item;
    item = '0;
    mark_close();
    repeat (count) begin
      tx_queue.push_back(item);
    end
  endfunction

  function automatic bit traffic_busy();
    return rx_queue.size() != 0 || rx_busy || tx_queue.size() != 0 || tx_busy ||
           rx_out_valid === 1'b1 || tx_out_valid === 1'b1;
  endfunction

  task automatic wait_quiet(input int quiet_cycles, input int limit);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      waited++;
      quiet = traffic_busy() ? 0 : quiet + 1;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (rx queue %0d, tx queue %0d)",
                       limit, rx_queue.size(), tx_queue.size()));
        return;
      end
    end
  endtask

  task automatic drain(input int limit);
    wait_quiet(300, limit);
    if (loop_enable) begin
      channel_flush();
      wait_quiet(300, limit);
    end
  endtask

  task automatic wait_tx_closed(input int limit);
    int waited;
    waited = 0;
    while (enc_closes == close_mark || enc_closing) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("encoder did not close group %0d within %0d cycles", enc_group, limit));
        return;
      end
    end
    close_mark = enc_closes;
  endtask

  function automatic void check_tx_final();
    if (enc_open && !enc_complete()) begin
      fail($sformatf("tx_out group %0d left open after %0d packets", enc_group, enc_count));
    end
    if (enc_due.size() != 0) begin
      fail($sformatf("tx_out %s never sent", packet_name(enc_due[0])));
    end
    if (tx_expect_q.size() != 0) begin
      fail($sformatf("%0d tx_in packets never reached tx_out", tx_expect_q.size()));
    end
  endfunction

  task automatic check_close_timing(input int timeout, input string what);
    longint delay;
    delay = enc_close_cycle - tx_last_sop_cycle;
    if (delay < longint'(timeout) || delay > longint'(timeout) + 250) begin
      fail($sformatf("%s: group closed %0d cycles after the last sop, idle timeout %0d", what, delay, timeout));
    end
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] counters[10];

  task automatic read_counters();
    for (int i = 0; i < 10; i++) begin
      apb_read(COUNTER_REGS[i], counters[i]);
    end
  endtask

  // Snapshots refresh once per loop, a few APB cycles each
  task automatic settle_counters();
    #(400.0);
  endtask

  task automatic expect_counter(input int index, input longint expected, input string what);
    if (counters[index] !== 32'(expected)) begin
      fail($sformatf("counter %s reads %0d, expected %0d", what, counters[index], expected));
    end
  endtask

  // Idle counters must read the same from every snapshot. The pauses differ,
  // so that the snapshots fall on core cycles of both parities. Each access
  // starts just after an APB edge, as apb_transfer needs.
  task automatic expect_counters_steady(input string what);
    logic [31:0] first[10];
    first = counters;
    for (int round = 0; round < 8; round++) begin
      #(100.0 + 37.0 * round);
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      read_counters();
      for (int i = 0; i < 10; i++) begin
        if (counters[i] !== first[i]) begin
          fail($sformatf("%s: counter %h read %0d, then %0d with no traffic", what, COUNTER_REGS[i],
                         first[i], counters[i]));
        end
      end
      first = counters;
    end
  endtask

  // ==========================================================================
  // Run: smoke
  // ==========================================================================

  task automatic test_smoke();
    phase = "smoke";
    plan_group(4'd2, 16'd0, 16, 64'h0000_0000_0000_0102, '0, '0);
    plan_send(1);
    queue_tx(3);
    wait_quiet(200, 20000);
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    drain(20000);
    sb_check();
    check_tx_final();
    summary = $sformatf("%0d rx packets, %0d delivered (%0d recovered), %0d tx data, %0d parities",
                        rx_packets, delivered_packets, delivered_recovered, tx_out_data_packets,
                        tx_out_parity_packets);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    real figure;
    phase = "workload";
    for (int g = 0; g < 4; g++) begin
      plan_group(4'd3, 16'(g), 64, '0, '0, '0);
    end
    plan_send(1);
    queue_tx(256);
    rx_measure = 1;
    drain(100000);
    rx_measure = 0;
    sb_check();
    check_tx_final();
    if (rx_measure_beats < 2) begin
      fail("workload measured no receive beats");
      figure = 99.0;
    end else begin
      figure = real'(rx_measure_last - rx_measure_first) / real'(rx_measure_beats - 1);
    end
    $display("FIGURE rx_cycles_per_beat %0.3f", figure);
    if (figure > 2.0) begin
      fail($sformatf("sustained receive stream took %0.3f cycles a beat, the specification allows 2.0", figure));
    end
    if (enc_groups_done != 4) begin
      fail($sformatf("encoder finished %0d groups, expected 4", enc_groups_done));
    end
    summary = $sformatf("%0d rx beats in %0d cycles, %0d delivered, %0d tx data, %0d parities checked",
                        rx_measure_beats, rx_measure_last - rx_measure_first, delivered_packets,
                        tx_out_data_packets, tx_out_parity_packets);
  endtask

  // ==========================================================================
  // Run: loopback
  // ==========================================================================

  task automatic test_loopback();
    phase = "loopback";
    loop_enable      = 1;
    loop_data_loss   = 3;
    loop_parity_loss = 5;
    loop_duplicate   = 3;
    loop_late        = 4;
    loop_late_max    = 10;
    loop_skew        = '{0, 2, 0, 5, 1, 0, 3, 1};
    rxo_mode         = READY_RANDOM;
    rxo_percent      = 85;
    txo_mode         = READY_RANDOM;
    txo_percent      = 90;

    // Cascade through two diagonals, a lost row, and a heavy random loss
    channel_drop(make_data(encoder_epoch, 16'd1, 0, 0));
    channel_drop(make_data(encoder_epoch, 16'd1, 0, 1));
    channel_drop(make_data(encoder_epoch, 16'd1, 1, 1));
    for (int p = 0; p < 8; p++) begin
      channel_drop(make_data(encoder_epoch, 16'd2, 3, p));
    end
    for (int q = 0; q < 64; q++) begin
      if (draw(test_random, 100) < 12) begin
        channel_drop(make_data(encoder_epoch, 16'd3, q / 8, q % 8));
      end
    end
    channel_drop(make_parity(encoder_epoch, 16'd3, 0, 5, 64));

    queue_tx(256);
    drain(120000);
    channel_expectations();
    sb_check();
    check_tx_final();
    summary = $sformatf("%0d tx packets looped, %0d lost, %0d copies, %0d delivered (%0d recovered)",
                        channel_index, channel_lost, channel_copies, delivered_packets, delivered_recovered);
  endtask

  // ==========================================================================
  // Run: short groups
  // ==========================================================================

  task automatic test_short();
    phase = "short groups";
    loop_enable = 1;
    apb_write(REG_ENC_TIMEOUT, 300);
    #(400.0);

    // Full groups first, so that every record position holds an older record
    queue_tx(128);
    wait_quiet(300, 40000);

    phase = "short group closed by timeout at 10";
    channel_drop(make_data(encoder_epoch, 16'd2, 1, 1));
    queue_tx(10);
    wait_tx_closed(3000);
    check_close_timing(300, phase);
    wait_quiet(100, 5000);

    phase = "short group closed by flush at 37";
    channel_drop(make_data(encoder_epoch, 16'd3, 4, 4));
    channel_drop(make_parity(encoder_epoch, 16'd3, 0, 4, 37));
    apb_write(REG_ENC_TIMEOUT, 0);
    #(400.0);
    queue_tx(37);
    wait_quiet(600, 10000);
    if (enc_closed || enc_closing) begin
      fail("group closed while the idle timeout was off");
    end
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    wait_quiet(100, 5000);

    phase = "short group closed by timeout at 1";
    channel_drop(make_data(encoder_epoch, 16'd4, 0, 0));
    apb_write(REG_ENC_TIMEOUT, 200);
    #(400.0);
    queue_tx(1);
    wait_tx_closed(3000);
    check_close_timing(200, phase);
    wait_quiet(100, 5000);

    phase = "short group closed by flush at 63";
    channel_drop(make_data(encoder_epoch, 16'd5, 7, 6));
    channel_drop(make_data(encoder_epoch, 16'd5, 2, 1));
    apb_write(REG_ENC_TIMEOUT, 0);
    #(400.0);
    queue_tx(63);
    wait_quiet(300, 10000);
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    wait_quiet(100, 5000);

    phase = "full group after short ones";
    queue_tx(64);
    wait_quiet(300, 20000);
    apb_write(REG_CTRL, 32'h1);
    wait_quiet(400, 5000);
    if (enc_closes != 4) begin
      fail($sformatf("%0d early closes seen, expected 4 (a flush of an empty group sends nothing)", enc_closes));
    end

    phase = "short groups";
    drain(20000);
    channel_expectations();
    sb_check();
    check_tx_final();
    loop_enable = 0;

    short_diagonal_edges();
    summary = $sformatf("groups of 64, 64, 10, 37, 1, 63, 64, then 8 short groups on diagonal 0: %0d closes, %0d delivered (%0d recovered)",
                        enc_closes, delivered_packets, delivered_recovered);
  endtask

  // Each length puts one member of diagonal 0 (positions 9p) just inside or
  // just outside the group. Its row parity is lost, so only the diagonal can
  // rebuild the lost member, and it must count the edge position correctly.
  task automatic short_diagonal_edges();
    int          lengths[8] = '{1, 9, 19, 27, 37, 45, 55, 63};
    int          lost_position;
    logic [63:0] lost;
    int          first;
    phase = "short groups with a member of diagonal 0 at the length";
    foreach (lengths[i]) begin
      lost_position = 18 * (i / 2);
      lost          = 64'd1 << lost_position;
      first         = plan.size();
      plan_group(encoder_epoch + 4'd1, 16'(2 * i), lengths[i], lost, 8'd1 << (lost_position / 8), '0);
      plan[first].gap = 12'd400;
    end
    plan_send(1);
    drain(40000);
    sb_check();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [63:0] lost;
    phase = "backpressure";
    rxo_mode    = READY_SWEEP;
    rxo_percent = 80;
    txo_mode    = READY_SWEEP;
    txo_percent = 80;

    // One loss in every row, all on one diagonal
    lost = '0;
    for (int s = 0; s < 8; s++) begin
      lost[position(s, s)] = 1'b1;
    end
    plan_group(4'd5, 16'd0, 64, lost, '0, '0);

    // A whole row lost, rebuilt through the diagonals
    plan_group(4'd5, 16'd1, 64, 64'hFF << 16, '0, '0);

    // One loss per row and diagonal, even rows without parity
    lost = '0;
    for (int s = 0; s < 8; s++) begin
      lost[position(s, (2 * s) % 8)] = 1'b1;
    end
    plan_group(4'd5, 16'd2, 64, lost, 8'h55, '0);

    // Cascade of three
    lost = '0;
    lost[position(0, 0)] = 1'b1;
    lost[position(0, 1)] = 1'b1;
    lost[position(1, 1)] = 1'b1;
    lost[position(5, 2)] = 1'b1;
    lost[position(5, 3)] = 1'b1;
    plan_group(4'd5, 16'd3, 64, lost, '0, '0);

    // Every row, then every diagonal, of both bank pairs rebuilds one packet on its own
    for (int g = 4; g < 6; g++) begin
      lost = '0;
      for (int s = 0; s < 8; s++) begin
        lost[position(s, (5 * s + 2 * g) % 8)] = 1'b1;
      end
      plan_group(4'd5, 16'(g), 64, lost, '0, 8'hFF);
    end
    for (int g = 6; g < 8; g++) begin
      lost = '0;
      for (int s = 0; s < 8; s++) begin
        lost[position(s, (3 * g) % 8)] = 1'b1;
      end
      plan_group(4'd5, 16'(g), 64, lost, 8'hFF, '0);
    end
    plan_send(1);

    queue_tx(192);
    drain(150000);
    sb_check();
    check_tx_final();
    summary = $sformatf("%0d recovered and %0d parity packets under ready windows, %0d delivered",
                        delivered_recovered, tx_out_parity_packets, delivered_packets);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  int reset_iterations = 0;

  task automatic reset_sweep(input int kind, input int first_group);
    logic [31:0] value;
    logic [31:0] written;
    logic [3:0]  next_epoch;
    int          group;
    group = first_group;
    for (int offset = 0; offset < 96; offset += 2) begin
      phase = $sformatf("minimum %s reset at offset %0d", kind == 0 ? "core" : kind == 1 ? "APB" : "core and APB", offset);

      // Configuration written an odd or an even number of times
      written = ENC_TIMEOUT_RESET + 32'(16 * offset + kind);
      if (offset % 4 == 2) begin
        apb_write(REG_ENC_TIMEOUT, written + 32'h100);
      end
      apb_write(REG_ENC_TIMEOUT, written);
      #(300.0);
      wait_cycles(offset);

      rx_queue.push_back(make_data(4'd7, 16'(group), group % 8, (group / 8) % 8));
      expect_data(4'd7, 16'(group), group % 8, (group / 8) % 8, HOW_FORWARDED);
      group++;
      next_epoch = (kind == 0) ? encoder_epoch + 4'd1 : (kind == 2) ? 4'd1 : encoder_epoch;

      if (kind == 0) begin
        tx_after_reset = 1;
        core_reset_pulse(8, next_epoch);
      end else if (kind == 1) begin
        queue_tx(1);
        apb_reset_pulse(4);
      end else begin
        tx_after_reset = 1;
        fork
          core_reset_pulse(8, next_epoch);
          apb_reset_pulse(4);
        join
      end

      // First APB cycle after the release
      apb_read(REG_ENC_TIMEOUT, value);
      if (value !== ((kind == 0) ? written : ENC_TIMEOUT_RESET)) begin
        fail($sformatf("ENC_TIMEOUT reads %h after the reset, expected %h", value,
                       (kind == 0) ? written : ENC_TIMEOUT_RESET));
      end
      wait_ready(1000);
      wait_configured(next_epoch);
      wait_quiet(100, 5000);
      reset_iterations++;
    end
    sb_check();
  endtask

  task automatic dr5_case(input int kind, input int writes);
    int timeout;
    int expected_timeout;
    phase = $sformatf("DR-5 %s reset after %0d configuration writes", kind == 0 ? "core" : "APB", writes);
    timeout = 250 + 50 * writes;
    if (writes == 2) begin
      apb_write(REG_ENC_TIMEOUT, 900);
    end
    apb_write(REG_ENC_TIMEOUT, timeout);
    #(400.0);
    if (kind == 0) begin
      core_reset_pulse(8, encoder_epoch + 4'd1);
      wait_ready(1000);
      wait_configured(encoder_epoch + 4'd1);
      expected_timeout = timeout;
    end else begin
      apb_reset_pulse(4);
      #(400.0);
      expected_timeout = ENC_TIMEOUT_RESET;
    end
    apb_expect(REG_ENC_TIMEOUT, 32'(expected_timeout), phase);
    queue_tx(2);
    wait_tx_closed(expected_timeout + 3000);
    check_close_timing(expected_timeout, phase);
    wait_quiet(100, 5000);
  endtask

  // Output stages across a core reset. Ready is held low so that both
  // stages fill, released for a few beats so that the read pointers stop
  // away from entry 0, and held again while the reset arrives. The first
  // beats after the reset then land in the emptied stages with ready low.
  localparam int READY_HOLD = 1000000;

  task automatic wait_out_valid(input int limit);
    wait_both(1'b1, limit);
  endtask

  // Each ready is high for exactly the given number of clock edges
  task automatic release_ready(input int rx_edges, input int tx_edges);
    @(negedge core_clk);
    rxo_low = 0;
    txo_low = 0;
    for (int edge_count = 1; edge_count <= rx_edges || edge_count <= tx_edges; edge_count++) begin
      @(negedge core_clk);
      if (edge_count == rx_edges) begin
        rxo_low = READY_HOLD;
      end
      if (edge_count == tx_edges) begin
        txo_low = READY_HOLD;
      end
    end
  endtask

  task automatic stage_reset_cases();
    loop_enable = 0;
    fresh_decoder();

    phase   = "output stages full at a core reset";
    rxo_low = READY_HOLD;
    txo_low = READY_HOLD;
    rx_queue.push_back(make_data(4'd7, 16'd40, 1, 2));
    rx_queue.push_back(make_data(4'd7, 16'd40, 1, 3));
    expect_data(4'd7, 16'd40, 1, 2, HOW_FORWARDED);
    expect_data(4'd7, 16'd40, 1, 3, HOW_FORWARDED);
    queue_tx(3);
    wait_out_valid(3000);
    wait_cycles(200);
    release_ready(3, 5);
    wait_cycles(200);
    sb_relax();
    rx_queue.delete();
    core_reset_pulse(8, encoder_epoch + 4'd1);
    wait_ready(1000);
    wait_configured(encoder_epoch + 4'd1);

    phase = "first beats after a core reset held by ready";
    rx_queue.push_back(make_data(4'd7, 16'd41, 2, 5));
    expect_data(4'd7, 16'd41, 2, 5, HOW_FORWARDED);
    queue_tx(1);
    wait_out_valid(3000);
    wait_cycles(40);
    release_ready(2, 1);
    wait_cycles(20);
    @(negedge core_clk);
    rxo_low = 0;
    txo_low = 0;
    wait_quiet(300, 30000);
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    drain(10000);
    sb_check();
    check_tx_final();
  endtask

  task automatic test_resets();
    logic [63:0] lost;
    logic [31:0] value;
    bit          apb_busy;

    // Core reset alone in mid-traffic
    phase = "core reset in traffic";
    lost = '0;
    lost[position(2, 3)] = 1'b1;
    plan_group(4'd7, 16'd0, 64, lost, '0, '0);
    plan_send(1);
    queue_tx(40);
    wait_cycles(2500);
    sb_relax();
    rx_queue.delete();
    core_reset_pulse(8, encoder_epoch + 4'd1);
    wait_ready(1000);
    wait_configured(encoder_epoch + 4'd1);
    wait_quiet(200, 5000);
    sb_check();

    phase = "traffic after core reset";
    lost = '0;
    lost[position(0, 4)] = 1'b1;
    lost[position(6, 1)] = 1'b1;
    plan_group(4'd7, 16'd1, 64, lost, '0, '0);
    plan_send(1);
    queue_tx(30);
    wait_quiet(300, 30000);
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    drain(10000);
    sb_check();
    check_tx_final();

    // APB reset alone in mid-traffic: the streams must not notice
    phase = "APB reset in traffic";
    apb_write(REG_ENC_TIMEOUT, 32'h2000);
    lost = '0;
    lost[position(3, 3)] = 1'b1;
    plan_group(4'd7, 16'd2, 64, lost, '0, '0);
    plan_send(1);
    queue_tx(30);
    wait_cycles(800);
    apb_busy = 1;
    fork
      begin
        logic [31:0] scratch;
        bit          error;
        bit          aborted;
        while (apb_busy) begin
          apb_transfer(0, REG_DEC_TIMEOUT, '0, scratch, error, aborted);
        end
      end
      begin
        #(123.0);
        apb_reset_pulse(4);
        apb_busy = 0;
      end
    join
    apb_read(REG_ENC_TIMEOUT, value);
    if (value !== ENC_TIMEOUT_RESET) begin
      fail($sformatf("ENC_TIMEOUT reads %h in the first access after an APB reset", value));
    end
    wait_configured(encoder_epoch);
    wait_quiet(300, 30000);
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    drain(10000);
    sb_check();
    check_tx_final();

    // Minimum resets at every offset of the configuration loop
    reset_sweep(0, 100);
    reset_sweep(1, 200);
    reset_sweep(2, 300);
    phase = "close after the sweep";
    apb_write(REG_CTRL, 32'h1);
    wait_quiet(500, 5000);
    check_tx_final();

    // The core follows the APB copy after either reset
    dr5_case(0, 1);
    dr5_case(0, 2);
    dr5_case(1, 1);
    dr5_case(1, 2);

    // Encoder restart in mid-group, replayed into a decoder that holds the old epoch
    phase = "DR-7 encoder reset in mid-group";
    apb_write(REG_ENC_TIMEOUT, ENC_TIMEOUT_RESET);
    #(400.0);
    loop_enable = 1;
    loop_hold   = 1;
    queue_tx(74);
    while (tx_queue.size() != 0 || tx_busy) begin
      @(posedge core_clk);
    end
    wait_cycles(40);
    core_reset_pulse(8, encoder_epoch + 4'd1);
    wait_ready(1000);
    wait_configured(encoder_epoch + 4'd1);
    loop_hold = 0;
    channel_release_held();
    loop_skew     = '{0, 1, 3, 0, 2, 0, 1, 4};
    loop_data_loss = 4;
    loop_duplicate = 3;
    queue_tx(128);
    drain(100000);
    channel_expectations();
    sb_check();
    check_tx_final();

    // Output stages held full by ready across a core reset
    stage_reset_cases();

    summary = $sformatf("core and APB resets in traffic, %0d minimum resets at swept offsets, DR-5 and DR-7 cases, output stages across a core reset",
                        reset_iterations);
  endtask

  // ==========================================================================
  // Run: review cases
  // ==========================================================================

  task automatic fresh_decoder();
    core_reset_pulse(8, encoder_epoch + 4'd1);
    wait_ready(1000);
    wait_configured(encoder_epoch + 4'd1);
  endtask

  task automatic review_dr1();
    phase = "DR-1 peel into a context of an older solved diagonal";
    // Group 0: diagonal 3 rebuilds (3,0)
    for (int p = 1; p < 8; p++) begin
      plan.push_back(make_data(4'd2, 16'd0, diagonal_slot(3, p), p));
    end
    plan.push_back(make_parity(4'd2, 16'd0, 1, 3, 64));
    plan.push_back(make_data(4'd2, 16'd1, 0, 0));
    plan.push_back(make_data(4'd2, 16'd1, 0, 1));

    // Group 2: row 0 solves first and writes (0,5) into diagonal 3
    for (int p = 0; p < 8; p++) begin
      if (p != 5) begin
        plan.push_back(make_data(4'd2, 16'd2, 0, p));
      end
    end
    plan.push_back(make_parity(4'd2, 16'd2, 0, 0, 64));
    for (int p = 0; p < 8; p++) begin
      if (p != 5 && p != 4) begin
        plan.push_back(make_data(4'd2, 16'd2, diagonal_slot(3, p), p));
      end
    end
    plan.push_back(make_parity(4'd2, 16'd2, 1, 3, 64));
    plan_send(1);
    drain(20000);
    sb_check();
  endtask

  task automatic review_dr3();
    logic [63:0] lost;
    phase = "DR-3 peel and arrival streams into one context";
    // The peel of row s writes into diagonal s+1, which the next arrival also streams into
    for (int g = 0; g < 2; g++) begin
      lost = '0;
      for (int s = 0; s < 8; s++) begin
        lost[position(s, 7)] = 1'b1;
      end
      plan_group(4'd4, 16'(g), 64, lost, '0, '0);
    end
    for (int i = 0; i < plan.size(); i++) begin
      if (plan[i].kind == 2'd0 && plan[i].path == 3'd0 && plan[i].slot != 3'd0) begin
        plan[i].gap = 12'((int'(plan[i].slot) * 5 + int'(plan[i].group) * 23) % 41);
      end
    end
    plan_send(1);
    drain(30000);
    sb_check();
  endtask

  task automatic review_dr4(input int variant, input int gap);
    logic [15:0] group;
    packet_t     packet;
    phase = $sformatf("DR-4 late parity peel against group g+%0d, gap %0d", WINDOW, gap);
    group = 16'(8 * variant);
    // Group g: slot 0 without (0,3), its row parity held back, diagonal 5 lost
    for (int p = 0; p < 8; p++) begin
      if (p != 3) begin
        plan.push_back(make_data(4'd6, group, 0, p));
      end
    end
    plan.push_back(make_data(4'd6, group + 16'd1, 0, 0));
    plan.push_back(make_data(4'd6, group + 16'd1, 0, 1));
    plan.push_back(make_parity(4'd6, group, 0, 0, 64));

    // Group g+W enters diagonal 5 first; (1,4) can only come back through that diagonal
    packet     = make_data(4'd6, group + 16'(WINDOW), 5, 0);
    packet.gap = 12'(gap);
    plan.push_back(packet);
    for (int p = 1; p < 8; p++) begin
      if (p != 4) begin
        plan.push_back(make_data(4'd6, group + 16'(WINDOW), diagonal_slot(5, p), p));
      end
    end
    plan.push_back(make_parity(4'd6, group + 16'(WINDOW), 1, 5, 64));
    plan_send(1);
    drain(20000);
    sb_check();
  endtask

  task automatic review_unfinished_stream();
    packet_t packet;
    int      stall_beats[4] = '{1, 9, 20, 31};
    int      stall_lengths[4] = '{60, 25, 90, 40};
    phase = "equation solvable while an XOR stream into it is unfinished";
    // Row parity first, lost (s,1), last member (s,6) paused by the MAC in mid-packet
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 8; p++) begin
        if (p != 1 && p != 6) begin
          plan.push_back(make_data(4'd9, 16'd0, s, p));
        end
      end
      plan.push_back(make_parity(4'd9, 16'd0, 0, s, 64));
      packet              = make_data(4'd9, 16'd0, s, 6);
      packet.stall_beat   = 5'(stall_beats[s]);
      packet.stall_cycles = 12'(stall_lengths[s]);
      plan.push_back(packet);
    end
    plan_send(1);
    drain(20000);
    sb_check();
  endtask

  task automatic review_timeouts();
    logic [31:0] unrecovered_before;
    logic [31:0] unrecovered_after;

    // The sender closes a short group by its idle timeout well inside the decoder timeout
    phase = "decoder timeout against sender idle timeout";
    loop_enable = 1;
    apb_write(REG_ENC_TIMEOUT, 400);
    apb_write(REG_DEC_TIMEOUT, 6000);
    #(400.0);
    channel_drop(make_data(encoder_epoch, 16'd0, 2, 3));
    queue_tx(20);
    wait_tx_closed(4000);
    check_close_timing(400, phase);
    drain(20000);
    channel_expectations();
    sb_check();
    loop_enable = 0;
    apb_write(REG_ENC_TIMEOUT, ENC_TIMEOUT_RESET);

    // A parity that comes after the decoder timeout rebuilds nothing
    phase = "parity after the decoder timeout";
    apb_write(REG_DEC_TIMEOUT, 2000);
    fresh_decoder();
    settle_counters();
    apb_read(REG_RX_UNRECOVERED, unrecovered_before);
    for (int p = 0; p < 8; p++) begin
      if (p != 2) begin
        plan.push_back(make_data(4'd10, 16'd5, 0, p));
      end
    end
    // Row 1 has its parity and two holes, so its timeout counts as unrecoverable
    for (int p = 0; p < 8; p++) begin
      if (p != 0 && p != 7) begin
        plan.push_back(make_data(4'd10, 16'd5, 1, p));
      end
    end
    plan.push_back(make_parity(4'd10, 16'd5, 0, 1, 64));
    plan_send(1);
    wait_quiet(100, 10000);
    wait_cycles(3200);
    rx_queue.push_back(make_parity(4'd10, 16'd5, 0, 0, 64));
    wait_quiet(300, 5000);
    sb_check();
    settle_counters();
    apb_read(REG_RX_UNRECOVERED, unrecovered_after);
    if (unrecovered_after - unrecovered_before != 32'd1) begin
      fail($sformatf("RX_UNRECOVERED rose by %0d over a timed-out row with parity, expected 1", unrecovered_after - unrecovered_before));
    end

    // The same parity inside a longer decoder timeout does rebuild
    phase = "parity inside the decoder timeout";
    apb_write(REG_DEC_TIMEOUT, 16000);
    #(400.0);
    for (int p = 0; p < 8; p++) begin
      if (p != 2) begin
        plan.push_back(make_data(4'd10, 16'd6, 0, p));
      end
    end
    plan_send(1);
    wait_quiet(100, 10000);
    wait_cycles(3200);
    plan.push_back(make_parity(4'd10, 16'd6, 0, 0, 64));
    plan_send(0);
    expect_data(4'd10, 16'd6, 0, 2, HOW_RECOVERED);
    wait_quiet(300, 5000);
    sb_check();
    apb_write(REG_DEC_TIMEOUT, DEC_TIMEOUT_RESET);
    #(400.0);
  endtask

  task automatic review_epochs();
    packet_t packet;
    phase = "epoch restarts with reordering";
    // Epoch 14: slot 0 without (0,4), slot 1 without (1,6), row 1 parity kept for later
    for (int p = 0; p < 8; p++) begin
      if (p != 4) begin
        rx_queue.push_back(make_data(4'd14, 16'd0, 0, p));
        expect_data(4'd14, 16'd0, 0, p, HOW_FORWARDED);
      end
    end
    rx_queue.push_back(make_parity(4'd14, 16'd0, 0, 0, 64));
    expect_data(4'd14, 16'd0, 0, 4, HOW_RECOVERED);
    for (int p = 0; p < 8; p++) begin
      if (p != 6) begin
        rx_queue.push_back(make_data(4'd14, 16'd0, 1, p));
        expect_data(4'd14, 16'd0, 1, p, HOW_FORWARDED);
      end
    end

    // Epoch 15 starts, with an epoch-14 straggler and the old row parity among its packets
    packet     = make_data(4'd15, 16'd0, 0, 7);
    packet.gap = 12'd30;
    rx_queue.push_back(packet);
    rx_queue.push_back(make_data(4'd15, 16'd0, 0, 3));
    rx_queue.push_back(make_data(4'd14, 16'd0, 1, 6));
    expect_data(4'd14, 16'd0, 1, 6, HOW_FORWARDED);
    for (int p = 6; p >= 0; p--) begin
      if (p != 3 && p != 5) begin
        rx_queue.push_back(make_data(4'd15, 16'd0, 0, p));
      end
    end
    rx_queue.push_back(make_parity(4'd14, 16'd0, 0, 1, 64));
    rx_queue.push_back(make_parity(4'd15, 16'd0, 0, 0, 64));
    for (int p = 0; p < 8; p++) begin
      if (p != 5) begin
        expect_data(4'd15, 16'd0, 0, p, HOW_FORWARDED);
      end
    end
    expect_data(4'd15, 16'd0, 0, 5, HOW_RECOVERED);

    // Row 1 of epoch 15 solves just before the second restart
    for (int p = 0; p < 8; p++) begin
      if (p != 2) begin
        rx_queue.push_back(make_data(4'd15, 16'd0, 1, p));
        expect_data(4'd15, 16'd0, 1, p, HOW_FORWARDED);
      end
    end
    rx_queue.push_back(make_parity(4'd15, 16'd0, 0, 1, 64));
    expect_data(4'd15, 16'd0, 1, 2, HOW_RECOVERED);

    // Epoch 0 is newer than 15; epoch 8 is neither and counts as older
    packet     = make_data(4'd0, 16'd0, 0, 0);
    packet.gap = 12'd200;
    rx_queue.push_back(packet);
    rx_queue.push_back(make_data(4'd15, 16'd0, 2, 0));
    expect_data(4'd15, 16'd0, 2, 0, HOW_FORWARDED);
    rx_queue.push_back(make_data(4'd8, 16'd0, 0, 1));
    expect_data(4'd8, 16'd0, 0, 1, HOW_FORWARDED);
    for (int p = 2; p < 8; p++) begin
      rx_queue.push_back(make_data(4'd0, 16'd0, 0, p));
    end
    rx_queue.push_back(make_parity(4'd0, 16'd0, 0, 0, 64));
    for (int p = 0; p < 8; p++) begin
      expect_data(4'd0, 16'd0, 0, p, p == 1 ? HOW_RECOVERED : HOW_FORWARDED);
    end
    drain(20000);
    sb_check();
  endtask

  task automatic review_newer_other_context();
    packet_t packet;
    phase = "peel of an old group whose other context holds a newer group";
    for (int p = 0; p < 8; p++) begin
      if (p != 3) begin
        plan.push_back(make_data(4'd11, 16'd40, 0, p));
      end
    end
    plan.push_back(make_data(4'd11, 16'd41, 0, 0));
    plan.push_back(make_data(4'd11, 16'd40 + 16'(WINDOW), 5, 0));
    packet     = make_parity(4'd11, 16'd40, 0, 0, 64);
    packet.gap = 12'd200;
    plan.push_back(packet);
    for (int p = 1; p < 8; p++) begin
      if (p != 4) begin
        plan.push_back(make_data(4'd11, 16'd40 + 16'(WINDOW), diagonal_slot(5, p), p));
      end
    end
    plan.push_back(make_parity(4'd11, 16'd40 + 16'(WINDOW), 1, 5, 64));
    plan_send(1);
    drain(20000);
    sb_check();
  endtask

  task automatic review_queued_against_arrival();
    phase = "solvable equations in the queue against a new group's arrival";
    // Four rows of group g each miss one packet on diagonal 5, their parities come in a burst
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 8; p++) begin
        if (p != (s + 3) % 8) begin
          plan.push_back(make_data(4'd12, 16'd60, s, p));
        end
      end
    end
    plan.push_back(make_data(4'd12, 16'd61, 0, 0));
    plan.push_back(make_data(4'd12, 16'd61, 0, 1));
    for (int s = 0; s < 4; s++) begin
      plan.push_back(make_parity(4'd12, 16'd60, 0, s, 64));
    end
    for (int s = 0; s < 4; s++) begin
      plan.push_back(make_data(4'd12, 16'd60 + 16'(WINDOW), s, 0));
    end
    for (int p = 2; p < 8; p++) begin
      plan.push_back(make_data(4'd12, 16'd60 + 16'(WINDOW), 0, p));
    end
    plan.push_back(make_parity(4'd12, 16'd60 + 16'(WINDOW), 0, 0, 64));
    plan_send(1);
    drain(20000);
    sb_check();
  endtask

  task automatic review_epoch_restart();
    packet_t packet;
    phase = "R3-2 sender restarted at a lower epoch";
    apb_write(REG_DEC_TIMEOUT, 800);
    #(400.0);

    // Epoch 6 is current, so epoch 2 is older while packets of epoch 6 keep coming
    for (int p = 0; p < 8; p++) begin
      rx_queue.push_back(make_data(4'd6, 16'd0, 0, p));
      expect_data(4'd6, 16'd0, 0, p, HOW_FORWARDED);
    end
    rx_queue.push_back(make_parity(4'd6, 16'd0, 0, 0, 64));
    rx_queue.push_back(make_data(4'd2, 16'd1, 0, 0));
    expect_data(4'd2, 16'd1, 0, 0, HOW_FORWARDED);

    // After more than four ticks without epoch 6, epoch 2 counts as newer
    packet     = make_data(4'd2, 16'd0, 0, 0);
    packet.gap = 12'd2000;
    plan.push_back(packet);
    for (int p = 1; p < 8; p++) begin
      if (p != 3) begin
        plan.push_back(make_data(4'd2, 16'd0, 0, p));
      end
    end
    plan.push_back(make_parity(4'd2, 16'd0, 0, 0, 64));
    plan_send(1);
    drain(20000);
    sb_check();
    apb_write(REG_DEC_TIMEOUT, DEC_TIMEOUT_RESET);
    #(400.0);
  endtask

  task automatic review_r3_4();
    packet_t packet;

    // A late packet meets a newer group in its row while its diagonal context is empty
    phase = "R3-4 stale packet with an empty other context";
    rx_queue.push_back(make_data(4'd3, 16'd2, 0, 0));
    expect_data(4'd3, 16'd2, 0, 0, HOW_FORWARDED);
    rx_queue.push_back(make_data(4'd3, 16'd0, 0, 4));
    expect_data(4'd3, 16'd0, 0, 4, HOW_FORWARDED);
    for (int p = 0; p < 8; p++) begin
      if (p != 4) begin
        rx_queue.push_back(make_data(4'd3, 16'd0, diagonal_slot(4, p), p));
        expect_data(4'd3, 16'd0, diagonal_slot(4, p), p, HOW_FORWARDED);
      end
    end
    rx_queue.push_back(make_parity(4'd3, 16'd0, 1, 4, 64));
    drain(20000);
    sb_check();

    // The same while the diagonal holds the packet's group, and a copy that follows
    phase = "R3-4 stale packet with its diagonal open";
    for (int p = 0; p < 3; p++) begin
      rx_queue.push_back(make_data(4'd3, 16'd4, diagonal_slot(4, p), p));
      expect_data(4'd3, 16'd4, diagonal_slot(4, p), p, HOW_FORWARDED);
    end
    rx_queue.push_back(make_data(4'd3, 16'd6, 0, 0));
    expect_data(4'd3, 16'd6, 0, 0, HOW_FORWARDED);
    rx_queue.push_back(make_data(4'd3, 16'd4, 0, 4));
    expect_data(4'd3, 16'd4, 0, 4, HOW_FORWARDED);
    for (int p = 5; p < 8; p++) begin
      rx_queue.push_back(make_data(4'd3, 16'd4, diagonal_slot(4, p), p));
      expect_data(4'd3, 16'd4, diagonal_slot(4, p), p, HOW_FORWARDED);
    end
    rx_queue.push_back(make_parity(4'd3, 16'd4, 1, 4, 64));
    rx_queue.push_back(make_data(4'd3, 16'd4, 0, 4));
    drain(20000);
    sb_check();

    // The same while a peel of the packet's group fills the diagonal
    phase = "R3-4 stale packet against a peel into its diagonal";
    for (int p = 0; p < 8; p++) begin
      if (p != 5) begin
        rx_queue.push_back(make_data(4'd3, 16'd8, 1, p));
        expect_data(4'd3, 16'd8, 1, p, HOW_FORWARDED);
      end
    end
    rx_queue.push_back(make_parity(4'd3, 16'd8, 0, 1, 64));
    expect_data(4'd3, 16'd8, 1, 5, HOW_RECOVERED);
    rx_queue.push_back(make_data(4'd3, 16'd10, 0, 0));
    expect_data(4'd3, 16'd10, 0, 0, HOW_FORWARDED);
    rx_queue.push_back(make_data(4'd3, 16'd8, 0, 4));
    expect_data(4'd3, 16'd8, 0, 4, HOW_FORWARDED);
    for (int p = 0; p < 8; p++) begin
      if (p != 4 && p != 5) begin
        rx_queue.push_back(make_data(4'd3, 16'd8, diagonal_slot(4, p), p));
        expect_data(4'd3, 16'd8, diagonal_slot(4, p), p, HOW_FORWARDED);
      end
    end
    rx_queue.push_back(make_parity(4'd3, 16'd8, 1, 4, 64));
    drain(20000);
    sb_check();
  endtask

  // Tracker counterexamples of the protocol model, replayed at full size
  task automatic review_tracker_model();
    packet_t packet;
    phase = "newer_group_skip_as_drafted";
    rx_queue.push_back(make_data(4'd5, 16'd20, 0, 0));
    expect_data(4'd5, 16'd20, 0, 0, HOW_FORWARDED);
    rx_queue.push_back(make_data(4'd5, 16'd20 + 16'(WINDOW), 0, 4));
    expect_data(4'd5, 16'd20 + 16'(WINDOW), 0, 4, HOW_FORWARDED);
    rx_queue.push_back(make_data(4'd5, 16'd20, 0, 0));
    drain(20000);
    sb_check();

    phase = "claim_without_arrival_busy";
    for (int p = 0; p < 8; p++) begin
      if (p != 5) begin
        plan.push_back(make_data(4'd5, 16'd24, 3, p));
      end
    end
    plan.push_back(make_parity(4'd5, 16'd24, 0, 3, 64));
    plan_send(1);
    drain(20000);
    sb_check();

    // Row 0 rebuilds (0,1) by a WRITE peel into the empty diagonal 7. The
    // diagonal's parity follows after a growing pause, so that it meets the
    // claim, the record phase and the data phase of that peel.
    phase = "parity_ignores_fill_lock";
    for (int g = 26; g < 32; g++) begin
      for (int p = 0; p < 8; p++) begin
        if (p != 1) begin
          plan.push_back(make_data(4'd5, 16'(g), 0, p));
        end
      end
      plan.push_back(make_parity(4'd5, 16'(g), 0, 0, 64));
      packet     = make_parity(4'd5, 16'(g), 1, 7, 64);
      packet.gap = 12'(12 * (g - 26));
      plan.push_back(packet);
      for (int p = 0; p < 8; p++) begin
        if (p != 1 && p != 4) begin
          plan.push_back(make_data(4'd5, 16'(g), diagonal_slot(7, p), p));
        end
      end
    end
    plan_send(1);
    drain(20000);
    sb_check();

    // Diagonals 4 and 0 both claim into row 4, and the row's next group follows at once
    phase = "second_claim_on_peel_target";
    for (int p = 1; p < 8; p++) begin
      plan.push_back(make_data(4'd5, 16'd32, diagonal_slot(4, p), p));
    end
    for (int p = 0; p < 8; p++) begin
      if (p != 4) begin
        plan.push_back(make_data(4'd5, 16'd32, p, p));
      end
    end
    for (int p = 1; p < 8; p++) begin
      if (p != 4) begin
        plan.push_back(make_data(4'd5, 16'd32, 4, p));
      end
    end
    plan.push_back(make_parity(4'd5, 16'd32, 0, 4, 64));
    plan.push_back(make_parity(4'd5, 16'd32, 1, 4, 64));
    plan.push_back(make_parity(4'd5, 16'd32, 1, 0, 64));
    for (int p = 0; p < 8; p++) begin
      if (p != 6) begin
        plan.push_back(make_data(4'd5, 16'd32 + 16'(WINDOW), 4, p));
      end
    end
    plan.push_back(make_parity(4'd5, 16'd32 + 16'(WINDOW), 0, 4, 64));
    plan_send(1);
    drain(20000);
    sb_check();

    // A stale packet of the older group ends while the newer row's claim has locked diagonal 4
    phase = "last_beat_clears_foreign_flags";
    for (int p = 0; p < 8; p++) begin
      if (p != 4) begin
        plan.push_back(make_data(4'd5, 16'd40, 0, p));
      end
    end
    plan.push_back(make_parity(4'd5, 16'd40, 0, 0, 64));
    plan.push_back(make_data(4'd5, 16'd40 - 16'(WINDOW), 0, 4));
    for (int p = 0; p < 7; p++) begin
      if (p != 4) begin
        plan.push_back(make_data(4'd5, 16'd40, diagonal_slot(4, p), p));
      end
    end
    plan.push_back(make_parity(4'd5, 16'd40, 1, 4, 64));
    plan_send(1);
    drain(20000);
    sb_check();
  endtask

  // Pipeline counterexamples of the protocol model. The bench cannot place
  // single commands, so each case builds the traffic that leads to it.
  task automatic review_pipeline_model();
    packet_t packet;

    // Row 0 rebuilds (0,5) by a WRITE peel into the empty diagonal 3 while
    // arrivals keep streaming into the diagonal bank. The partner WRITEs must
    // keep their command slots.
    phase = "partner_write_without_command_slot";
    for (int p = 0; p < 8; p++) begin
      if (p != 5) begin
        plan.push_back(make_data(4'd6, 16'd0, 0, p));
      end
    end
    plan.push_back(make_parity(4'd6, 16'd0, 0, 0, 64));
    for (int s = 1; s < 4; s++) begin
      for (int p = 0; p < 8; p++) begin
        if (diagonal_of(s, p) != 3) begin
          plan.push_back(make_data(4'd6, 16'd0, s, p));
        end
      end
    end
    plan_send(1);
    drain(20000);
    sb_check();

    // A peel's partner XORs meet the arrivals into the same diagonal at every offset
    phase = "bypass_without_entry_1, single_operand_register, xor_ignores_write_slot";
    for (int g = 2; g < 4; g++) begin
      for (int s = 0; s < 8; s++) begin
        for (int p = 0; p < 7; p++) begin
          packet = make_data(4'd6, 16'(g), s, p);
          if (p == 0 && s != 0) begin
            packet.gap = 12'(8 * (g - 2) + s - 1);
          end
          plan.push_back(packet);
        end
        plan.push_back(make_parity(4'd6, 16'(g), 0, s, 64));
      end
    end
    plan_send(1);
    drain(30000);
    sb_check();
  endtask

  // Row 2 and diagonal 5 share (2,5). One of them rebuilds (2,5) while the
  // parity of the other streams in, so the partner XORs and the parity XORs
  // meet on the same words. The other equation is solved next, which puts
  // every word that went through the bypass on rx_out.
  task automatic bypass_crossing(input logic [15:0] group, input bit in_row, input int gap);
    packet_t packet;
    int      setup_paths[6] = '{0, 1, 2, 4, 6, 7};

    for (int p = 0; p < 8; p++) begin
      if (p != 5) begin
        plan.push_back(in_row ? make_data(4'd6, group, diagonal_slot(5, p), p) : make_data(4'd6, group, 2, p));
      end
    end
    foreach (setup_paths[i]) begin
      plan.push_back(in_row ? make_data(4'd6, group, 2, setup_paths[i])
                            : make_data(4'd6, group, diagonal_slot(5, setup_paths[i]), setup_paths[i]));
    end
    plan.push_back(make_parity(4'd6, group, in_row, in_row ? 5 : 2, 64));
    packet     = make_parity(4'd6, group, !in_row, in_row ? 2 : 5, 64);
    packet.gap = 12'(gap);
    plan.push_back(packet);
  endtask

  // Recovered packets leave rx_out slowly, so that the peel waits for credits
  // and the parity catches up with the partner XORs and passes them.
  task automatic review_bypass_offsets();
    phase       = "partner XORs and a parity on one word, every bypass entry";
    rxo_mode    = READY_RECOVERED;
    rxo_percent = 15;
    for (int gap = 0; gap < 16; gap++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bypass_crossing(16'(100 + 4 * gap + kind), kind[1], 4 * gap);
      end
    end
    plan_send(1);
    drain(100000);
    sb_check();
    rxo_mode    = READY_ALWAYS;
    rxo_percent = 100;
  endtask

  task automatic test_review();
    review_dr1();
    fresh_decoder();
    review_dr3();
    fresh_decoder();
    for (int v = 0; v < 5; v++) begin
      review_dr4(v, v * 20);
    end
    fresh_decoder();
    review_unfinished_stream();
    fresh_decoder();
    review_newer_other_context();
    review_queued_against_arrival();
    fresh_decoder();
    review_epochs();
    fresh_decoder();
    review_timeouts();
    fresh_decoder();
    review_epoch_restart();
    fresh_decoder();
    review_r3_4();
    fresh_decoder();
    review_tracker_model();
    fresh_decoder();
    review_pipeline_model();
    fresh_decoder();
    review_bypass_offsets();
    summary = $sformatf("DR-1, DR-3, DR-4, the second-review cases, R3-2, R3-4, the model counterexamples and bypass offsets: %0d delivered, %0d recovered",
                        delivered_packets, delivered_recovered);
  endtask

  // ==========================================================================
  // Run: vectors
  // ==========================================================================

  logic [39:0] vector_packets[4096];
  logic [31:0] vector_expect[4096];
  int          vector_cases = 0;

  task automatic run_vector_case(input string name);
    string   packet_file;
    string   expect_file;
    int      count;
    packet_t packet;
    logic [39:0] word;
    logic [31:0] entry;
    phase       = $sformatf("vectors %s", name);
    packet_file = {"tests/cases/", name, ".pkt.hex"};
    expect_file = {"tests/cases/", name, ".exp.hex"};
    vector_packets[0] = '1;
    vector_expect[0]  = '1;
    $readmemh(packet_file, vector_packets);
    $readmemh(expect_file, vector_expect);
    if ($isunknown(vector_packets[0]) || vector_packets[0] == '1 || vector_packets[0] == 0 ||
        vector_packets[0] > 40'd4095) begin
      fail($sformatf("%s is missing or holds no packets", packet_file));
      return;
    end
    if ($isunknown(vector_expect[0]) || vector_expect[0] == '1 || vector_expect[0] > 32'd4095) begin
      fail($sformatf("%s is missing or unreadable", expect_file));
      return;
    end
    count = int'(vector_packets[0]);
    for (int i = 1; i <= count; i++) begin
      word = vector_packets[i];
      if ($isunknown(word)) begin
        fail($sformatf("%s entry %0d is unreadable", packet_file, i));
        return;
      end
      packet        = '0;
      packet.kind   = word[37:36];
      packet.group  = word[35:20];
      packet.slot   = word[18:16];
      packet.path   = word[14:12];
      packet.length = word[10:4];
      packet.epoch  = word[3:0];
      if (word[39:38] != 2'd0 || word[37:36] == 2'd3) begin
        fail($sformatf("%s entry %0d has kind %0d", packet_file, i, word[39:36]));
        return;
      end
      rx_queue.push_back(packet);
    end
    count = int'(vector_expect[0]);
    for (int i = 1; i <= count; i++) begin
      entry = vector_expect[i];
      if ($isunknown(entry) || entry[31:28] > 4'd2) begin
        fail($sformatf("%s entry %0d is unreadable", expect_file, i));
        return;
      end
      expect_data(entry[3:0], entry[27:12], int'(entry[10:8]), int'(entry[6:4]),
                  entry[31:28] == 4'd0 ? HOW_FORWARDED : entry[31:28] == 4'd1 ? HOW_RECOVERED : HOW_EITHER);
    end
    drain(60000);
    sb_check();
    vector_cases++;
  endtask

  task automatic test_vectors();
    string cases;
    string names[$];
    int    start;
    cases = "";
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "single_loss,cascade,parity_loss,duplicates,reorder,short_groups,epoch_change,unrecoverable,mixed";
    end
    start = 0;
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        if (i > start) begin
          names.push_back(cases.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i != 0) begin
        fresh_decoder();
      end
      run_vector_case(names[i]);
    end
    summary = $sformatf("%0d of %0d vector files, %0d packets delivered (%0d recovered)",
                        vector_cases, names.size(), delivered_packets, delivered_recovered);
  endtask

  // ==========================================================================
  // Run: APB registers and counters
  // ==========================================================================

  task automatic expect_unmapped(input logic [11:0] address);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    apb_transfer(0, address, '0, value, error, aborted);
    if (!error || value !== 32'd0) begin
      fail($sformatf("read of unmapped %h gave pslverr=%0d data %h", address, error, value));
    end
    apb_transfer(1, address, 32'hFFFF_FFFF, value, error, aborted);
    if (!error) begin
      fail($sformatf("write to unmapped %h gave no pslverr", address));
    end
  endtask

  task automatic test_apb();
    logic [63:0] lost;
    logic [31:0] frozen;
    logic [31:0] counted[10];
    packet_t     packet;
    logic [11:0] unmapped[7] = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h808, 12'hFFC};

    phase = "register reset values";
    apb_expect(REG_CTRL, 32'h0, phase);
    apb_expect(REG_ENC_TIMEOUT, ENC_TIMEOUT_RESET, phase);
    apb_expect(REG_DEC_TIMEOUT, DEC_TIMEOUT_RESET, phase);
    apb_expect(REG_STATUS, 32'h0000_0011, phase);
    read_counters();
    for (int i = 0; i < 10; i++) begin
      expect_counter(i, 0, $sformatf("%0d after reset", i));
    end
    expect_counters_steady(phase);

    phase = "register access";
    apb_write(REG_ENC_TIMEOUT, 32'hFFFF_FFFF);
    apb_expect(REG_ENC_TIMEOUT, 32'h00FF_FFFF, phase);
    apb_write(REG_ENC_TIMEOUT, 32'h5A5A_A5A5);
    apb_expect(REG_ENC_TIMEOUT, 32'h005A_A5A5, phase);
    apb_write(REG_DEC_TIMEOUT, 32'hA5A5_5A5A);
    apb_expect(REG_DEC_TIMEOUT, 32'h00A5_5A5A, phase);
    apb_write(REG_DEC_TIMEOUT, 32'h0000_0000);
    apb_expect(REG_DEC_TIMEOUT, 32'h0000_0000, phase);
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0000_0002, phase);
    apb_write(REG_CTRL, 32'h0000_0001);
    apb_expect(REG_CTRL, 32'h0000_0000, phase);
    foreach (unmapped[i]) begin
      expect_unmapped(unmapped[i]);
    end
    apb_expect(REG_ENC_TIMEOUT, 32'h005A_A5A5, "after writes to unmapped addresses");
    apb_expect(REG_DEC_TIMEOUT, 32'h0000_0000, "after writes to unmapped addresses");
    apb_expect(REG_CTRL, 32'h0000_0000, "after writes to unmapped addresses");
    apb_write(REG_ENC_TIMEOUT, ENC_TIMEOUT_RESET);
    apb_write(REG_DEC_TIMEOUT, DEC_TIMEOUT_RESET);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_RX_DATA, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0000_0011, "STATUS after a write");
    apb_expect(REG_RX_DATA, 32'h0, "RX_DATA after a write");

    // Group 0: three single losses rebuilt by rows, and a row with two holes whose diagonals are lost
    phase = "counters over a clean group";
    lost = '0;
    lost[position(1, 1)] = 1'b1;
    lost[position(2, 2)] = 1'b1;
    lost[position(3, 3)] = 1'b1;
    lost[position(6, 0)] = 1'b1;
    lost[position(6, 1)] = 1'b1;
    plan_group(4'd9, 16'd0, 64, lost, 8'h00, 8'h60);
    plan_send(1);
    queue_tx(10);
    wait_quiet(300, 40000);
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    drain(10000);
    sb_check();
    check_tx_final();
    settle_counters();
    read_counters();
    expect_counter(0, 59, "RX_DATA");
    expect_counter(1, 14, "RX_PARITY");
    expect_counter(2, 3, "RX_RECOVERED");
    expect_counter(3, 0, "RX_DUPLICATE");
    expect_counter(4, 0, "RX_STALE");
    expect_counter(5, 0, "RX_UNRECOVERED");
    expect_counter(6, 0, "RX_FRAME_ERR");
    expect_counter(7, 10, "TX_DATA");
    expect_counter(8, 10, "TX_PARITY");
    expect_counter(9, 0, "TX_FRAME_ERR");
    apb_expect(REG_STATUS, 32'h0000_1911, "STATUS after epoch 9 traffic");

    // Copies, a claimed packet, a newer group and stale packets
    phase = "counters over duplicates and stale packets";
    rx_queue.push_back(make_data(4'd9, 16'd0, 0, 0));
    rx_queue.push_back(make_data(4'd9, 16'd0, 4, 4));
    rx_queue.push_back(make_data(4'd9, 16'd0, 7, 7));
    rx_queue.push_back(make_data(4'd9, 16'd0, 1, 1));
    rx_queue.push_back(make_parity(4'd9, 16'd0, 0, 0, 64));
    rx_queue.push_back(make_data(4'd9, 16'd2, 6, 2));
    expect_data(4'd9, 16'd2, 6, 2, HOW_FORWARDED);
    rx_queue.push_back(make_data(4'd9, 16'd0, 6, 0));
    expect_data(4'd9, 16'd0, 6, 0, HOW_FORWARDED);
    rx_queue.push_back(make_parity(4'd9, 16'd0, 0, 6, 64));
    drain(10000);
    sb_check();
    settle_counters();
    read_counters();
    expect_counter(0, 65, "RX_DATA (every data packet)");
    expect_counter(1, 16, "RX_PARITY (every parity packet)");
    expect_counter(2, 3, "RX_RECOVERED");
    expect_counter(3, 5, "RX_DUPLICATE");
    expect_counter(4, 2, "RX_STALE");
    expect_counter(5, 1, "RX_UNRECOVERED");
    expect_counter(6, 0, "RX_FRAME_ERR");

    // One framing fault of each kind
    phase = "framing errors";
    packet            = make_data(4'd9, 16'd2, 4, 0);
    packet.fault      = FAULT_EARLY_EOP;
    packet.fault_beat = 5'd12;
    rx_queue.push_back(packet);
    expect_data(4'd9, 16'd2, 4, 0, HOW_FORWARDED);
    packet            = make_data(4'd9, 16'd2, 4, 1);
    packet.fault      = FAULT_EXTRA_SOP;
    packet.fault_beat = 5'd20;
    rx_queue.push_back(packet);
    expect_data(4'd9, 16'd2, 4, 1, HOW_FORWARDED);
    packet       = make_data(4'd9, 16'd2, 4, 2);
    packet.fault = FAULT_STRAY_BEAT;
    rx_queue.push_back(packet);
    packet       = make_data(4'd9, 16'd2, 4, 3);
    packet.fault = FAULT_KIND;
    rx_queue.push_back(packet);
    packet        = make_parity(4'd9, 16'd2, 0, 5, 0);
    packet.fault  = FAULT_LENGTH;
    rx_queue.push_back(packet);
    packet        = make_parity(4'd9, 16'd2, 1, 1, 100);
    packet.fault  = FAULT_LENGTH;
    rx_queue.push_back(packet);
    rx_queue.push_back(make_data(4'd9, 16'd2, 4, 4));
    expect_data(4'd9, 16'd2, 4, 4, HOW_FORWARDED);

    packet            = '0;
    packet.fault      = FAULT_EARLY_EOP;
    packet.fault_beat = 5'd3;
    tx_queue.push_back(packet);
    packet.fault      = FAULT_EXTRA_SOP;
    packet.fault_beat = 5'd30;
    tx_queue.push_back(packet);
    packet.fault      = FAULT_STRAY_BEAT;
    tx_queue.push_back(packet);
    packet            = '0;
    tx_queue.push_back(packet);
    wait_quiet(300, 10000);
    apb_write(REG_CTRL, 32'h1);
    wait_tx_closed(3000);
    drain(10000);
    sb_check();
    check_tx_final();
    settle_counters();
    read_counters();
    expect_counter(0, 68, "RX_DATA");
    expect_counter(6, 6, "RX_FRAME_ERR");
    expect_counter(7, 13, "TX_DATA");
    expect_counter(8, 14, "TX_PARITY");
    expect_counter(9, 3, "TX_FRAME_ERR");

    // FREEZE holds the snapshot that APB reads
    phase = "FREEZE";
    apb_write(REG_CTRL, 32'h2);
    settle_counters();
    apb_read(REG_RX_DATA, frozen);
    rx_queue.push_back(make_data(4'd9, 16'd2, 5, 0));
    rx_queue.push_back(make_data(4'd9, 16'd2, 5, 1));
    rx_queue.push_back(make_data(4'd9, 16'd2, 5, 2));
    expect_data(4'd9, 16'd2, 5, 0, HOW_FORWARDED);
    expect_data(4'd9, 16'd2, 5, 1, HOW_FORWARDED);
    expect_data(4'd9, 16'd2, 5, 2, HOW_FORWARDED);
    drain(10000);
    sb_check();
    settle_counters();
    apb_expect(REG_RX_DATA, frozen, "RX_DATA while frozen");
    apb_expect(REG_CTRL, 32'h2, "CTRL with FREEZE");
    apb_write(REG_CTRL, 32'h0);
    settle_counters();
    apb_expect(REG_RX_DATA, frozen + 32'd3, "RX_DATA after FREEZE is cleared");

    // Group 2 retags every row of group 0 and most of its diagonals. Complete
    // equations and those without parity are no losses.
    phase = "complete equations abandoned";
    read_counters();
    counted = counters;
    for (int s = 0; s < 8; s++) begin
      if (s != 6) begin
        rx_queue.push_back(make_data(4'd9, 16'd2, s, 7));
        expect_data(4'd9, 16'd2, s, 7, HOW_FORWARDED);
      end
    end
    drain(10000);
    sb_check();
    settle_counters();
    read_counters();
    expect_counter(0, counted[0] + 7, "RX_DATA");
    expect_counter(3, counted[3], "RX_DUPLICATE");
    expect_counter(4, counted[4], "RX_STALE");
    expect_counter(5, counted[5], "RX_UNRECOVERED");

    // The last beat's flag decides whether a stream poisons its contexts
    phase = "framing errors on the last beats";
    counted = counters;
    for (int row = 1; row < 3; row++) begin
      for (int p = 0; p < 7; p++) begin
        if (p != 1) begin
          packet = make_data(4'd9, 16'd2, row, p);
          if (p == 6) begin
            packet.fault      = (row == 1) ? FAULT_EARLY_EOP : FAULT_EXTRA_SOP;
            packet.fault_beat = (row == 1) ? 5'd30 : 5'd31;
          end
          rx_queue.push_back(packet);
          expect_data(4'd9, 16'd2, row, p, HOW_FORWARDED);
        end
      end
      rx_queue.push_back(make_parity(4'd9, 16'd2, 0, row, 64));
    end
    drain(10000);
    sb_check();
    settle_counters();
    read_counters();
    expect_counter(0, counted[0] + 12, "RX_DATA");
    expect_counter(1, counted[1] + 2, "RX_PARITY");
    expect_counter(2, counted[2], "RX_RECOVERED (rows poisoned on their last beat)");
    expect_counter(6, counted[6] + 2, "RX_FRAME_ERR");
    expect_counters_steady(phase);

    summary = $sformatf("14 registers, %0d unmapped addresses, 10 counters in 5 snapshots, FREEZE and FLUSH, %0d APB accesses",
                        $size(unmapped), apb_accesses);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_randoms(seed);
    case (test_name)
      "workload":     watchdog_cycles = 120000;
      "loopback":     watchdog_cycles = 150000;
      "short":        watchdog_cycles = 150000;
      "backpressure": watchdog_cycles = 200000;
      "resets":       watchdog_cycles = 400000;
      "review":       watchdog_cycles = 250000;
      "vectors":      watchdog_cycles = 300000;
      "apb":          watchdog_cycles = 150000;
      default:        watchdog_cycles = 60000;
    endcase
    power_up();
    case (test_name)
      "workload":     test_workload();
      "loopback":     test_loopback();
      "short":        test_short();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "review":       test_review();
      "vectors":      test_vectors();
      "apb":          test_apb();
      "smoke":        test_smoke();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
