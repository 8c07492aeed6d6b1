--- a/rtl/mti_regs.sv
+++ b/rtl/mti_regs.sv
@@ -44,7 +44,7 @@
   input  logic        status_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_4901;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_4902;
 
   // word addresses
   localparam logic [9:0] ADDR_ID        = 10'd0;
@@ -125,6 +125,8 @@
   assign commit   = write_ok & (word == ADDR_CONTROL) & apb_pwdata[0];
 
   // read data
+  // the status words read zero from the first cycle in which CORE_RESET reads 1, since the registers
+  // behind them are cleared only at the edge after it.
   always_comb begin
     case (word)
       ADDR_ID:        read_value = ID_VALUE;
@@ -133,7 +135,7 @@
       ADDR_THRESHOLD: read_value = {15'd0, master_threshold};
       ADDR_BURST:     read_value = {19'd0, master_fallback_e, 3'd0, master_validate_n};
       ADDR_ESTIMATE:  read_value = {22'd0, master_avg_shift, master_smooth_k};
-      ADDR_STATUS:    read_value = {20'd0, sticky, 5'd0, core_ready, snap_pending | settings_busy | core_in_reset, core_in_reset};
+      ADDR_STATUS:    read_value = {20'd0, sticky, 5'd0, core_ready & ~core_in_reset, snap_pending | settings_busy | core_in_reset, core_in_reset};
       ADDR_SWEEPS:    read_value = {16'd0, sweeps};
       ADDR_MISSED:    read_value = {16'd0, missed};
       ADDR_EARLY:     read_value = {16'd0, early};
@@ -143,6 +145,9 @@
       ADDR_PHASOR:    read_value = {4'd0, phasor_q, 4'd0, phasor_i};
       default:        read_value = 32'd0;
     endcase
+    if (core_in_reset && word >= ADDR_SWEEPS) begin
+      read_value = 32'd0;
+    end
   end
 
   // apb response
