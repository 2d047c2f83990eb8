diff -ruN a/rtl/top/fec_apb_regs.sv b/rtl/top/fec_apb_regs.sv
--- a/rtl/top/fec_apb_regs.sv
+++ b/rtl/top/fec_apb_regs.sv
@@ -20,6 +20,8 @@
   output logic [23:0]   dec_timeout_reg,
   output logic          freeze,
   output logic          flush_request,
+  output logic          clear_request,
+  input  logic          clear_busy,
 
   input  logic [319:0]  snapshot_counters,
   input  logic [3:0]    status_enc_epoch,
@@ -60,15 +62,18 @@
     if (!rst_n) begin
       freeze          <= 1'b0;
       flush_request   <= 1'b0;
+      clear_request   <= 1'b0;
       enc_timeout_reg <= ENC_TIMEOUT_RESET;
       dec_timeout_reg <= DEC_TIMEOUT_RESET;
     end else begin
       flush_request <= 1'b0;
+      clear_request <= 1'b0;
       if (write_access) begin
         case (paddr)
           ADDR_CTRL: begin
             flush_request <= pwdata[0];
             freeze        <= pwdata[1];
+            clear_request <= pwdata[2];
           end
           ADDR_ENC_TIMEOUT: begin
             enc_timeout_reg <= pwdata[23:0];
