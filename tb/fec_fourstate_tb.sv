// ============================================================================
// fec_fourstate_tb.sv : unknown-value check of fec_top outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fec_fourstate_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Each reset is held for its minimum length unless a plusarg asks for a
  // longer one, for example to release the core after the APB side.
  real core_period_ns    = 0.741;
  real apb_period_ns     = 10.0;
  int  core_reset_cycles = 8;
  int  apb_reset_cycles  = 4;
  int  run_cycles        = 1000;
  int  limit_cycles      = 4000;
  int  report_limit      = 20;

  localparam logic [11:0] REG_CTRL     = 12'h000;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_RX_DATA  = 12'h010;
  localparam logic [11:0] REG_TX_DATA  = 12'h02C;
  localparam logic [11:0] REG_UNMAPPED = 12'h100;

  bit settings_read = 0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("limit=%d", limit_cycles));
    void'($value$plusargs("report_limit=%d", report_limit));
    settings_read = 1;
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic apb_clk    = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  initial begin
    wait (settings_read);
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // The APB clock starts off the core grid, so that no two edges coincide
  initial begin
    wait (settings_read);
    #(core_period_ns * 0.3);
    forever begin
      #(apb_period_ns / 2.0) apb_clk = 1'b1;
      #(apb_period_ns / 2.0) apb_clk = 1'b0;
    end
  end

  // Both pins fall from unknown at time 0, stay low over the set number of
  // rising edges and are released at the next falling edge.
  int core_edges        = 0;
  int apb_edges         = 0;
  bit core_released     = 0;
  bit apb_released      = 0;
  int core_release_edge = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge apb_clk)  apb_edges++;

  initial begin
    core_rst_n = 1'b0;
    wait (settings_read && core_edges == core_reset_cycles);
    @(negedge core_clk);
    core_rst_n        = 1'b1;
    core_release_edge = core_edges;
    core_released     = 1;
  end

  initial begin
    apb_rst_n = 1'b0;
    wait (settings_read && apb_edges == apb_reset_cycles);
    @(negedge apb_clk);
    apb_rst_n    = 1'b1;
    apb_released = 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every input is known from time 0
  logic          rx_in_valid  = 1'b0;
  logic          rx_in_sop    = 1'b0;
  logic          rx_in_eop    = 1'b0;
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
  logic          rx_out_ready = 1'b1;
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
  logic          tx_out_ready = 1'b1;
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
  wire  [5:0]    scan_out;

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
  // Unknown-value checks
  // ==========================================================================

  int failures         = 0;
  int unknown_count    = 0;
  int core_checks      = 0;
  int core_checks_out  = 0;
  int apb_checks       = 0;
  int apb_checks_out   = 0;
  int data_checks      = 0;
  int read_checks      = 0;
  int idle_rx_fields_x = 0;
  int idle_tx_fields_x = 0;
  int idle_data_x      = 0;
  int idle_prdata_x    = 0;
  int scan_out_x       = 0;

  task automatic fail(input string text);
    failures++;
    $display("FAIL %s", text);
  endtask

  task automatic expect_known(input string name, input logic [1023:0] value, input string domain,
                              input int edge_number);
    if ($isunknown(value)) begin
      unknown_count++;
      $display("UNKNOWN %s at %0t ps, %s edge %0d", name, $realtime, domain, edge_number);
      if (unknown_count == report_limit) begin
        fail($sformatf("run stopped at the %0dth unknown sample", report_limit));
        finish_run();
      end
    end
  endtask

  // Outputs are sampled shortly before each falling edge, once the flops
  // have settled and before the bench changes its inputs. Checks start at
  // the second edge of each clock, where a reset first clears the registers
  // of its domain.
  initial begin
    wait (settings_read);
    forever begin
      @(posedge core_clk);
      #(core_period_ns * 0.4);
      if (core_edges >= 2) begin
        core_checks++;
        if (core_released) begin
          core_checks_out++;
        end

        // Control
        expect_known("rx_in_ready",  rx_in_ready,  "core", core_edges);
        expect_known("tx_in_ready",  tx_in_ready,  "core", core_edges);
        expect_known("rx_out_valid", rx_out_valid, "core", core_edges);
        expect_known("rx_out_sop",   rx_out_sop,   "core", core_edges);
        expect_known("rx_out_eop",   rx_out_eop,   "core", core_edges);
        expect_known("tx_out_valid", tx_out_valid, "core", core_edges);
        expect_known("tx_out_sop",   tx_out_sop,   "core", core_edges);
        expect_known("tx_out_eop",   tx_out_eop,   "core", core_edges);

        // Packet fields and data, defined only on a valid beat
        if (rx_out_valid === 1'b1) begin
          data_checks++;
          expect_known("rx_out_recovered", rx_out_recovered, "core", core_edges);
          expect_known("rx_out_group",     rx_out_group,     "core", core_edges);
          expect_known("rx_out_slot",      rx_out_slot,      "core", core_edges);
          expect_known("rx_out_path",      rx_out_path,      "core", core_edges);
          expect_known("rx_out_epoch",     rx_out_epoch,     "core", core_edges);
          expect_known("rx_out_record",    rx_out_record,    "core", core_edges);
          expect_known("rx_out_data",      rx_out_data,      "core", core_edges);
        end else begin
          if ($isunknown({rx_out_recovered, rx_out_group, rx_out_slot, rx_out_path, rx_out_epoch,
                          rx_out_record})) begin
            idle_rx_fields_x++;
          end
          if ($isunknown(rx_out_data)) begin
            idle_data_x++;
          end
        end

        if (tx_out_valid === 1'b1) begin
          data_checks++;
          expect_known("tx_out_kind",   tx_out_kind,   "core", core_edges);
          expect_known("tx_out_group",  tx_out_group,  "core", core_edges);
          expect_known("tx_out_slot",   tx_out_slot,   "core", core_edges);
          expect_known("tx_out_path",   tx_out_path,   "core", core_edges);
          expect_known("tx_out_length", tx_out_length, "core", core_edges);
          expect_known("tx_out_epoch",  tx_out_epoch,  "core", core_edges);
          expect_known("tx_out_record", tx_out_record, "core", core_edges);
          expect_known("tx_out_data",   tx_out_data,   "core", core_edges);
        end else begin
          if ($isunknown({tx_out_kind, tx_out_group, tx_out_slot, tx_out_path, tx_out_length,
                          tx_out_epoch, tx_out_record})) begin
            idle_tx_fields_x++;
          end
          if ($isunknown(tx_out_data)) begin
            idle_data_x++;
          end
        end

        // Scan outputs mean nothing while scan_en is low
        if ($isunknown(scan_out)) begin
          scan_out_x++;
        end
      end
    end
  end

  initial begin
    wait (settings_read);
    forever begin
      @(posedge apb_clk);
      #(apb_period_ns * 0.4);
      if (apb_edges >= 2) begin
        apb_checks++;
        if (apb_released) begin
          apb_checks_out++;
        end
        expect_known("apb_pready",  apb_pready,  "apb", apb_edges);
        expect_known("apb_pslverr", apb_pslverr, "apb", apb_edges);

        // Read data is checked where a read completes
        if ($isunknown(apb_prdata)) begin
          idle_prdata_x++;
        end
      end
    end
  end

  // ==========================================================================
  // Output streams
  // ==========================================================================

  int rx_out_packets = 0;
  int tx_out_packets = 0;

  always @(posedge core_clk) begin
    if (rx_out_valid === 1'b1 && rx_out_ready === 1'b1 && rx_out_eop === 1'b1) begin
      rx_out_packets++;
    end
    if (tx_out_valid === 1'b1 && tx_out_ready === 1'b1 && tx_out_eop === 1'b1) begin
      tx_out_packets++;
    end
  end

  // Ready inputs follow fixed patterns, so that the output stages also hold
  always @(negedge core_clk) begin
    rx_out_ready <= (core_edges % 7) != 3;
    tx_out_ready <= (core_edges % 5) != 2;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic logic [1023:0] beat_data(input int seed, input int beat);
    logic [1023:0] data;
    for (int word = 0; word < 32; word++) begin
      data[32*word +: 32] = 32'(seed) * 32'h9e37_79b9 ^ 32'(beat << 8) ^ 32'(word);
    end
    return data;
  endfunction

  task automatic send_rx_packet();
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge core_clk);
      rx_in_valid  = 1'b1;
      rx_in_sop    = (beat == 0);
      rx_in_eop    = (beat == 31);
      rx_in_kind   = 2'd0;
      rx_in_group  = 16'd0;
      rx_in_slot   = 3'd0;
      rx_in_path   = 3'd0;
      rx_in_length = 7'd0;
      rx_in_epoch  = 4'd1;
      rx_in_record = 64'h0123_4567_89ab_cdef;
      rx_in_data   = beat_data(1, beat);
      do @(posedge core_clk); while (rx_in_ready !== 1'b1);
    end
    @(negedge core_clk);
    rx_in_valid = 1'b0;
    rx_in_sop   = 1'b0;
    rx_in_eop   = 1'b0;
  endtask

  task automatic send_tx_packet();
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge core_clk);
      tx_in_valid  = 1'b1;
      tx_in_sop    = (beat == 0);
      tx_in_eop    = (beat == 31);
      tx_in_record = 64'hfedc_ba98_7654_3210;
      tx_in_data   = beat_data(2, beat);
      do @(posedge core_clk); while (tx_in_ready !== 1'b1);
    end
    @(negedge core_clk);
    tx_in_valid = 1'b0;
    tx_in_sop   = 1'b0;
    tx_in_eop   = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!write) begin
      read_checks++;
      expect_known("apb_prdata", rdata, "apb", apb_edges);
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] read_value;
  logic        read_error;
  bit          unmapped_error;
  bit          tx_sent = 0;
  int          ready_edge = -1;

  initial begin
    wait (settings_read);

    // Guard against a run that never ends
    fork
      begin
        wait (core_edges >= limit_cycles);
        fail($sformatf("run did not complete within %0d core cycles", limit_cycles));
        finish_run();
      end
    join_none

    // Input ready rises once the core holds its first configuration
    wait (core_released && apb_released);
    wait (rx_in_ready === 1'b1 && tx_in_ready === 1'b1);
    ready_edge = core_edges;

    // One packet each way, register reads, then FLUSH closes the one-packet
    // group, so that tx_out also carries its row and diagonal parity.
    fork
      send_rx_packet();
      begin
        send_tx_packet();
        tx_sent = 1;
      end
      begin
        apb_access(1'b0, REG_STATUS, '0, read_value, read_error);
        apb_access(1'b0, REG_RX_DATA, '0, read_value, read_error);
        apb_access(1'b0, REG_TX_DATA, '0, read_value, read_error);
        apb_access(1'b0, REG_UNMAPPED, '0, read_value, read_error);
        unmapped_error = (read_error === 1'b1);
        wait (tx_sent);
        apb_access(1'b1, REG_CTRL, 32'h1, read_value, read_error);
      end
    join

    wait (rx_out_packets >= 1 && tx_out_packets >= 3);
    wait (core_edges >= core_release_edge + run_cycles);

    if (!unmapped_error) begin
      fail("read of an unmapped address gave no pslverr");
    end
    finish_run();
  end

  task automatic finish_run();
    if (rx_out_packets != 1) begin
      fail($sformatf("%0d packets on rx_out, 1 expected", rx_out_packets));
    end
    if (tx_out_packets != 3) begin
      fail($sformatf("%0d packets on tx_out, 3 expected", tx_out_packets));
    end

    $display("CHECKED resets held for %0d core and %0d APB cycles", core_reset_cycles, apb_reset_cycles);
    $display("CHECKED core outputs at %0d edges (%0d after reset), APB outputs at %0d edges (%0d after reset)",
             core_checks, core_checks_out, apb_checks, apb_checks_out);
    $display("CHECKED %0d valid output beats, %0d completed reads, input ready high at core edge %0d",
             data_checks, read_checks, ready_edge);
    $display("CHECKED packets rx_out %0d, tx_out %0d", rx_out_packets, tx_out_packets);
    $display("NOTE unknown where allowed: rx_out fields %0d, tx_out fields %0d, data %0d, prdata %0d, scan_out %0d samples",
             idle_rx_fields_x, idle_tx_fields_x, idle_data_x, idle_prdata_x, scan_out_x);

    if (unknown_count != 0 || failures != 0) begin
      $display("FOURSTATE FAIL: %0d unknown samples, %0d other failures", unknown_count, failures);
      $error("four-state check failed");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  endtask

endmodule
