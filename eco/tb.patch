--- a/tb/dronne_ais_tb_pkg.sv
+++ b/tb/dronne_ais_tb_pkg.sv
@@ -49,8 +49,8 @@
   localparam logic [11:0] WRITE_POS = 12'h078;
 
   // RELEASE IDENTITY
-  localparam logic [31:0] ID_VALUE = 32'h4149_5301;
-  localparam int IRQ_BITS = 4;              // implemented bits of IRQ_ENABLE and IRQ_STATUS
+  localparam logic [31:0] ID_VALUE = 32'h4149_5321;
+  localparam int IRQ_BITS = 5;              // implemented bits of IRQ_ENABLE and IRQ_STATUS
   localparam logic [31:0] IRQ_MASK = 32'((64'h1 << IRQ_BITS) - 1);
 
   localparam logic [31:0] ABORT_WORD = 32'h8000_0000;
@@ -68,6 +68,8 @@
   localparam int IRQ_BREACH = 1;
   localparam int IRQ_DROPPED = 2;
   localparam int IRQ_PASS = 3;
+  localparam int IRQ_STARTED = 4;
+  localparam logic [31:0] STARTED_BIT = 32'h10;
 
   // PASS INTERRUPT BOUNDS IN PCLK CYCLES
   localparam int PASS_STATUS_BOUND = 9;     // from the fall of STATUS bit 4
--- a/tb/dronne_ais_tests.sv
+++ b/tb/dronne_ais_tests.sv
@@ -109,7 +109,8 @@
   function automatic bit known_test(input string name);
     return name inside {"workload", "resets", "reset_alone", "reset_min", "apb", "backpressure", "collisions",
                         "outer_lane", "l1_l2", "stops", "full_buffer", "traffic", "core_stop_long",
-                        "core_reset_pass_end", "apb_reset_stop", "apb_reset_start", "last_offset", "doppler_ramp"};
+                        "core_reset_pass_end", "apb_reset_stop", "apb_reset_start", "last_offset", "doppler_ramp",
+                        "irq_started", "back_to_back", "started_resets"};
   endfunction
 
   // A later test of the list gets the bench's idle settings and a seed of its own before its power-on reset.
@@ -340,6 +341,42 @@
   end
 
   initial begin
+    int position;
+    @(run_begin);
+    position = test_position("irq_started");
+    if (position >= 0) begin
+      wait (test_turn == position);
+      begin_test();
+      run_irq_started();
+      end_test();
+    end
+  end
+
+  initial begin
+    int position;
+    @(run_begin);
+    position = test_position("back_to_back");
+    if (position >= 0) begin
+      wait (test_turn == position);
+      begin_test();
+      run_back_to_back();
+      end_test();
+    end
+  end
+
+  initial begin
+    int position;
+    @(run_begin);
+    position = test_position("started_resets");
+    if (position >= 0) begin
+      wait (test_turn == position);
+      begin_test();
+      run_started_resets();
+      end_test();
+    end
+  end
+
+  initial begin
     @(run_begin);
     if (test_list.size() == 0) begin
       fail("no test named");
@@ -4530,4 +4567,339 @@
     end
   end
 
