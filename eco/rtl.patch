Release 1.3: CTRL.RES_MUTE, the residual alarm setting STATUS.MUTE, on the release 1.2 RTL.
make applies it to a copy of rtl/ with: patch -p2 from inside the copy

diff -ru a/rtl/gfc_regfile.sv b/rtl/gfc_regfile.sv
--- a/rtl/gfc_regfile.sv	2026-12-22 05:39:57.934645181 +0000
+++ b/rtl/gfc_regfile.sv	2026-12-22 05:39:58.132574074 +0000
@@ -126,6 +126,7 @@
   // --------------------------------------------------------------------------
 
   logic [6:0]  control;
+  logic        res_mute;
   logic [6:0]  irq_enable;
   logic [15:0] tap_staged;
   logic [15:0] res_limit;
@@ -165,6 +166,17 @@
     end
   end
 
+  // RES_MUTE is a spare flip-flop without a reset pin. The CTRL gate is open
+  // in reset and otherwise only for a CTRL write, so the bit loads 0 at every
+  // edge in reset and the write data at every other edge that it sees.
+  always_ff @(posedge register_clk[0]) begin
+    if (!rst_n) begin
+      res_mute <= 1'b0;
+    end else begin
+      res_mute <= write_data[7];
+    end
+  end
+
   always_ff @(posedge register_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
       irq_enable <= '0;
@@ -271,6 +283,7 @@
   // --------------------------------------------------------------------------
 
   // An event in the cycle of a clear wins, so the bit stays set
+  logic        mute_event;
   logic [6:0]  status;
   logic [6:0]  status_clear;
   logic [6:0]  status_event;
@@ -279,10 +292,11 @@
   logic [15:0] load_count;
 
   assign residual_high = power_loaded & (power_residual > res_limit);
+  assign mute_event    = ev_mute | (res_mute & residual_high);
   assign status_clear  = write_status ? write_data[6:0] : '0;
-  assign status_event  = {residual_high, ev_updated, ev_skipped, ev_spacing, ev_discarded, ev_ref_invalid, ev_mute};
+  assign status_event  = {residual_high, ev_updated, ev_skipped, ev_spacing, ev_discarded, ev_ref_invalid, mute_event};
   assign mute_latched  = status[0];
-  assign mute_restart  = status_clear[0] & status[0] & ~ev_mute;
+  assign mute_restart  = status_clear[0] & status[0] & ~mute_event;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -310,7 +324,7 @@
     read_data = '0;
     unique case (address)
       ADDRESS_ID:         read_data = {12'h6FC, 4'(LANES)};
-      ADDRESS_CTRL:       read_data = 16'(control);
+      ADDRESS_CTRL:       read_data = {8'b0, res_mute, control};
       ADDRESS_STATUS:     read_data = {6'b0, filled, busy, 1'b0, status};
       ADDRESS_IRQ_EN:     read_data = 16'(irq_enable);
       ADDRESS_DELAY:      read_data = 16'(delay);