@@ -94,7 +99,8 @@
       ADDR_ENC_TIMEOUT: read_data = {8'd0, enc_timeout_reg};
       ADDR_DEC_TIMEOUT: read_data = {8'd0, dec_timeout_reg};
       ADDR_STATUS:      read_data = {19'd0, status_dec_epoch_valid, status_dec_epoch,
-                                     3'd0, status_configured, status_enc_epoch};
+                                     2'd0, clear_request | clear_busy, status_configured,
+                                     status_enc_epoch};
       default: begin
         for (int i = 0; i < 10; i++) begin
           if (paddr == ADDR_COUNTER_LO + 12'(4 * i)) begin
diff -ruN a/rtl/top/fec_cfg_cdc.sv b/rtl/top/fec_cfg_cdc.sv
--- a/rtl/top/fec_cfg_cdc.sv
+++ b/rtl/top/fec_cfg_cdc.sv
@@ -16,6 +16,7 @@
   output logic [23:0]   dec_timeout,
   output logic [3:0]    enc_epoch,
   output logic          flush,
+  output logic          counter_clear,
 
   // APB side
   input  logic          apb_clk,
@@ -23,7 +24,9 @@
   input  logic [23:0]   enc_timeout_reg,
   input  logic [23:0]   dec_timeout_reg,
   input  logic          flush_request,
+  input  logic          clear_request,
   input  logic          freeze,
+  output logic          clear_busy,
   output logic [319:0]  snapshot_counters,
   output logic [3:0]    status_enc_epoch,
   output logic          status_configured,
@@ -43,12 +46,14 @@
   logic         snap_hold_cfg_valid;
   logic         snap_hold_restart;
   logic [1:0]   snap_hold_flush_seen;
+  logic         snap_hold_clear_seen;
   logic         snap_hold_valid;
 
   // APB to core, stable while ack is high
   logic [23:0]  cfg_hold_enc_timeout;
   logic [23:0]  cfg_hold_dec_timeout;
   logic [1:0]   cfg_hold_flush_seq;
+  logic         cfg_hold_clear_seq;
   logic [3:0]   cfg_hold_epoch;
   logic         cfg_hold_fresh;
 
@@ -65,6 +70,8 @@
   logic       restart_pending_q;
   logic       first_capture_q;
   logic [1:0] flush_seen_q;
+  logic       clear_seen_q;
+  logic       clear_armed_q;
 
   fec_sync u_ack_sync (
     .clk (core_clk),
@@ -97,6 +104,8 @@
       restart_pending_q <= 1'b1;
       first_capture_q   <= 1'b1;
       flush_seen_q      <= '0;
+      clear_seen_q      <= 1'b0;
+      clear_armed_q     <= 1'b0;
     end else begin
       flush <= 1'b0;
       if (capture) begin
@@ -107,15 +116,26 @@
         if (!first_capture_q && (cfg_hold_flush_seq != flush_seen_q)) begin
           flush <= 1'b1;
         end
+        clear_seen_q <= cfg_hold_clear_seq;
+        if (!first_capture_q && (cfg_hold_clear_seq != clear_seen_q)) begin
+          clear_armed_q <= 1'b1;
+        end
         if (cfg_hold_fresh && snap_hold_valid) begin
           enc_epoch         <= cfg_hold_epoch;
           restart_pending_q <= 1'b0;
           cfg_valid         <= 1'b1;
         end
       end
+      if (reload) begin
+        clear_armed_q <= 1'b0;
+      end
     end
   end
 
+  // The counters clear at the edge that reloads the snapshot, so that the
+  // snapshot holds every event before the clear.
+  assign counter_clear = reload & clear_armed_q;
+
   // Snapshot reload
   logic snap_gclk;
 
@@ -134,6 +154,7 @@
     snap_hold_cfg_valid       <= cfg_valid;
     snap_hold_restart         <= restart_pending_q;
     snap_hold_flush_seen      <= flush_seen_q;
+    snap_hold_clear_seen      <= clear_seen_q;
   end
 
   // The only crossing bit with a reset. A core reset clears it at any
@@ -157,6 +178,8 @@
   logic [3:0] epoch_q;
   logic [3:0] epoch_next;
   logic       flush_pending_q;
+  logic       clear_pending_q;
+  logic       clear_wait_q;
 
   fec_sync u_req_sync (
     .clk (apb_clk),
@@ -193,6 +216,8 @@
     if (!apb_rst_n) begin
       epoch_q                <= '0;
       flush_pending_q        <= 1'b0;
+      clear_pending_q        <= 1'b0;
+      clear_wait_q           <= 1'b0;
       status_configured      <= 1'b0;
       status_dec_epoch       <= '0;
       status_dec_epoch_valid <= 1'b0;
@@ -202,6 +227,15 @@
       end else if (sample && snap_hold_valid) begin
         flush_pending_q <= 1'b0;
       end
+      // A CLEAR written while one is pending or on its way joins it
+      if (clear_request && !clear_busy) begin
+        clear_pending_q <= 1'b1;
+      end else if (sample && snap_hold_valid) begin
+        clear_pending_q <= 1'b0;
+      end
+      if (sample && snap_hold_valid) begin
+        clear_wait_q <= clear_pending_q;
+      end
       if (sample) begin
         epoch_q <= epoch_next;
         if (snap_hold_valid) begin
@@ -214,6 +248,7 @@
   end
 
   assign status_enc_epoch = epoch_q;
+  assign clear_busy       = clear_pending_q | clear_wait_q;
 
   // Configuration hold. The flush number is the core's last seen one,
   // advanced by one when a flush is pending, so an APB reset never flushes.
@@ -233,16 +268,19 @@
     cfg_hold_fresh       <= fresh;
     if (snap_hold_valid) begin
       cfg_hold_flush_seq <= snap_hold_flush_seen + {1'b0, flush_pending_q};
+      cfg_hold_clear_seq <= snap_hold_clear_seen ^ clear_pending_q;
     end else begin
       cfg_hold_flush_seq <= 2'd0;
+      cfg_hold_clear_seq <= 1'b0;
     end
   end
 
-  // Counter copy seen by the registers
+  // Counter copy seen by the registers. The snapshot that returns after a
+  // clear was sent is loaded even while FREEZE holds the copy.
   logic copy_en;
   logic copy_gclk;
 
-  assign copy_en = (sample & snap_hold_valid & ~freeze) | ~apb_rst_n;
+  assign copy_en = (sample & snap_hold_valid & (~freeze | clear_wait_q)) | ~apb_rst_n;
 
   fec_icg u_copy_gate (
     .clk     (apb_clk),
diff -ruN a/rtl/top/fec_counters.sv b/rtl/top/fec_counters.sv
--- a/rtl/top/fec_counters.sv
+++ b/rtl/top/fec_counters.sv
@@ -5,6 +5,7 @@
 module fec_counters (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          clear,
 
   input  logic          cnt_rx_data,
   input  logic          cnt_rx_parity,
@@ -47,7 +48,8 @@
   end
 
   // The upper half loads a value computed one cycle ahead, so a step is
-  // never slower than a 16-bit increment.
+  // never slower than a 16-bit increment. A clear keeps the event of its own
+  // edge, which the snapshot taken at that edge does not hold.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic [15:0] low_q;
     logic [15:0] high_q;
@@ -58,6 +60,10 @@
         low_q       <= '0;
         high_q      <= '0;
         high_next_q <= 16'd1;
+      end else if (clear) begin
+        low_q       <= {15'd0, event_q[i]};
+        high_q      <= '0;
+        high_next_q <= 16'd1;
       end else begin
         high_next_q <= high_q + 16'd1;
         if (event_q[i]) begin
diff -ruN a/rtl/top/fec_top.sv b/rtl/top/fec_top.sv
--- a/rtl/top/fec_top.sv
+++ b/rtl/top/fec_top.sv
@@ -118,6 +118,9 @@
   logic [23:0]   dec_timeout_reg;
   logic          freeze;
   logic          flush_request;
+  logic          clear_request;
+  logic          clear_busy;
+  logic          counter_clear;
   logic [319:0]  counter_values;
   logic [319:0]  snapshot_counters;
   logic [3:0]    status_enc_epoch;
@@ -150,12 +153,15 @@
     .dec_timeout            (dec_timeout),
     .enc_epoch              (enc_epoch),
     .flush                  (flush),
+    .counter_clear          (counter_clear),
     .apb_clk                (apb_clk),
     .apb_rst_n              (apb_rst_n_sync),
     .enc_timeout_reg        (enc_timeout_reg),
     .dec_timeout_reg        (dec_timeout_reg),
     .flush_request          (flush_request),
+    .clear_request          (clear_request),
     .freeze                 (freeze),
+    .clear_busy             (clear_busy),
     .snapshot_counters      (snapshot_counters),
     .status_enc_epoch       (status_enc_epoch),
     .status_configured      (status_configured),
@@ -177,6 +183,8 @@
     .dec_timeout_reg        (dec_timeout_reg),
     .freeze                 (freeze),
     .flush_request          (flush_request),
+    .clear_request          (clear_request),
+    .clear_busy             (clear_busy),
     .snapshot_counters      (snapshot_counters),
     .status_enc_epoch       (status_enc_epoch),
     .status_configured      (status_configured),
@@ -189,6 +197,7 @@
   fec_counters u_counters (
     .clk                (core_clk),
     .rst_n              (core_rst_n_sync),
+    .clear              (counter_clear),
     .cnt_rx_data        (cnt_rx_data),
     .cnt_rx_parity      (cnt_rx_parity),
     .cnt_rx_recovered   (cnt_rx_recovered),
