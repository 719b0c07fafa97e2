diff --git a/tb/apb_master.sv b/tb/apb_master.sv
index b21dff3..7402096 100644
--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -16,6 +16,12 @@ module apb_master (
   int errors = 0;
   int accesses = 0;
   bit busy = 0;
+  longint pclk_edges = 0;
+  longint access_edge = 0;           // edge that opened the last access phase
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+  end
 
   initial begin
     paddr = '0;
@@ -53,6 +59,7 @@ module apb_master (
     end
     read_data = prdata;
     error = pslverr;
+    access_edge = pclk_edges;
     @(posedge pclk);
     #1;
     psel = 0;
@@ -93,6 +100,50 @@ module apb_master (
     end
   endtask
 
+  // Reads one register back to back, an access every second cycle, until the given bit reaches the level or the
+  // read limit runs out. psel stays high from one transfer to the next, so the register is seen at every second edge.
+  task automatic poll(input logic [11:0] address, input int index, input logic level, input int limit,
+                      output logic [31:0] data, output bit found, output int reads);
+    while (busy) begin
+      @(posedge pclk);
+    end
+    busy = 1;
+    found = 0;
+    reads = 0;
+    data = '0;
+    @(posedge pclk);
+    #1;
+    paddr = address;
+    pwrite = 0;
+    pwdata = 32'h0;
+    psel = 1;
+    penable = 0;
+    for (int count = 0; count < limit && !found; count++) begin
+      @(posedge pclk);
+      #1;
+      penable = 1;
+      @(negedge pclk);
+      if (!pready) begin
+        errors++;
+        $display("BENCH ERROR %0t ns: pready low at address %03h (the port must never wait)", $realtime, address);
+      end
+      if (pslverr) begin
+        errors++;
+        $display("BENCH ERROR %0t ns: pslverr on read of %03h", $realtime, address);
+      end
+      data = prdata;
+      access_edge = pclk_edges;
+      found = data[index] === level;
+      reads++;
+      accesses++;
+      @(posedge pclk);
+      #1;
+      penable = 0;
+    end
+    psel = 0;
+    busy = 0;
+  endtask
+
   // PROTOCOL CHECK
   // pready must be high in every access phase, and a reset of the port returns the bench's outputs to idle.
   always @(negedge presetn) begin
diff --git a/tb/dronne_ais_tb_pkg.sv b/tb/dronne_ais_tb_pkg.sv
index dd1fe0c..2cfaebb 100644
--- a/tb/dronne_ais_tb_pkg.sv
+++ b/tb/dronne_ais_tb_pkg.sv
@@ -63,6 +63,12 @@ package dronne_ais_tb_pkg;
   localparam int IRQ_COMMITTED = 0;
   localparam int IRQ_BREACH = 1;
   localparam int IRQ_DROPPED = 2;
+  localparam int IRQ_PASS = 3;
+
+  // PASS INTERRUPT BOUNDS IN PCLK CYCLES
+  localparam int PASS_STATUS_BOUND = 9;     // from the fall of STATUS bit 4
+  localparam int PASS_IRQ_BOUND = 10;
+  localparam int PASS_STOP_BOUND = 10;      // from the fall of dsp_stop_ack
 
   // ACKNOWLEDGE BOUNDS IN NS
   // The core bound is the specification's. Capture and stream have no stated bound, so we allow the handshake's own
diff --git a/tb/dronne_ais_tests.sv b/tb/dronne_ais_tests.sv
index a50a1e5..8beec3d 100644
--- a/tb/dronne_ais_tests.sv
+++ b/tb/dronne_ais_tests.sv
@@ -213,6 +213,7 @@ module dronne_ais_tests;
     if (dronne_ais_tb.u_stream.expect_repeat) begin
       fail("a cut message was not sent again");
     end
+    report_pass_latency();
     total = errors + dronne_ais_tb.u_apb.errors + dronne_ais_tb.u_stream.errors + dronne_ais_tb.u_sequencer.errors;
     $display("BENCH NOTE resets core %0d capture %0d APB %0d stream %0d, stops core %0d capture %0d stream %0d",
              dronne_ais_tb.u_sequencer.reset_count[CORE], dronne_ais_tb.u_sequencer.reset_count[CAPTURE],
@@ -1294,6 +1295,382 @@ module dronne_ais_tests;
     dronne_ais_tb.u_samples.paused = 0;
   endtask
 
+  // PASS INTERRUPT
+  // The APB master counts pclk edges. irq is sampled at every falling edge, so its rise is known to the cycle, and
+  // IRQ_STATUS bit 3 is set one edge before it.
+  longint irq_high_edge = -1;           // first edge at which irq was seen high since the last arming
+  longint ack_fall_edge = -1;
+  bit ack_watch_on = 0;
+  int worst_status_latency = -1000;
+  int worst_irq_latency = -1000;
+  int worst_stop_latency = -1000;
+
+  always @(negedge dronne_ais_tb.pclk) begin
+    if (dronne_ais_tb.irq && irq_high_edge < 0) begin
+      irq_high_edge = dronne_ais_tb.u_apb.pclk_edges;
+    end
+    if (ack_watch_on && !dronne_ais_tb.dsp_stop_ack && ack_fall_edge < 0) begin
+      ack_fall_edge = dronne_ais_tb.u_apb.pclk_edges;
+    end
+  end
+
+  // Clears bit 3 and arms the irq watch once irq has followed.
+  task automatic clear_pass_bit();
+    write_register(IRQ_STATUS, 32'h8);
+    wait_pclk(2);
+    irq_high_edge = -1;
+  endtask
+
+  task automatic check_pass_bit_clears(input string where);
+    write_register(IRQ_STATUS, 32'h8);
+    check_register(IRQ_STATUS, 32'h0, 32'h8, {where, ": IRQ_STATUS after writing 1 to bit 3"});
+    if (dronne_ais_tb.irq) begin
+      fail($sformatf("%s: irq high after bit 3 was cleared", where));
+    end
+  endtask
+
+  // Writes PASS_START and returns the edge at which the write takes effect.
+  task automatic start_pass(output longint start_edge);
+    write_register(PASS_START, 32'h1);
+    start_edge = dronne_ais_tb.u_apb.access_edge + 1;
+  endtask
+
+  // Waits for irq with bit 3 alone enabled, and returns the edge at which bit 3 was set.
+  task automatic wait_completion(input longint start_edge, output longint set_edge);
+    wait_pclk(2);
+    for (int cycle = 0; cycle < 400 && irq_high_edge < 0; cycle++) begin
+      wait_pclk(1);
+    end
+    set_edge = irq_high_edge < 0 ? -1 : irq_high_edge - 1;
+    if (set_edge < 0) begin
+      fail($sformatf("no pass interrupt in 400 cycles from the PASS_START write at edge %0d", start_edge));
+    end
+  endtask
+
+  // Times the end of one pass with bit 3 clear and enabled beforehand. STATUS is read at every second edge, and a
+  // read whose access phase opens at edge N shows the level left by edge N-1, so bit 4 fell at edge N-2 or N-1.
+  // Latencies are counted from N-1 and may be one cycle short, so a latency over the bound from that edge fails.
+  // Every second timed pass starts polling one edge later, so that over the passes the fall meets both read phases
+  // and a latency one cycle over the bound is caught whichever phase its pass falls in. The seed's parity sets the
+  // delay of a run's first timed pass, so runs with one timed pass differ too.
+  int timed_passes = 0;
+  int timed_offset [2] = '{0, 0};       // passes timed with polling delayed by 0 and 1 edge
+
+  task automatic measure_pass_end(input string where, input logic [31:0] passes, input bit end_run,
+                                  output longint fall_edge, output longint set_edge);
+    logic [31:0] data;
+    logic [31:0] now;
+    bit found;
+    int reads;
+    int offset;
+    longint read_edge;
+    int status_latency;
+    int irq_latency;
+    fall_edge = -1;
+    set_edge = -1;
+
+    // Pass active, then its end
+    dronne_ais_tb.u_apb.poll(STATUS, STATUS_PASS_ACTIVE, 1'b1, 100_000, data, found, reads);
+    if (!found) begin
+      fail($sformatf("%s: STATUS never showed the pass active", where));
+      return;
+    end
+    if (end_run) begin
+      write_register(CTRL, 32'h0);
+    end
+    offset = (timed_passes + seed) % 2;
+    timed_passes++;
+    timed_offset[offset]++;
+    if (offset == 1) begin
+      wait_pclk(1);
+    end
+    dronne_ais_tb.u_apb.poll(STATUS, STATUS_PASS_ACTIVE, 1'b0, 200_000, data, found, reads);
+    if (!found || reads < 2) begin
+      fail($sformatf("%s: the end of the pass was not seen (%0d reads)", where, reads));
+      return;
+    end
+    fall_edge = dronne_ais_tb.u_apb.access_edge - 1;
+
+    // Bit 3 and irq
+    // A first read that shows bit 3 set at edge R was set at R-1 or before, and at R-2 or R-1 after a clear read.
+    dronne_ais_tb.u_apb.poll(IRQ_STATUS, IRQ_PASS, 1'b1, 24, data, found, reads);
+    read_edge = dronne_ais_tb.u_apb.access_edge;
+    if (!found) begin
+      fail($sformatf("%s: IRQ_STATUS bit 3 still clear %0d cycles after STATUS bit 4 fell", where,
+                     read_edge - fall_edge));
+      return;
+    end
+    wait_pclk(2);
+    if (irq_high_edge < 0) begin
+      fail($sformatf("%s: irq low with bit 3 enabled and set", where));
+      return;
+    end
+    set_edge = irq_high_edge - 1;
+    if (set_edge > read_edge - 1 || (reads > 1 && set_edge < read_edge - 2)) begin
+      fail($sformatf("%s: irq rose at edge %0d, IRQ_STATUS bit 3 first read set at edge %0d after %0d reads", where,
+                     irq_high_edge, read_edge, reads));
+    end
+    status_latency = int'(set_edge - fall_edge);
+    irq_latency = int'(irq_high_edge - fall_edge);
+    if (status_latency > PASS_STATUS_BOUND) begin
+      fail($sformatf("%s: IRQ_STATUS bit 3 set %0d to %0d cycles after STATUS bit 4 fell, bound %0d", where,
+                     status_latency, status_latency + 1, PASS_STATUS_BOUND));
+    end
+    if (irq_latency > PASS_IRQ_BOUND) begin
+      fail($sformatf("%s: irq rose %0d to %0d cycles after STATUS bit 4 fell, bound %0d", where, irq_latency,
+                     irq_latency + 1, PASS_IRQ_BOUND));
+    end
+    note($sformatf("%s: STATUS bit 4 fell at edge %0d or %0d (polling delay %0d), bit 3 set at %0d, irq rose at %0d",
+                   where, fall_edge - 1, fall_edge, offset, set_edge, irq_high_edge));
+    if (status_latency > worst_status_latency) begin
+      worst_status_latency = status_latency;
+    end
+    if (irq_latency > worst_irq_latency) begin
+      worst_irq_latency = irq_latency;
+    end
+    read_register(PASS_COUNT, now);
+    if (now != passes + 1) begin
+      fail($sformatf("%s: PASS_COUNT went from %0d to %0d over one pass", where, passes, now));
+    end
+  endtask
+
+  // CLEARING WRITE AGAINST A COMPLETION
+  // Passes over an empty buffer are timed first, from the edge at which PASS_START takes effect to the edge that sets
+  // bit 3. The clearing write is then placed at each edge of that spread and one either side, round after round. The
+  // start waits a random number of cycles, because the snapshot's phase decides where in the spread a completion falls
+  // and would otherwise repeat from round to round.
+  // With irq enabled, a completion before the write shows as an irq pulse and one after it leaves the bit set, so a
+  // completion at the write's own edge is known by irq rising on the next edge and the bit staying set. A design in
+  // which the write wins loses that completion: PASS_COUNT advances while irq never rises and the bit ends clear.
+  task automatic clearing_write_sweep();
+    logic [31:0] passes;
+    logic [31:0] now;
+    logic [31:0] status;
+    longint start_edge;
+    longint set_edge;
+    longint clear_edge;
+    int delay;
+    int earliest;
+    int latest;
+    int attempts;
+    int hits;
+    int lost;
+    int early;
+    int late;
+    earliest = 1 << 30;
+    latest = 0;
+    write_register(IRQ_ENABLE, 32'h8);
+
+    // Completion times of single passes
+    for (int index = 0; index < 8; index++) begin
+      clear_pass_bit();
+      wait_pclk(random_range(0, 15));
+      start_pass(start_edge);
+      wait_completion(start_edge, set_edge);
+      if (set_edge < 0) begin
+        return;
+      end
+      delay = int'(set_edge - start_edge);
+      earliest = delay < earliest ? delay : earliest;
+      latest = delay > latest ? delay : latest;
+    end
+    note($sformatf("bit 3 set %0d to %0d cycles after PASS_START over an empty buffer", earliest, latest));
+
+    // Clearing writes around those edges
+    attempts = 0;
+    hits = 0;
+    lost = 0;
+    early = 0;
+    late = 0;
+    for (int round = 0; round < 8 && hits + lost < 3; round++) begin
+      for (int offset = earliest - 1; offset <= latest + 1; offset++) begin
+        clear_pass_bit();
+        read_register(PASS_COUNT, passes);
+        wait_pclk(random_range(0, 15));
+        start_pass(start_edge);
+        wait_pclk(offset - 3);
+        write_register(IRQ_STATUS, 32'h8);
+        clear_edge = dronne_ais_tb.u_apb.access_edge + 1;
+        wait_pclk(40);
+        read_register(PASS_COUNT, now);
+        read_register(IRQ_STATUS, status);
+        attempts++;
+        if (now != passes + 1) begin
+          fail($sformatf("PASS_COUNT went from %0d to %0d over one pass in the clearing sweep", passes, now));
+        end else if (irq_high_edge < 0) begin
+          lost++;
+          fail($sformatf("completion lost to the clearing write at edge %0d: PASS_COUNT advanced, IRQ_STATUS %h, irq never rose",
+                         clear_edge, status));
+        end else if (irq_high_edge == clear_edge + 1) begin
+          hits++;
+          if (!status[IRQ_PASS]) begin
+            fail($sformatf("bit 3 set at the edge of the clearing write %0d and cleared", clear_edge));
+          end
+        end else if (irq_high_edge <= clear_edge) begin
+          early++;
+          if (status[IRQ_PASS]) begin
+            fail($sformatf("bit 3 set at edge %0d, before the clearing write at %0d, still set", irq_high_edge - 1,
+                           clear_edge));
+          end
+        end else begin
+          late++;
+          if (!status[IRQ_PASS]) begin
+            fail($sformatf("bit 3 set at edge %0d, after the clearing write at %0d, not kept", irq_high_edge - 1,
+                           clear_edge));
+          end
+        end
+      end
+    end
+    note($sformatf("clearing sweep: %0d writes, completion before %0d, in the write's cycle %0d, after %0d, lost %0d",
+                   attempts, early, hits, late, lost));
+    if (hits + lost == 0) begin
+      fail($sformatf("no clearing write met a completion in its cycle in %0d attempts", attempts));
+    end
+    check_pass_bit_clears("clearing sweep");
+  endtask
+
+  // APB RESET ACROSS A PASS END
+  // Short passes over channel A samples alone are timed with PASS_CYCLES from the edge at which PASS_START takes
+  // effect. presetn is then released at each dsp_clk cycle around a pass end, and in later rounds falls at the end,
+  // while the snapshot takes the new count, or 14 pclk cycles after it, when bit 3 must already be set. presetn
+  // clears bit 3 and PASS_COUNT together, and the core's counters start again two dsp_clk edges after it rises, so a
+  // release more than four cycles before the end must count the completion and one at the end or later must lose
+  // it. Once a snapshot has arrived, bit 3 must be set exactly when PASS_COUNT reads 1, and PASS_COUNT may read only
+  // 0 or 1.
+  localparam int SHORT_PASS_SAMPLES = 136;
+  localparam real PASS_END_DELAY = 4.5;  // dsp_clk cycles from the PASS_START edge to the pass end, beyond PASS_CYCLES
+
+  task automatic apb_reset_across_pass_end();
+    logic [31:0] passes;
+    logic [31:0] now;
+    logic [31:0] cycles;
+    logic [31:0] status;
+    logic [31:0] interrupts;
+    longint start_edge;
+    longint fall_edge;
+    longint set_edge;
+    realtime start_time;
+    realtime pass_length;
+    realtime edge_time;
+    real length;
+    real position;
+    string edge_name;
+    bit pending;
+    int counted;
+    int lost;
+    int pending_resets;
+
+    // Channel A samples in the flushed buffer, so that a pass sweeps a few offsets of one channel
+    dronne_ais_tb.u_sequencer.reset_pulse(CORE, DSP_RESET_MIN);
+    wait_pclk(16);
+    dronne_ais_tb.u_samples.channel_filter = 0;
+    dronne_ais_tb.u_samples.rate_percent = 100;
+    dronne_ais_tb.u_samples.mode = SOURCE_RANDOM;
+    wait_smp(SHORT_PASS_SAMPLES);
+    dronne_ais_tb.u_samples.pause_and_settle();
+    dronne_ais_tb.u_samples.mode = SOURCE_OFF;
+    dronne_ais_tb.u_samples.channel_filter = -1;
+    dronne_ais_tb.u_samples.paused = 0;
+    wait_dsp(200);
+
+    // Pass length, with the pass ends timed as well
+    write_register(CORR_THRESHOLD, 32'h3_FFFF);
+    write_register(IRQ_ENABLE, 32'h8);
+    for (int index = 0; index < 4; index++) begin
+      clear_pass_bit();
+      read_register(PASS_COUNT, passes);
+      start_pass(start_edge);
+      measure_pass_end("short pass", passes, 0, fall_edge, set_edge);
+    end
+    read_register(PASS_CYCLES, cycles);
+    pass_length = (real'(cycles) + PASS_END_DELAY) * DSP_PERIOD;
+    if (pass_length < APB_RESET_MIN + 40.0 * DSP_PERIOD) begin
+      fail($sformatf("short pass of %0d cycles, too short to hold presetn inside it", cycles));
+      return;
+    end
+
+    // presetn released, then falling, across the pass end
+    counted = 0;
+    lost = 0;
+    pending_resets = 0;
+    for (int round = 0; round < 14; round++) begin
+      write_register(CORR_THRESHOLD, 32'h3_FFFF);
+      write_register(IRQ_ENABLE, 32'h8);
+      clear_pass_bit();
+      start_pass(start_edge);
+      start_time = $realtime - 1.0;
+      length = random_real(APB_RESET_MIN, APB_RESET_MIN + 40.0);
+      if (round < 8) begin
+        edge_name = "released";
+        position = (real'(round - 6) + random_real(0.0, 1.0)) * DSP_PERIOD;
+        edge_time = start_time + pass_length + position - length;
+      end else begin
+        edge_name = "fell";
+        position = round < 11 ? real'(round - 9) * DSP_PERIOD : real'(6 * round - 64) * PCLK_PERIOD;
+        edge_time = start_time + pass_length + position;
+      end
+      #(edge_time - $realtime);
+      pending = irq_high_edge >= 0;
+      dronne_ais_tb.u_sequencer.drive_reset(APB, 0);
+      #(length);
+      dronne_ais_tb.u_sequencer.drive_reset(APB, 1);
+
+      // A snapshot after the release
+      wait_pclk(24);
+      read_register(STATUS, status);
+      read_register(PASS_COUNT, now);
+      read_register(IRQ_STATUS, interrupts);
+      if (status[STATUS_PASS_ACTIVE]) begin
+        fail($sformatf("APB reset round %0d: pass still active after presetn", round));
+      end
+      if (now > 1 || interrupts[IRQ_PASS] != (now != 0)) begin
+        fail($sformatf("presetn %s %0.1f ns from the pass end: PASS_COUNT %0d, IRQ_STATUS bit 3 %0d", edge_name,
+                       position, now, interrupts[IRQ_PASS]));
+      end
+      if (round < 2 && now == 0) begin
+        fail($sformatf("presetn released %0.1f ns from the pass end and the completion was not counted", position));
+      end
+      if ((round == 6 || round == 7) && now != 0) begin
+        fail($sformatf("presetn released %0.1f ns from the pass end and the completion was counted", position));
+      end
+      if (round >= 8 && now != 0) begin
+        fail($sformatf("presetn fell %0.1f ns from the pass end and PASS_COUNT reads %0d after it", position, now));
+      end
+      if (round < 8) begin
+        counted += now != 0;
+        lost += now == 0;
+      end else begin
+        pending_resets += pending;
+      end
+      write_register(IRQ_ENABLE, 32'h8);
+      wait_pclk(2);
+      if (dronne_ais_tb.irq !== interrupts[IRQ_PASS]) begin
+        fail($sformatf("irq %b after presetn with IRQ_STATUS bit 3 %0d enabled", dronne_ais_tb.irq,
+                       interrupts[IRQ_PASS]));
+      end
+    end
+    note($sformatf("presetn released across a pass end: completion counted %0d, lost %0d; presetn fell after bit 3 was set %0d of 6",
+                   counted, lost, pending_resets));
+    if (counted == 0 || lost == 0) begin
+      fail("no presetn release fell on both sides of the counter's first cycle");
+    end
+    if (pending_resets == 0) begin
+      fail("no presetn fell with bit 3 already set by the pass end");
+    end
+    write_register(IRQ_ENABLE, 32'h0);
+  endtask
+
+  function automatic void report_pass_latency();
+    if (worst_irq_latency > -1000) begin
+      $display("pass irq latency %0d to %0d pclk", worst_irq_latency, worst_irq_latency + 1);
+      $display("pass status latency %0d to %0d pclk", worst_status_latency, worst_status_latency + 1);
+      $display("pass ends timed %0d, polling delayed by one edge in %0d", timed_passes, timed_offset[1]);
+    end
+    if (worst_stop_latency > -1000) begin
+      $display("pass status latency after a core stop %0d pclk", worst_stop_latency);
+    end
+  endfunction
+
   task automatic run_apb();
     logic [31:0] data;
     logic [31:0] status;
@@ -1301,9 +1678,14 @@ module dronne_ais_tests;
     logic [31:0] dropped;
     logic [31:0] written;
     logic [31:0] passes;
+    logic [31:0] now;
+    longint fall_edge;
+    longint set_edge;
+    int count;
+    bit found;
     bit error;
     bit acknowledged;
-    watchdog_ns = 600_000.0;
+    watchdog_ns = 800_000.0;
     power_on();
 
     // Reset values
@@ -1320,7 +1702,7 @@ module dronne_ais_tests;
     check_read_write(CORR_SHIFT, 32'h7, "CORR_SHIFT");
     check_read_write(PASS_INTERVAL, 32'h7FF, "PASS_INTERVAL");
     check_read_write(SWEEP_SPAN, 32'h7FF, "SWEEP_SPAN");
-    check_read_write(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
+    check_read_write(IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
     write_register(PASS_INTERVAL, 32'h80);
     check_read_write(CTRL, 32'h1, "CTRL");
     write_register(CTRL, 32'h0);
@@ -1468,9 +1850,13 @@ module dronne_ais_tests;
     end
     read_register(PASS_COUNT, passes);
     write_register(SWEEP_SPAN, 32'h600);
+    write_register(IRQ_ENABLE, 32'h8);
+    clear_pass_bit();
     write_register(PASS_START, 32'h1);
     wait_pclk(8);
     check_register(STATUS, 32'h10, 32'h10, "STATUS pass active");
+    measure_pass_end("pass started by PASS_START", passes, 0, fall_edge, set_edge);
+    check_pass_bit_clears("pass started by PASS_START");
     wait_register_at_least(PASS_COUNT, passes + 1, 200_000.0, "pass on random samples", data);
     check_register(STATUS, 32'h0, 32'h10, "STATUS pass over");
     read_register(PASS_CYCLES, data);
@@ -1491,6 +1877,38 @@ module dronne_ais_tests;
 
     // Passes over an empty sample buffer end at once, so PASS_COUNT is taken past bit 8
     wait_pclk(400);
+
+    // A pass cut by the core reset below sets nothing
+    write_register(PASS_START, 32'h1);
+    dronne_ais_tb.u_apb.poll(STATUS, STATUS_PASS_ACTIVE, 1'b1, 1_000, data, found, count);
+    clear_pass_bit();
+    read_register(PASS_COUNT, passes);
+    check_register(STATUS, 32'h10, 32'h10, "STATUS pass active before the core reset that cuts it");
+    dronne_ais_tb.u_sequencer.reset_pulse(CORE, DSP_RESET_MIN);
+    wait_pclk(40);
+    check_register(PASS_COUNT, passes, 32'hFFFF_FFFF, "PASS_COUNT after a pass cut by a core reset");
+    check_register(IRQ_STATUS, 32'h0, 32'h8, "IRQ_STATUS after a pass cut by a core reset");
+    if (irq_high_edge >= 0) begin
+      fail("irq rose after a pass cut by a core reset");
+    end
+
+    // Pass interrupt of one regular pass
+    // Channel A samples flow into the flushed buffer with CTRL.run set until a pass is seen active, and run is
+    // cleared at once, so that this short pass is the only one. A core reset flushes its samples again.
+    read_register(PASS_COUNT, passes);
+    clear_pass_bit();
+    write_register(CTRL, 32'h1);
+    dronne_ais_tb.u_samples.channel_filter = 0;
+    dronne_ais_tb.u_samples.mode = SOURCE_RANDOM;
+    measure_pass_end("regular pass", passes, 1, fall_edge, set_edge);
+    dronne_ais_tb.u_samples.pause_and_settle();
+    dronne_ais_tb.u_samples.mode = SOURCE_OFF;
+    dronne_ais_tb.u_samples.channel_filter = -1;
+    dronne_ais_tb.u_samples.paused = 0;
+    check_pass_bit_clears("regular pass");
+    wait_pclk(40);
+    check_register(PASS_COUNT, passes + 1, 32'hFFFF_FFFF, "PASS_COUNT after one regular pass");
+    check_register(IRQ_STATUS, 32'h0, 32'h8, "IRQ_STATUS 40 cycles after the regular pass");
     dronne_ais_tb.u_sequencer.reset_pulse(CORE, DSP_RESET_MIN);
     wait_pclk(16);
     read_register(PASS_COUNT, passes);
@@ -1502,12 +1920,48 @@ module dronne_ais_tests;
     check_register(PASS_COUNT, passes + 260, 32'hFFFF_FFFF, "PASS_COUNT after 260 passes over an empty buffer");
     check_empty_pass("after 260 passes");
 
+    // Many completions set bit 3 once, and one write clears it
+    check_register(IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS after 260 passes");
+    check_pass_bit_clears("260 passes");
+    wait_pclk(40);
+    check_register(IRQ_STATUS, 32'h0, 32'h8, "IRQ_STATUS 40 cycles after one clear of 260 passes");
+
+    // Clearing write in the cycle of a completion
+    clearing_write_sweep();
+
+    // APB reset with bit 3 pending
+    clear_pass_bit();
+    read_register(PASS_COUNT, passes);
+    write_register(PASS_START, 32'h1);
+    wait_register_at_least(PASS_COUNT, passes + 1, 20_000.0, "pass before the APB reset", now);
+    wait_pclk(2);
+    check_register(IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS before the APB reset");
+    if (!dronne_ais_tb.irq) begin
+      fail("irq low with bit 3 enabled and set before the APB reset");
+    end
+
     // APB reset clears registers and counters
     dronne_ais_tb.u_sequencer.reset_pulse(APB, APB_RESET_MIN);
     wait_pclk(2);
+    if (dronne_ais_tb.irq) begin
+      fail("irq high after an APB reset with bit 3 pending");
+    end
     check_reset_values("after an APB reset");
     wait_pclk(16);
     check_counters_zero("after an APB reset");
+
+    // No completion comes back after the APB reset
+    write_register(IRQ_ENABLE, 32'h8);
+    irq_high_edge = -1;
+    wait_pclk(40);
+    check_register(IRQ_STATUS, 32'h0, 32'h8, "IRQ_STATUS 60 cycles after an APB reset with bit 3 pending");
+    if (irq_high_edge >= 0) begin
+      fail("irq rose after an APB reset with no pass run since");
+    end
+    write_register(IRQ_ENABLE, 32'h0);
+
+    // APB reset across a pass end
+    apb_reset_across_pass_end();
   endtask
 
 
@@ -1888,14 +2342,21 @@ module dronne_ais_tests;
   endtask
 
   // presetn falls during an access, and the first access allowed after it is a read and then a write.
+  int apb_resets_pending = 0;
+
   task automatic reset_alone_apb(input int round);
     logic [31:0] data;
     logic [31:0] threshold;
+    logic [31:0] interrupts;
     bit error;
     int mode;
     mode = dronne_ais_tb.u_stream.ready_mode;
     set_ready(READY_LOW, 0);
     dronne_ais_tb.u_samples.pause_and_settle();
+    read_register(IRQ_STATUS, interrupts);
+    if (interrupts[IRQ_PASS]) begin
+      apb_resets_pending++;
+    end
     write_register(CORR_SHIFT, 32'h3);
     fork
       begin
@@ -1928,6 +2389,15 @@ module dronne_ais_tests;
     check_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the APB reset");
     wait_pclk(16);
     check_counters_zero($sformatf("APB reset alone %0d", round));
+
+    // Bit 3 stays clear with no pass run
+    write_register(IRQ_ENABLE, 32'h8);
+    wait_pclk(2);
+    check_register(IRQ_STATUS, 32'h0, 32'h8, $sformatf("IRQ_STATUS after APB reset alone %0d", round));
+    if (dronne_ais_tb.irq) begin
+      fail($sformatf("irq high after APB reset alone %0d", round));
+    end
+    write_register(IRQ_ENABLE, 32'h0);
     dronne_ais_tb.u_samples.paused = 0;
     set_ready(mode, 30);
   endtask
@@ -1955,9 +2425,10 @@ module dronne_ais_tests;
     int order [12];
     int swap;
     int other;
-    logic [31:0] cycles;
-    logic [31:0] bursts;
+    logic [31:0] passes;
     logic [31:0] committed;
+    longint fall_edge;
+    longint set_edge;
     watchdog_ns = 700_000.0;
     power_on();
     set_ready(READY_LOW, 0);
@@ -1967,7 +2438,11 @@ module dronne_ais_tests;
       return;
     end
     configure_fast(span);
-    run_pass(400_000.0, cycles, bursts);
+    write_register(IRQ_ENABLE, 32'h8);
+    clear_pass_bit();
+    read_register(PASS_COUNT, passes);
+    write_register(PASS_START, 32'h1);
+    measure_pass_end("decoding pass", passes, 0, fall_edge, set_edge);
     read_register(MSG_COMMITTED, committed);
     if (committed == 0) begin
       fail("no message decoded for the stream resets");
@@ -2002,6 +2477,9 @@ module dronne_ais_tests;
     if (dronne_ais_tb.u_stream.aborts == 0) begin
       fail("no stream reset cut a message, so the abort path went unchecked");
     end
+    if (apb_resets_pending == 0) begin
+      fail("no APB reset came with bit 3 pending");
+    end
 
     // Capture resets at the full sample rate, each with a sample in the input register
     for (int round = 0; round < 12; round++) begin
@@ -2731,6 +3209,92 @@ module dronne_ais_tests;
                    dronne_ais_tb.u_stream.repeats_checked));
   endtask
 
+  // PASS END ACROSS A CORE STOP
+  // Passes over an empty buffer are timed from PASS_START to the edge that sets bit 3, and a core stop is then
+  // requested at each edge from 14 before that time to 2 after it. A stop whose gate closes after the pass ended but
+  // before the snapshot took the new count shows, while stopped, STATUS bit 4 low and bit 3 still clear.
+  task automatic pass_end_across_stops();
+    logic [31:0] passes;
+    logic [31:0] now;
+    logic [31:0] status;
+    logic [31:0] interrupts;
+    longint start_edge;
+    longint set_edge;
+    bit acknowledged;
+    int latest;
+    int latency;
+    int held;
+    int early;
+    int running;
+    latest = 0;
+    held = 0;
+    early = 0;
+    running = 0;
+    write_register(IRQ_ENABLE, 32'h8);
+    for (int index = 0; index < 4; index++) begin
+      clear_pass_bit();
+      wait_pclk(random_range(0, 15));
+      start_pass(start_edge);
+      wait_completion(start_edge, set_edge);
+      if (set_edge < 0) begin
+        return;
+      end
+      latest = int'(set_edge - start_edge) > latest ? int'(set_edge - start_edge) : latest;
+    end
+
+    for (int round = 0; round < 2; round++) begin
+      for (int offset = latest - 14; offset <= latest + 2; offset++) begin
+        clear_pass_bit();
+        read_register(PASS_COUNT, passes);
+        wait_pclk(random_range(0, 15));
+        start_pass(start_edge);
+        wait_pclk(offset > 1 ? offset - 1 : 0);
+        dronne_ais_tb.u_sequencer.stop_request(CORE, 0, acknowledged);
+        if (!acknowledged) begin
+          return;
+        end
+
+        // Stopped long enough for any snapshot in flight to arrive
+        wait_pclk(24);
+        read_register(STATUS, status);
+        read_register(IRQ_STATUS, interrupts);
+        ack_fall_edge = -1;
+        ack_watch_on = 1;
+        dronne_ais_tb.u_sequencer.stop_release(CORE);
+        wait_pclk(30);
+        ack_watch_on = 0;
+        read_register(PASS_COUNT, now);
+        check_register(IRQ_STATUS, 32'h8, 32'h8, $sformatf("IRQ_STATUS after a core stop at %0d cycles into a pass",
+                                                           offset));
+        if (now != passes + 1) begin
+          fail($sformatf("PASS_COUNT went from %0d to %0d over one pass with a core stop", passes, now));
+        end
+        if (interrupts[IRQ_PASS]) begin
+          early++;
+        end else if (status[STATUS_PASS_ACTIVE]) begin
+          running++;
+        end else begin
+          held++;
+          latency = int'(irq_high_edge - 1 - ack_fall_edge);
+          if (irq_high_edge < 0 || latency > PASS_STOP_BOUND) begin
+            fail($sformatf("bit 3 of a pass that ended before a core stop set %0d cycles after dsp_stop_ack fell, bound %0d",
+                           latency, PASS_STOP_BOUND));
+          end
+          if (latency > worst_stop_latency) begin
+            worst_stop_latency = latency;
+          end
+        end
+      end
+    end
+    note($sformatf("core stops around a pass end: bit 3 set before the stop %0d, pass still running %0d, completion held by the stop %0d",
+                   early, running, held));
+    if (held == 0) begin
+      fail("no core stop fell between a pass end and the snapshot of its count");
+    end
+    check_pass_bit_clears("core stops around a pass end");
+    write_register(IRQ_ENABLE, 32'h0);
+  endtask
+
   // STOPS
   task automatic run_stops();
     int skipped;
@@ -2747,11 +3311,19 @@ module dronne_ais_tests;
     logic [31:0] written;
     logic [31:0] later;
     logic [31:0] status;
+    logic [31:0] interrupts;
+    logic [31:0] stopped_interrupts;
+    longint fall_edge;
+    longint set_edge;
+    int active_stops;
     int stops;
     watchdog_ns = 2_000_000.0;
     power_on();
     set_ready(READY_RANDOM, 50);
 
+    // Pass end across a core stop
+    pass_end_across_stops();
+
     // Stream stopped before any message exists, so messages wait behind the closed gate
     stop_domain(STREAM, acknowledged);
     check_register(STATUS, 32'h8, 32'h8, "STATUS stream stopped");
@@ -2763,20 +3335,60 @@ module dronne_ais_tests;
       return;
     end
     configure_fast(span);
+    write_register(IRQ_ENABLE, 32'h8);
+    clear_pass_bit();
     read_register(PASS_COUNT, passes);
     write_register(PASS_START, 32'h1);
     random_traffic(4);
     now = passes;
+    active_stops = 0;
     for (int stop = 0; stop < 12 && now == passes; stop++) begin
       #(random_real(4000.0, 20000.0));
       dronne_ais_tb.u_sequencer.stop_request(CORE, 0, acknowledged);
       check_register(STATUS, 32'h2, 32'h2, "STATUS core stopped in mid-pass");
+
+      // Bit 3 and irq stay clear through the stop and the restart
+      // PASS_COUNT is read last, so a bit seen set before it reads unchanged was set with no completion.
+      read_register(STATUS, status);
+      read_register(IRQ_STATUS, stopped_interrupts);
       #(random_real(500.0, 3000.0));
       dronne_ais_tb.u_sequencer.stop_release(CORE);
+      read_register(IRQ_STATUS, interrupts);
       read_register(PASS_COUNT, now);
+      if (now == passes) begin
+        active_stops += status[STATUS_PASS_ACTIVE];
+        if (stopped_interrupts[IRQ_PASS] || interrupts[IRQ_PASS]) begin
+          fail($sformatf("IRQ_STATUS bit 3 set by core stop %0d in mid-pass (%0d while stopped, %0d after the restart)",
+                         stop, stopped_interrupts[IRQ_PASS], interrupts[IRQ_PASS]));
+        end
+        if (irq_high_edge >= 0) begin
+          fail($sformatf("irq rose at edge %0d around core stop %0d in mid-pass, with no pass completed",
+                         irq_high_edge, stop));
+        end
+
+        // Cleared again after a failure, so that each stop is judged alone
+        if (stopped_interrupts[IRQ_PASS] || interrupts[IRQ_PASS] || irq_high_edge >= 0) begin
+          clear_pass_bit();
+        end
+      end
     end
     note($sformatf("core stop acknowledge: worst %0.1f ns, bound %0.1f ns",
                    dronne_ais_tb.u_sequencer.worst_ack_latency[CORE], CORE_ACK_BOUND));
+
+    // The pass completes once after the stops, and bit 3 follows within the bound
+    if (active_stops == 0) begin
+      fail("no core stop in mid-pass was seen with the pass active");
+    end
+    if (now == passes) begin
+      measure_pass_end("pass with core stops", passes, 0, fall_edge, set_edge);
+      check_pass_bit_clears("pass with core stops");
+      wait_pclk(40);
+      check_register(IRQ_STATUS, 32'h0, 32'h8, "IRQ_STATUS 40 cycles after the pass with core stops");
+    end else begin
+      fail("the pass with core stops completed during the stops, so its interrupt was not timed");
+    end
+    write_register(IRQ_ENABLE, 32'h0);
+    note($sformatf("pass with core stops: %0d stops with the pass active", active_stops));
     wait_register_at_least(PASS_COUNT, passes + 1, 300_000.0, "pass with core stops", now);
     read_register(MSG_COMMITTED, committed);
     if (committed == 0) begin
