  // RESET ABORT
  // Every joint core and stream reset is followed by one abort packet before any message. tready is held high until
  // it has been taken, so that the test goes on with no packet open at the receiver, and the counter snapshots are
  // then given time to show it. A missing abort fails once, and the monitor then expects none.
  localparam real RESET_ABORT_TIMEOUT = 2000.0;

  task automatic take_reset_abort(input string where);
    realtime start;
    start = $realtime;
    dronne_ais_tb.u_stream.ready_forced = 1;
    while (dronne_ais_tb.u_stream.expect_abort && $realtime - start < RESET_ABORT_TIMEOUT) begin
      wait_bus(1);
    end
    dronne_ais_tb.u_stream.ready_forced = 0;
    if (dronne_ais_tb.u_stream.expect_abort) begin
      fail($sformatf("%s: no abort packet within %0.0f ns", where, RESET_ABORT_TIMEOUT));
      dronne_ais_tb.u_stream.expect_abort = 0;
    end
    wait_pclk(16);
  endtask
