--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -78,9 +78,9 @@
   logic        config_toggle;
   logic        pass_start_toggle;
   logic        breach_clear_toggle;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_set;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_set;
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
@@ -121,7 +121,7 @@
           config_toggle <= ~config_toggle;
         end
         10'd8: begin
-          irq_enable <= pwdata[2:0];
+          irq_enable <= pwdata[3:0];
         end
         10'd10: begin
           if (pwdata[0]) begin
@@ -404,10 +404,11 @@
   );
 
   // INTERRUPTS
-  // A committed message or a dropped sample shows as a new counter value in the snapshot.
+  // A committed message, a dropped sample or a completed pass shows as a new counter value in the snapshot.
   assign irq_set[0] = core_done & (core_hold[95:64] != (core_valid ? core_copy[95:64] : 32'd0));
   assign irq_set[1] = breach_seen & ~breach_before;
   assign irq_set[2] = capture_done & (capture_hold[63:32] != (capture_valid ? capture_copy[63:32] : 32'd0));
+  assign irq_set[3] = core_done & (core_hold[191:160] != (core_valid ? core_copy[191:160] : 32'd0));
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
@@ -417,7 +418,7 @@
     end else begin
       breach_before <= breach_seen;
       if (write & (word == 10'd9)) begin
-        irq_status <= (irq_status & ~pwdata[2:0]) | irq_set;
+        irq_status <= (irq_status & ~pwdata[3:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
@@ -446,8 +447,8 @@
       10'd6:   read_value = {21'd0, sweep_span_p};
       10'd7:   read_value = {23'd0, breach_seen, 3'd0, pass_active_seen, stream_stopped, capture_stopped,
                          core_stopped, core_in_reset};
-      10'd8:   read_value = {29'd0, irq_enable};
-      10'd9:   read_value = {29'd0, irq_status};
+      10'd8:   read_value = {28'd0, irq_enable};
+      10'd9:   read_value = {28'd0, irq_status};
       10'd16:  read_value = capture_shown[31:0];
       10'd17:  read_value = capture_shown[63:32];
       10'd18:  read_value = capture_shown[95:64];
