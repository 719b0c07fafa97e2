--- a/rtl/ais_pkg.sv
+++ b/rtl/ais_pkg.sv
@@ -33,6 +33,6 @@
   localparam logic [31:0] ABORT_WORD = 32'h8000_0000;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h4149_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4149_5321;
 
 endpackage
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -78,9 +78,9 @@
   logic        config_toggle;
   logic        pass_start_toggle;
   logic        breach_clear_toggle;
-  logic [3:0]  irq_enable;
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_set;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_set;
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
@@ -121,7 +121,7 @@
           config_toggle <= ~config_toggle;
         end
         10'd8: begin
-          irq_enable <= pwdata[3:0];
+          irq_enable <= pwdata[4:0];
         end
         10'd10: begin
           if (pwdata[0]) begin
@@ -386,6 +386,7 @@
 
   // STATUS LEVELS
   logic pass_active_seen;
+  logic pass_active_before;
   logic breach_seen;
   logic breach_before;
 
@@ -405,20 +406,25 @@
 
   // INTERRUPTS
   // A committed message, a dropped sample or a completed pass shows as a new counter value in the snapshot.
+  // A pass start is the rise of the pclk copy of pass_active, which the scheduler holds low between passes
+  // for longer than a pclk period.
   assign irq_set[0] = core_done & (core_hold[95:64] != (core_valid ? core_copy[95:64] : 32'd0));
   assign irq_set[1] = breach_seen & ~breach_before;
   assign irq_set[2] = capture_done & (capture_hold[63:32] != (capture_valid ? capture_copy[63:32] : 32'd0));
   assign irq_set[3] = core_done & (core_hold[191:160] != (core_valid ? core_copy[191:160] : 32'd0));
+  assign irq_set[4] = pass_active_seen & ~pass_active_before;
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
       breach_before <= 1'b0;
+      pass_active_before <= 1'b0;
       irq_status <= '0;
       irq <= 1'b0;
     end else begin
       breach_before <= breach_seen;
+      pass_active_before <= pass_active_seen;
       if (write & (word == 10'd9)) begin
-        irq_status <= (irq_status & ~pwdata[3:0]) | irq_set;
+        irq_status <= (irq_status & ~pwdata[4:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
@@ -447,8 +453,8 @@
       10'd6:   read_value = {21'd0, sweep_span_p};
       10'd7:   read_value = {23'd0, breach_seen, 3'd0, pass_active_seen, stream_stopped, capture_stopped,
                          core_stopped, core_in_reset};
-      10'd8:   read_value = {28'd0, irq_enable};
-      10'd9:   read_value = {28'd0, irq_status};
+      10'd8:   read_value = {27'd0, irq_enable};
+      10'd9:   read_value = {27'd0, irq_status};
       10'd16:  read_value = capture_shown[31:0];
       10'd17:  read_value = capture_shown[63:32];
       10'd18:  read_value = capture_shown[95:64];
--- a/rtl/pass_scheduler.sv
+++ b/rtl/pass_scheduler.sv
@@ -138,9 +138,14 @@
   logic        time_a_lsb;
   logic        pass_request;
   logic        pass_begin;
+  logic [1:0]  pass_active_delayed;
+  logic        pass_gap_done;
 
+  // A pass waits until pass_active has been low for four cycles, so that the APB domain's copy sees every gap
+  // between passes, back-to-back ones included.
+  assign pass_gap_done = ~pass_active & ~pass_active_delayed[0] & ~pass_active_delayed[1];
   assign pass_request = start_pending | (cfg_run & (samples_since_start >= cfg_pass_interval));
-  assign pass_begin = (state == S_IDLE) & pass_request & ~stop_request;
+  assign pass_begin = (state == S_IDLE) & pass_request & ~stop_request & pass_gap_done;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -673,8 +678,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pass_active <= 1'b0;
+      pass_active_delayed <= '0;
     end else begin
       pass_active <= in_pass;
+      pass_active_delayed <= {pass_active_delayed[0], pass_active};
     end
   end
 
