Release 1.1: residual alarm (RES_LIMIT, STATUS.RES_HIGH, IRQ_EN bit 6) on the release 1.0 RTL.
make applies it to a copy of rtl/ with: patch -p1

--- a/rtl/gfc.sv
+++ b/rtl/gfc.sv
@@ -128,6 +128,7 @@
   logic         load_done;
   logic [15:0]  power_in;
   logic [15:0]  power_residual;
+  logic         power_loaded;
   logic [10:0]  clip_count;
 
   // Header path
@@ -184,6 +185,7 @@
     .irq_level      (irq_level),
     .power_in       (power_in),
     .power_residual (power_residual),
+    .power_loaded   (power_loaded),
     .clip_count     (clip_count)
   );
 
@@ -370,6 +372,7 @@
     .mute_trip      (mute_trip),
     .power_in       (power_in),
     .power_residual (power_residual),
+    .power_loaded   (power_loaded),
     .clip_count     (clip_count)
   );
 
--- a/rtl/gfc_monitor.sv
+++ b/rtl/gfc_monitor.sv
@@ -25,6 +25,7 @@
 
   output logic [15:0] power_in,
   output logic [15:0] power_residual,
+  output logic        power_loaded,
   output logic [10:0] clip_count
 );
 
@@ -167,11 +168,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       window_done    <= 1'b0;
+      power_loaded   <= 1'b0;
       power_in       <= '0;
       power_residual <= '0;
       clip_count     <= '0;
     end else begin
-      window_done <= slot_phase[5] & window_last;
+      window_done  <= slot_phase[5] & window_last;
+      power_loaded <= window_done;
       if (window_done) begin
         power_in       <= (sum_input[33:17] > 17'd65535) ? 16'hFFFF : sum_input[32:17];
         power_residual <= (sum_residual[35:17] > 19'd65535) ? 16'hFFFF : sum_residual[32:17];
--- a/rtl/gfc_regfile.sv
+++ b/rtl/gfc_regfile.sv
@@ -53,6 +53,7 @@
   // Monitor
   input  logic [15:0]  power_in,
   input  logic [15:0]  power_residual,
+  input  logic         power_loaded,
   input  logic [10:0]  clip_count
 );
 
@@ -80,6 +81,7 @@
   localparam logic [7:0] ADDRESS_CLIP_COUNT = 8'h12;
   localparam logic [7:0] ADDRESS_EST_COUNT  = 8'h13;
   localparam logic [7:0] ADDRESS_LOAD_COUNT = 8'h14;
+  localparam logic [7:0] ADDRESS_RES_LIMIT  = 8'h15;
   localparam logic [3:0] ADDRESS_PULSE      = 4'h2;
 
   // Donor pulse correlation at lags 4 to 19, 15 fractional bits
@@ -101,6 +103,7 @@
   logic write_tap_i;
   logic write_tap_q;
   logic write_pulse;
+  logic write_res_limit;
 
   assign write_ctrl       = write_strobe && address == ADDRESS_CTRL;
   assign write_cmd        = write_strobe && address == ADDRESS_CMD;
@@ -115,14 +118,16 @@
   assign write_tap_i      = write_strobe && address == ADDRESS_TAP_I;
   assign write_tap_q      = write_strobe && address == ADDRESS_TAP_Q;
   assign write_pulse      = write_strobe && address[7:4] == ADDRESS_PULSE;
+  assign write_res_limit  = write_strobe && address == ADDRESS_RES_LIMIT;
 
   // --------------------------------------------------------------------------
   // Control registers
   // --------------------------------------------------------------------------
 
   logic [6:0]  control;
-  logic [5:0]  irq_enable;
+  logic [6:0]  irq_enable;
   logic [15:0] tap_staged;
+  logic [15:0] res_limit;
 
   assign cancel_enable = control[0];
   assign est_enable    = control[1];
@@ -141,12 +146,13 @@
       pn_next     <= 10'd1;
       tap_index   <= '0;
       tap_staged  <= '0;
+      res_limit   <= 16'hFFFF;
     end else begin
       if (write_ctrl) begin
         control <= write_data[6:0];
       end
       if (write_irq_enable) begin
-        irq_enable <= write_data[5:0];
+        irq_enable <= write_data[6:0];
       end
       if (write_delay) begin
         delay <= (write_data[7:0] < 8'd4) ? 8'd4 : write_data[7:0];
@@ -169,6 +175,9 @@
       if (write_tap_i) begin
         tap_staged <= write_data;
       end
+      if (write_res_limit) begin
+        res_limit <= write_data;
+      end
     end
   end
 
@@ -193,16 +202,18 @@
   // --------------------------------------------------------------------------
 
   // An event in the cycle of a clear wins, so the bit stays set
-  logic [5:0]  status;
-  logic [5:0]  status_clear;
-  logic [5:0]  status_event;
+  logic [6:0]  status;
+  logic [6:0]  status_clear;
+  logic [6:0]  status_event;
+  logic        residual_high;
   logic [15:0] est_count;
   logic [15:0] load_count;
 
-  assign status_clear = write_status ? write_data[5:0] : '0;
-  assign status_event = {ev_updated, ev_skipped, ev_spacing, ev_discarded, ev_ref_invalid, ev_mute};
-  assign mute_latched = status[0];
-  assign mute_restart = status_clear[0] & status[0] & ~ev_mute;
+  assign residual_high = power_loaded & (power_residual > res_limit);
+  assign status_clear  = write_status ? write_data[6:0] : '0;
+  assign status_event  = {residual_high, ev_updated, ev_skipped, ev_spacing, ev_discarded, ev_ref_invalid, ev_mute};
+  assign mute_latched  = status[0];
+  assign mute_restart  = status_clear[0] & status[0] & ~ev_mute;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -231,7 +242,7 @@
     unique case (address)
       ADDRESS_ID:         read_data = {12'h6FC, 4'(LANES)};
       ADDRESS_CTRL:       read_data = 16'(control);
-      ADDRESS_STATUS:     read_data = {6'b0, filled, busy, 2'b0, status};
+      ADDRESS_STATUS:     read_data = {6'b0, filled, busy, 1'b0, status};
       ADDRESS_IRQ_EN:     read_data = 16'(irq_enable);
       ADDRESS_DELAY:      read_data = 16'(delay);
       ADDRESS_GAIN_I:     read_data = gain_i;
@@ -248,6 +259,7 @@
       ADDRESS_CLIP_COUNT: read_data = 16'(clip_count);
       ADDRESS_EST_COUNT:  read_data = est_count;
       ADDRESS_LOAD_COUNT: read_data = load_count;
+      ADDRESS_RES_LIMIT:  read_data = res_limit;
       default: begin
         for (int i = 0; i < 16; i++) begin
           if (address == {ADDRESS_PULSE, 4'(i)}) begin