+  // PASS-STARTED INTERRUPT
+  // Bit 4 of IRQ_STATUS is set at the pclk edge after the one at which STATUS bit 4 rises, and irq follows at the
+  // next edge. STATUS is polled at every second edge, and a read whose access phase opens at edge N shows the level
+  // left by edge N-1, so the first read that shows bit 4 high at N places the rise at N-2 or N-1, and irq must rise
+  // at N or N+1. Every second round starts polling one edge later, so that the rise meets both read phases.
+  localparam int STARTED_ROUNDS = 8;
+
+  task automatic clear_started_bit();
+    write_register(IRQ_STATUS, STARTED_BIT);
+    wait_pclk(2);
+    irq_high_edge = -1;
+  endtask
+
+  // Starts a pass over the short buffer and times bit 4 by irq, with bit 4 alone enabled.
+  task automatic time_started_bit(input int round);
+    logic [31:0] data;
+    logic [31:0] passes;
+    longint start_edge;
+    longint read_edge;
+    bit found;
+    int reads;
+    clear_started_bit();
+    read_register(PASS_COUNT, passes);
+    if (round % 2 == 1) begin
+      wait_pclk(1);
+    end
+    start_pass(start_edge);
+    dronne_ais_tb.u_apb.poll(STATUS, STATUS_PASS_ACTIVE, 1'b1, 200, data, found, reads);
+    read_edge = dronne_ais_tb.u_apb.access_edge;
+    if (!found || reads < 2) begin
+      fail($sformatf("pass %0d: STATUS bit 4 rise not bracketed (%0d reads)", round, reads));
+      return;
+    end
+    wait_pclk(4);
+    if (irq_high_edge < 0) begin
+      fail($sformatf("pass %0d: irq did not rise with bit 4 enabled", round));
+    end else if (irq_high_edge > read_edge + 1 || irq_high_edge < read_edge) begin
+      fail($sformatf("pass %0d: STATUS bit 4 first read high at edge %0d, irq rose at %0d, expected %0d or %0d", round,
+                     read_edge, irq_high_edge, read_edge, read_edge + 1));
+    end
+    check_register(IRQ_STATUS, STARTED_BIT, STARTED_BIT, $sformatf("pass %0d: IRQ_STATUS bit 4", round));
+    wait_register_at_least(PASS_COUNT, passes + 1, 50_000.0, "short pass", data);
+  endtask
+
+  task automatic run_irq_started();
+    logic [31:0] data;
+    logic [31:0] passes;
+    logic [31:0] status;
+    longint start_edge;
+    longint clear_edge;
+    int delay;
+    int earliest;
+    int latest;
+    int early;
+    int hits;
+    int late;
+    int lost;
+    watchdog_ns = 1_000_000.0;
+    power_on();
+
+    // Identity, reset values and reserved bits
+    check_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    check_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
+    check_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
+    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
+    check_register(IRQ_ENABLE, IRQ_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE after writing all ones");
+    write_register(IRQ_STATUS, 32'hFFFF_FFFF);
+    check_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after writing all ones");
+    write_register(IRQ_ENABLE, STARTED_BIT);
+    write_register(CORR_THRESHOLD, 32'h3_FFFF);
+    fill_channel_a(SHORT_PASS_SAMPLES);
+
+    // Set timing, and sticky through the pass end
+    for (int round = 0; round < STARTED_ROUNDS; round++) begin
+      time_started_bit(round);
+    end
+    wait_pclk(40);
+    read_register(IRQ_STATUS, status);
+    if (status[IRQ_STARTED] !== 1'b1 || !dronne_ais_tb.irq || (status & ~IRQ_MASK) != 0) begin
+      fail($sformatf("IRQ_STATUS %08h, irq %b 40 cycles after the pass that set bit 4", status, dronne_ais_tb.irq));
+    end
+
+    // Write 1 to clear, and irq from bit 4 alone
+    write_register(IRQ_STATUS, 32'h0);
+    write_register(IRQ_STATUS, ~STARTED_BIT);
+    check_register(IRQ_STATUS, STARTED_BIT, 32'hFFFF_FFFF, "IRQ_STATUS after writes of 0 and of 1 to every other bit");
+    write_register(IRQ_ENABLE, IRQ_MASK & ~STARTED_BIT);
+    wait_pclk(2);
+    if (dronne_ais_tb.irq) begin
+      fail("irq high with bit 4 set and every other bit enabled");
+    end
+    write_register(IRQ_ENABLE, STARTED_BIT);
+    wait_pclk(2);
+    if (!dronne_ais_tb.irq) begin
+      fail("irq low with bit 4 set and enabled");
+    end
+    write_register(IRQ_STATUS, STARTED_BIT);
+    check_register(IRQ_STATUS, 32'h0, STARTED_BIT, "IRQ_STATUS after writing 1 to bit 4");
+    wait_pclk(2);
+    if (dronne_ais_tb.irq) begin
+      fail("irq high after bit 4 was cleared");
+    end
+
+    // A clearing write in the cycle of the event leaves the bit set
+    // The spread of the set edge from the PASS_START edge is measured first, as in the sweep of bit 3.
+    earliest = 1 << 30;
+    latest = 0;
+    for (int index = 0; index < 6; index++) begin
+      clear_started_bit();
+      wait_pclk(random_range(0, 15));
+      start_pass(start_edge);
+      wait_completion(start_edge, clear_edge);
+      if (clear_edge < 0) begin
+        return;
+      end
+      delay = int'(clear_edge - start_edge);
+      earliest = delay < earliest ? delay : earliest;
+      latest = delay > latest ? delay : latest;
+      wait_pclk(120);
+    end
+    note($sformatf("bit 4 set %0d to %0d cycles after PASS_START", earliest, latest));
+    early = 0;
+    hits = 0;
+    late = 0;
+    lost = 0;
+    for (int round = 0; round < 6 && hits + lost < 3; round++) begin
+      for (int offset = earliest - 1; offset <= latest + 1; offset++) begin
+        clear_started_bit();
+        read_register(PASS_COUNT, passes);
+        wait_pclk(random_range(0, 15));
+        start_pass(start_edge);
+        wait_pclk(offset - 3);
+        write_register(IRQ_STATUS, STARTED_BIT);
+        clear_edge = dronne_ais_tb.u_apb.access_edge + 1;
+        wait_pclk(20);
+        read_register(IRQ_STATUS, status);
+        if (irq_high_edge < 0) begin
+          lost++;
+          fail($sformatf("pass start lost to the clearing write at edge %0d: IRQ_STATUS %08h, irq never rose", clear_edge,
+                         status));
+        end else if (irq_high_edge == clear_edge + 1) begin
+          hits++;
+          if (!status[IRQ_STARTED]) begin
+            fail($sformatf("bit 4 set at the edge of the clearing write %0d and cleared", clear_edge));
+          end
+        end else if (irq_high_edge <= clear_edge) begin
+          early++;
+          if (status[IRQ_STARTED]) begin
+            fail($sformatf("bit 4 set at edge %0d, before the clearing write at %0d, still set", irq_high_edge - 1,
+                           clear_edge));
+          end
+        end else begin
+          late++;
+          if (!status[IRQ_STARTED]) begin
+            fail($sformatf("bit 4 set at edge %0d, after the clearing write at %0d, not kept", irq_high_edge - 1,
+                           clear_edge));
+          end
+        end
+        wait_register_at_least(PASS_COUNT, passes + 1, 50_000.0, "pass of the clearing sweep", data);
+      end
+    end
+    note($sformatf("clearing sweep of bit 4: start before the write %0d, in its cycle %0d, after %0d, lost %0d", early,
+                   hits, late, lost));
+    if (hits + lost == 0) begin
+      fail("no clearing write met a pass start in its cycle");
+    end
+    write_register(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // BACK-TO-BACK PASSES
+  // Passes that follow straight on each other, by a PASS_START written during a pass and by a PASS_INTERVAL shorter
+  // than a pass. Bit 4 is cleared as soon as each pass has set it, so every later pass start must set it again,
+  // which it does only if the pclk copy of STATUS bit 4 saw the gap. Bit 3 of one pass and bit 4 of the next may come
+  // in either order, so the count of passes is taken only once the chain has ended.
+  localparam int CHAIN_PASSES = 8;
+
+  task automatic chain_of_passes(input bit by_interval);
+    logic [31:0] data;
+    logic [31:0] passes;
+    logic [31:0] status;
+    string route;
+    bit found;
+    int reads;
+    int sets;
+    route = by_interval ? "PASS_INTERVAL shorter than a pass" : "PASS_START written during a pass";
+    read_register(PASS_COUNT, passes);
+    write_register(IRQ_STATUS, IRQ_MASK);
+    sets = 0;
+    if (by_interval) begin
+      write_register(PASS_INTERVAL, 32'h1);
+      random_traffic(10);
+      dronne_ais_tb.u_samples.channel_filter = 0;
+      write_register(CTRL, 32'h1);
+    end else begin
+      write_register(PASS_START, 32'h1);
+    end
+    for (int pass = 0; pass < CHAIN_PASSES; pass++) begin
+      dronne_ais_tb.u_apb.poll(IRQ_STATUS, IRQ_STARTED, 1'b1, 4_000, data, found, reads);
+      if (!found) begin
+        fail($sformatf("%s: start of pass %0d of the chain did not set bit 4", route, pass + 1));
+        break;
+      end
+      sets++;
+      write_register(IRQ_STATUS, STARTED_BIT);
+      read_register(STATUS, status);
+      if (!status[STATUS_PASS_ACTIVE]) begin
+        fail($sformatf("%s: pass %0d of the chain ended before its bit 4 was cleared", route, pass + 1));
+      end
+      if (by_interval && pass == CHAIN_PASSES - 1) begin
+        write_register(CTRL, 32'h0);
+      end else if (!by_interval && pass < CHAIN_PASSES - 1) begin
+        write_register(PASS_START, 32'h1);
+      end
+    end
+
+    // The chain ends with its last pass, and nothing starts after it
+    dronne_ais_tb.u_samples.pause_and_settle();
+    dronne_ais_tb.u_samples.mode = SOURCE_OFF;
+    dronne_ais_tb.u_samples.channel_filter = -1;
+    dronne_ais_tb.u_samples.paused = 0;
+    dronne_ais_tb.u_apb.poll(STATUS, STATUS_PASS_ACTIVE, 1'b0, 20_000, data, found, reads);
+    wait_pclk(40);
+    read_register(PASS_COUNT, data);
+    read_register(IRQ_STATUS, status);
+    note($sformatf("%s: %0d passes, bit 4 set %0d times", route, data - passes, sets));
+    if (data - passes != 32'(CHAIN_PASSES) || sets != CHAIN_PASSES || status[IRQ_STARTED]) begin
+      fail($sformatf("%s: %0d passes completed and bit 4 set %0d times for a chain of %0d, bit 4 %0d after it", route,
+                     data - passes, sets, CHAIN_PASSES, status[IRQ_STARTED]));
+    end
+  endtask
+
+  task automatic run_back_to_back();
+    watchdog_ns = 1_500_000.0;
+    power_on();
+    write_register(CORR_THRESHOLD, 32'h3_FFFF);
+    write_register(SWEEP_SPAN, 32'd128);
+    fill_channel_a(SHORT_PASS_SAMPLES);
+    chain_of_passes(0);
+    chain_of_passes(1);
+  endtask
+
+  // PASS-STARTED INTERRUPT ACROSS RESETS AND STOPS
+  // presetn clears bit 4 and the previous value of STATUS bit 4, so a pass still running when presetn ends sets the
+  // bit once, and one that ended while presetn was low sets nothing. A core reset ends the pass without setting the
+  // bit, and the next pass sets it. A core stop holds STATUS bit 4 high, so the restart sets nothing, and presetn
+  // during the stop of a running pass sets the bit once.
+  task automatic started_bit_after(input string where, input bit expected);
+    logic [31:0] status;
+    read_register(IRQ_STATUS, status);
+    if (status[IRQ_STARTED] !== expected || (status & ~IRQ_MASK) != 0) begin
+      fail($sformatf("%s: IRQ_STATUS %08h, bit 4 expected %0d", where, status, expected));
+    end
+  endtask
+
+  task automatic start_short_pass(output logic [31:0] passes);
+    logic [31:0] data;
+    bit found;
+    int reads;
+    read_register(PASS_COUNT, passes);
+    write_register(PASS_START, 32'h1);
+    dronne_ais_tb.u_apb.poll(STATUS, STATUS_PASS_ACTIVE, 1'b1, 200, data, found, reads);
+    wait_pclk(4);
+    started_bit_after("pass started", 1);
+    write_register(IRQ_STATUS, STARTED_BIT);
+  endtask
+
+  task automatic run_started_resets();
+    logic [31:0] passes;
+    logic [31:0] data;
+    logic [31:0] cycles;
+    bit acknowledged;
+    watchdog_ns = 1_000_000.0;
+    power_on();
+    write_register(CORR_THRESHOLD, 32'h3_FFFF);
+    fill_channel_a(SHORT_PASS_SAMPLES);
+    start_short_pass(passes);
+    wait_register_at_least(PASS_COUNT, passes + 1, 50_000.0, "short pass", data);
+    read_register(PASS_CYCLES, cycles);
+
+    // presetn inside a pass, then presetn that outlasts the pass
+    start_short_pass(passes);
+    dronne_ais_tb.u_sequencer.reset_pulse(APB, random_real(APB_RESET_MIN, APB_RESET_MIN + 100.0));
+    wait_pclk(6);
+    check_register(STATUS, 32'h10, 32'h10, "STATUS after presetn inside a pass");
+    started_bit_after("presetn released inside a pass", 1);
+    if (dronne_ais_tb.irq) begin
+      fail("irq high after presetn with IRQ_ENABLE at its reset value");
+    end
+    write_register(CORR_THRESHOLD, 32'h3_FFFF);
+    write_register(IRQ_STATUS, STARTED_BIT);
+    wait_register_at_least(PASS_COUNT, 32'h1, 50_000.0, "pass through presetn", data);
+    wait_pclk(40);
+    started_bit_after("end of the pass that presetn met", 0);
+    start_short_pass(passes);
+    dronne_ais_tb.u_sequencer.reset_pulse(APB, real'(cycles) * DSP_PERIOD + 2_000.0);
+    wait_pclk(6);
+    check_register(STATUS, 32'h0, 32'h10, "STATUS after presetn that outlasted a pass");
+    started_bit_after("presetn released after the pass ended", 0);
+    write_register(CORR_THRESHOLD, 32'h3_FFFF);
+
+    // Core reset inside a pass, and the next pass
+    start_short_pass(passes);
+    dronne_ais_tb.u_sequencer.reset_pulse(CORE, random_real(DSP_RESET_MIN, DSP_RESET_MIN + 100.0));
+    wait_pclk(24);
+    check_register(STATUS, 32'h0, 32'h11, "STATUS after a core reset inside a pass");
+    started_bit_after("core reset inside a pass", 0);
+    check_register(PASS_COUNT, passes, 32'hFFFF_FFFF, "PASS_COUNT after a core reset inside a pass");
+    fill_channel_a(SHORT_PASS_SAMPLES);
+    start_short_pass(passes);
+    wait_register_at_least(PASS_COUNT, passes + 1, 50_000.0, "pass after a core reset", data);
+
+    // Core stop inside a pass, alone and with presetn while stopped
+    for (int round = 0; round < 2; round++) begin
+      start_short_pass(passes);
+      if (round == 1) begin
+        passes = 0;
+      end
+      dronne_ais_tb.u_sequencer.stop_request(CORE, 0, acknowledged);
+      check_register(STATUS, 32'h12, 32'h12, "STATUS with the core stopped inside a pass");
+      #(random_real(500.0, 3000.0));
+      if (round == 1) begin
+        dronne_ais_tb.u_sequencer.reset_pulse(APB, random_real(APB_RESET_MIN, APB_RESET_MIN + 100.0));
+        wait_pclk(6);
+        started_bit_after("presetn released during a core stop inside a pass", 1);
+        write_register(CORR_THRESHOLD, 32'h3_FFFF);
+        write_register(IRQ_STATUS, STARTED_BIT);
+      end
+      started_bit_after("core stopped inside a pass", 0);
+      dronne_ais_tb.u_sequencer.stop_release(CORE);
+      wait_register_at_least(PASS_COUNT, passes + 1, 50_000.0, "pass with a core stop", data);
+      wait_pclk(40);
+      started_bit_after("restart and end of a pass with a core stop", 0);
+    end
+  endtask
+
 endmodule
