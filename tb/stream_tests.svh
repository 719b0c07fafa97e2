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

  // STREAM CUT CASE
  // Channel A holds a 12-byte and a 16-byte message at one start, the latter ending in 0x8000_0000, and channel B an
  // 8-byte one. Each channel is fed and decoded on its own, so a pass sweeps only that channel.
  function automatic int case_message(input int channel, input int bytes);
    for (int expected = 0; expected < expected_count; expected++) begin
      if (int'(expected_words[expected][0][29]) == channel && int'(expected_words[expected][0][23:19]) == bytes) begin
        return expected;
      end
    end
    fail($sformatf("case %s has no message of %0d bytes on channel %0d", case_name, bytes, channel));
    return 0;
  endfunction

  function automatic int copies_of(input int expected, input int first);
    int copies;
    copies = 0;
    check_start = 1;
    start_shift = 0;
    for (int packet = first; packet < dronne_ais_tb.u_stream.packets; packet++) begin
      if (same_message(packet, expected)) begin
        copies++;
      end
    end
    return copies;
  endfunction

  task automatic decode_channel(input int channel, input int messages, output bit ready);
    logic [31:0] base;
    logic [31:0] committed;
    logic [31:0] cycles;
    logic [31:0] bursts;
    bit loaded;
    ready = 0;
    load_case("stream_cut", loaded);
    if (!loaded) begin
      return;
    end
    write_register(CORR_THRESHOLD, case_threshold);
    write_register(CORR_SHIFT, case_shift);
    write_register(SWEEP_SPAN, 32'(case_span_needed()));
    write_register(CTRL, 32'h0);
    read_register(MSG_COMMITTED, base);
    feed_case(channel, 0, dronne_ais_tb.u_samples.case_channel_length(channel));
    run_pass(400_000.0, cycles, bursts);
    read_register(MSG_COMMITTED, committed);
    if (committed - base != 32'(messages)) begin
      fail($sformatf("channel %0d pass of case stream_cut committed %0d messages, %0d expected", channel,
                     committed - base, messages));
      return;
    end
    ready = 1;
  endtask

  task automatic wait_valid();
    realtime start;
    start = $realtime;
    while (!dronne_ais_tb.m_axis_tvalid && $realtime - start < 2000.0) begin
      wait_bus(1);
    end
  endtask

  // Waits with tready low until the head message is on the port, and returns its length.
  task automatic head_message(output int length);
    length = 0;
    wait_valid();
    if (!dronne_ais_tb.m_axis_tvalid || dronne_ais_tb.m_axis_tdata[31:30] != 2'b01) begin
      fail($sformatf("no message on the port after the pass (tvalid %0b, tdata %08h)", dronne_ais_tb.m_axis_tvalid,
                     dronne_ais_tb.m_axis_tdata));
      return;
    end
    length = dronne_ais_tb.u_stream.packet_words_expected(dronne_ais_tb.m_axis_tdata);
  endtask

  // Accepts the given number of words on the port and then holds tready low.
  task automatic accept_words(input int count, input string where);
    realtime start;
    int target;
    target = dronne_ais_tb.u_stream.beats + count;
    dronne_ais_tb.u_stream.allow_beats(count);
    start = $realtime;
    while (dronne_ais_tb.u_stream.beats != target && $realtime - start < 2000.0) begin
      wait_bus(1);
    end
    wait_bus(2);
    if (dronne_ais_tb.u_stream.beats != target) begin
      fail($sformatf("%s: %0d words accepted, %0d wanted", where, count - (target - dronne_ais_tb.u_stream.beats),
                     count));
    end
  endtask

  // Waits for a message to reach the receiver, and then long enough for any second copy to follow.
  task automatic wait_message(input int expected, input int first, input real timeout);
    realtime start;
    start = $realtime;
    while (copies_of(expected, first) == 0 && $realtime - start < timeout) begin
      wait_bus(20);
    end
    wait_bus(200);
  endtask

  // PAYLOAD ENDING IN THE ABORT WORD
  // Both channel A messages wait behind a low tready. The one ahead of the 16-byte message leaves whole, and the
  // 16-byte message, whose last word is 0x8000_0000, is cut by a stream reset with only that word left. The cut words
  // and the abort packet must form a packet that the receiver discards, and each message must reach it once.
  task automatic run_abort_payload();
    int first;
    int discarded;
    int length;
    int whole;
    int cut;
    bit ready;
    watchdog_ns = 1_500_000.0;
    power_on();
    set_ready(READY_LOW, 0);
    first = dronne_ais_tb.u_stream.packets;
    discarded = dronne_ais_tb.u_stream.discarded;
    decode_channel(0, 2, ready);
    if (!ready) begin
      return;
    end
    whole = case_message(0, 12);
    cut = case_message(0, 16);
    head_message(length);
    if (dronne_ais_tb.m_axis_tdata[23:19] != 5'd16) begin
      accept_words(length, "message ahead of the cut one");
      head_message(length);
    end
    accept_words(length - 1, "16-byte message before the cut");
    wait_valid();
    if (!dronne_ais_tb.m_axis_tvalid || !dronne_ais_tb.m_axis_tlast || dronne_ais_tb.m_axis_tdata !== ABORT_WORD) begin
      fail($sformatf("last word of the 16-byte message on the port is %08h, tlast %0b, not 8000_0000 with tlast",
                     dronne_ais_tb.m_axis_tdata, dronne_ais_tb.m_axis_tlast));
    end
    dronne_ais_tb.u_sequencer.reset_pulse(STREAM, random_real(BUS_RESET_MIN, BUS_RESET_MIN + 100.0));
    set_ready(READY_ALWAYS, 100);
    wait_message(cut, first, 20_000.0);

    if (copies_of(whole, first) != 1 || copies_of(cut, first) != 1) begin
      fail($sformatf("abort payload: the receiver took the 12-byte message %0d times and the 16-byte one %0d times",
                     copies_of(whole, first), copies_of(cut, first)));
    end
    if (dronne_ais_tb.u_stream.discarded - discarded != 1) begin
      fail($sformatf("abort payload: the receiver discarded %0d packets after the cut, one expected",
                     dronne_ais_tb.u_stream.discarded - discarded));
    end
    void'(compare_loose(first, dronne_ais_tb.u_stream.packets, -1, 1, 0, "abort payload"));
    check_message_counters("abort payload");
  endtask

  // APB RESET ACROSS A JOINT CORE AND STREAM RESET
  // Two words of the head message are accepted and tready falls. dsp_rst_n and bus_rst_n then overlap by 106 ns, and
  // presetn falls 67 ns after the core's release and rises 169 ns after the stream's, each pin held at least its
  // minimum. The two cut words must be closed by an abort packet, and the channel B message decoded afterwards must
  // reach the receiver once. The queued messages may have been cleared by the overlap, but none may come twice.
  task automatic run_presetn_overlap();
    int first;
    int discarded;
    int length;
    int fresh;
    bit ready;
    watchdog_ns = 1_500_000.0;
    power_on();
    set_ready(READY_LOW, 0);
    first = dronne_ais_tb.u_stream.packets;
    decode_channel(0, 2, ready);
    if (!ready) begin
      return;
    end
    fresh = case_message(1, 8);
    head_message(length);
    accept_words(2, "head message before the resets");
    discarded = dronne_ais_tb.u_stream.discarded;
    note($sformatf("2 of the %0d words of the head message accepted", length));

    // Reset sequence
    dronne_ais_tb.u_sequencer.drive_reset(CORE, 0);
    #106.0;
    dronne_ais_tb.u_sequencer.drive_reset(STREAM, 0);
    #106.0;
    dronne_ais_tb.u_sequencer.drive_reset(CORE, 1);
    #67.0;
    dronne_ais_tb.u_sequencer.drive_reset(APB, 0);
    #50.0;
    dronne_ais_tb.u_sequencer.drive_reset(STREAM, 1);
    #169.0;
    dronne_ais_tb.u_sequencer.drive_reset(APB, 1);
    wait_pclk(4);
    set_ready(READY_ALWAYS, 100);

    decode_channel(1, 1, ready);
    if (!ready) begin
      return;
    end
    wait_message(fresh, first, 20_000.0);
    if (copies_of(fresh, first) != 1) begin
      fail($sformatf("presetn overlap: the message decoded after the resets reached the receiver %0d times",
                     copies_of(fresh, first)));
    end
    if (dronne_ais_tb.u_stream.discarded - discarded != 1) begin
      fail($sformatf("presetn overlap: the receiver discarded %0d packets after the cut, one expected",
                     dronne_ais_tb.u_stream.discarded - discarded));
    end
    void'(compare_loose(first, dronne_ais_tb.u_stream.packets, -1, 1, 0, "presetn overlap"));
    check_stream_epoch("presetn overlap");
  endtask

  // POWER-ON IN MID-PACKET
  // k of the head message's n words are accepted (1 <= k < n, from the seed), then all four reset pins fall together
  // for 1.0 to 1.3 us. An abort packet must close the cut words, the power-on must clear the queued messages, and the
  // channel B message decoded afterwards must reach the receiver once.
  task automatic run_power_on_cut();
    int first;
    int discarded;
    int length;
    int words;
    int fresh;
    bit ready;
    watchdog_ns = 1_500_000.0;
    power_on();
    set_ready(READY_LOW, 0);
    first = dronne_ais_tb.u_stream.packets;
    decode_channel(0, 2, ready);
    if (!ready) begin
      return;
    end
    fresh = case_message(1, 8);
    head_message(length);
    words = random_range(1, length - 1);
    accept_words(words, "head message before the power-on");
    discarded = dronne_ais_tb.u_stream.discarded;
    note($sformatf("%0d of the %0d words of the head message accepted", words, length));

    dronne_ais_tb.u_sequencer.power_on_reset(random_real(1000.0, 1300.0));
    wait_pclk(4);
    take_reset_abort("power-on reset in mid-packet");
    set_ready(READY_ALWAYS, 100);

    decode_channel(1, 1, ready);
    if (!ready) begin
      return;
    end
    wait_message(fresh, first, 20_000.0);
    if (dronne_ais_tb.u_stream.packets - first != 1 || copies_of(fresh, first) != 1) begin
      fail($sformatf("power-on in mid-packet: %0d packets taken by the receiver, the new message %0d times",
                     dronne_ais_tb.u_stream.packets - first, copies_of(fresh, first)));
    end
    if (dronne_ais_tb.u_stream.discarded - discarded != 1) begin
      fail($sformatf("power-on in mid-packet: the receiver discarded %0d packets after the cut, one expected",
                     dronne_ais_tb.u_stream.discarded - discarded));
    end
    void'(compare_loose(first, dronne_ais_tb.u_stream.packets, -1, 1, 0, "power-on in mid-packet"));
    check_message_counters("power-on in mid-packet");
  endtask

  // CORE RESET JUST AFTER A STREAM RESET
  // Three committed messages wait behind a low tready, with the message buffer's pointers away from zero. In each
  // round bus_rst_n is pulsed for its minimum, and dsp_rst_n falls 1, 10, 20, 30 or 60 ns after it rises and is held
  // for its minimum. bus_rst_n rises at eight phases of bus_clk, 2.5 ns apart, for each delay, since the outcome on a
  // faulty crossing depends on the phase. The pins never overlap. A core reset that falls before the stream's copy of
  // its reset has risen, at the second bus_clk edge after bus_rst_n, may clear both pointers or neither, and a later
  // one must keep them. A kept queue must show its head message on the port again. A cleared one must deliver nothing
  // but at most one abort packet, and is then queued again. Once tready rises after the last round, each message of
  // the last queue must reach the receiver exactly once.
  localparam int CORE_AFTER_STREAM_PHASES = 8;
  localparam int CORE_AFTER_STREAM_DELAYS = 5;
  localparam int CORE_AFTER_STREAM_ROUNDS = CORE_AFTER_STREAM_DELAYS * CORE_AFTER_STREAM_PHASES;
  localparam int CORE_AFTER_STREAM_DRAIN = 400;    // bus_clk edges, far longer than three messages take
  localparam int CORE_AFTER_STREAM_ABORT_BEATS = 9;
  localparam real CORE_AFTER_STREAM_QUEUE_NS = 1_500_000.0;

  function automatic real core_after_stream_delay(input int round);
    case (round % CORE_AFTER_STREAM_DELAYS)
      0: return 1.0;
      1: return 10.0;
      2: return 20.0;
      3: return 30.0;
      default: return 60.0;
    endcase
  endfunction

  // Sends one channel B message so that both pointers leave zero, then queues three messages behind a low tready.
  task automatic queue_three_messages(output bit ready, output int first, output logic [31:0] head);
    ready = 0;
    head = 0;
    set_ready(READY_ALWAYS, 100);
    first = dronne_ais_tb.u_stream.packets;
    decode_channel(1, 1, ready);
    if (!ready) begin
      return;
    end
    wait_message(case_message(1, 8), first, 20_000.0);

    set_ready(READY_LOW, 0);
    wait_bus(4);
    first = dronne_ais_tb.u_stream.packets;
    decode_channel(0, 2, ready);
    if (!ready) begin
      return;
    end
    decode_channel(1, 1, ready);
    if (!ready) begin
      return;
    end
    wait_valid();
    head = dronne_ais_tb.m_axis_tdata;
    if (!dronne_ais_tb.m_axis_tvalid) begin
      fail("core reset after a stream reset: no message on the port before the resets");
      ready = 0;
    end
  endtask

  // Drains the port after a clear, which may deliver one abort packet and nothing else.
  task automatic check_cleared_queue(input string where);
    int packets;
    int beats;
    int aborts;
    int discarded;
    packets = dronne_ais_tb.u_stream.packets;
    beats = dronne_ais_tb.u_stream.beats;
    aborts = dronne_ais_tb.u_stream.aborts;
    discarded = dronne_ais_tb.u_stream.discarded;
    set_ready(READY_ALWAYS, 100);
    wait_bus(CORE_AFTER_STREAM_DRAIN);
    set_ready(READY_LOW, 0);
    wait_bus(4);
    aborts = dronne_ais_tb.u_stream.aborts - aborts;
    if (dronne_ais_tb.u_stream.packets != packets || aborts > 1
        || dronne_ais_tb.u_stream.beats - beats != aborts * CORE_AFTER_STREAM_ABORT_BEATS
        || dronne_ais_tb.u_stream.discarded - discarded != aborts) begin
      fail($sformatf("%s: after the clear the port gave %0d words, %0d abort packets and %0d packets taken by the receiver",
                     where, dronne_ais_tb.u_stream.beats - beats, aborts, dronne_ais_tb.u_stream.packets - packets));
    end
  endtask

  task automatic run_core_after_stream();
    int first;
    int clears;
    int kept;
    int discarded;
    int aborts;
    bit ready;
    bit may_clear;
    real delay;
    logic [31:0] head;
    logic [31:0] committed;
    logic [31:0] sent;
    logic [31:0] aborted;
    realtime stream_release;
    realtime core_fall;
    realtime bus_edge;
    realtime copy_edge;
    realtime dsp_edge;
    realtime start;
    string where;
    watchdog_ns = 2_500_000.0;
    power_on();
    clears = 0;
    kept = 0;
    queue_three_messages(ready, first, head);
    if (!ready) begin
      return;
    end
    discarded = dronne_ais_tb.u_stream.discarded;
    aborts = dronne_ais_tb.u_stream.aborts;

    // A round that leaves the queue broken stops the rounds, and the port is drained as it stands
    for (int round = 0; round < CORE_AFTER_STREAM_ROUNDS; round++) begin
      delay = core_after_stream_delay(round);
      wait_bus(1);
      #(1.0 + 2.5 * real'(round / CORE_AFTER_STREAM_DELAYS));
      dronne_ais_tb.u_sequencer.drive_reset(STREAM, 0);
      #(BUS_RESET_MIN);
      dronne_ais_tb.u_sequencer.drive_reset(STREAM, 1);
      stream_release = $realtime;
      fork
        begin
          @(posedge dronne_ais_tb.bus_clk);
          bus_edge = $realtime;
          @(posedge dronne_ais_tb.bus_clk);
          copy_edge = $realtime;
        end
      join_none
      #(delay);
      dronne_ais_tb.u_sequencer.drive_reset(CORE, 0);
      core_fall = $realtime;
      fork
        begin
          @(posedge dronne_ais_tb.dsp_clk);
          dsp_edge = $realtime;
        end
      join_none
      #(DSP_RESET_MIN);
      dronne_ais_tb.u_sequencer.drive_reset(CORE, 1);
      may_clear = core_fall < copy_edge;
      dronne_ais_tb.u_stream.abort_allowed = may_clear && !dronne_ais_tb.u_stream.expect_abort;
      where = {$sformatf("core reset %0.0f ns after a stream reset, round %0d (bus_rst_n rose at %0.3f ns, ", delay,
                         round, stream_release),
               $sformatf("%0.3f ns before a bus_clk edge, dsp_rst_n fell at %0.3f ns, %0.3f ns %s the stream's copy ",
                         bus_edge - stream_release, core_fall, may_clear ? copy_edge - core_fall : core_fall - copy_edge,
                         may_clear ? "before" : "after"),
               $sformatf("rose and %0.3f ns before a dsp_clk edge)", dsp_edge - core_fall)};
      wait_dsp(8);
      wait_valid();
      if (dronne_ais_tb.m_axis_tvalid && dronne_ais_tb.m_axis_tdata === head) begin
        kept++;
        note($sformatf("%s: head message on the port", where));
        continue;
      end
      if (dronne_ais_tb.m_axis_tvalid && dronne_ais_tb.m_axis_tdata !== ABORT_WORD) begin
        fail($sformatf("%s: word %08h on the port, the head message begins %08h", where, dronne_ais_tb.m_axis_tdata,
                       head));
        break;
      end
      if (!may_clear) begin
        fail($sformatf("%s: the committed messages were cleared (%s on the port)", where,
                       dronne_ais_tb.m_axis_tvalid ? "abort packet" : "nothing"));
        break;
      end
      note($sformatf("%s: the committed messages were cleared (%s on the port)", where,
                     dronne_ais_tb.m_axis_tvalid ? "abort packet" : "nothing"));
      clears++;
      watchdog_ns += CORE_AFTER_STREAM_QUEUE_NS;
      check_cleared_queue(where);
      queue_three_messages(ready, first, head);
      if (!ready) begin
        return;
      end
      discarded = dronne_ais_tb.u_stream.discarded;
      aborts = dronne_ais_tb.u_stream.aborts;
    end
    note($sformatf("core reset after a stream reset: the queue was kept in %0d rounds and cleared in %0d", kept,
                   clears));

    set_ready(READY_ALWAYS, 100);
    start = $realtime;
    while (dronne_ais_tb.u_stream.packets - first < 3 && $realtime - start < 50_000.0) begin
      wait_bus(20);
    end
    wait_bus(200);
    if (dronne_ais_tb.u_stream.packets - first != 3) begin
      fail($sformatf("core reset after a stream reset: %0d packets taken by the receiver, 3 committed",
                     dronne_ais_tb.u_stream.packets - first));
    end
    use_exact = 0;
    check_start = 0;
    void'(compare_messages(first, dronne_ais_tb.u_stream.packets, -1, 1, "core reset after a stream reset"));
    if (dronne_ais_tb.u_stream.discarded != discarded || dronne_ais_tb.u_stream.aborts != aborts) begin
      fail($sformatf("core reset after a stream reset: %0d packets discarded and %0d abort packets, none expected",
                     dronne_ais_tb.u_stream.discarded - discarded, dronne_ais_tb.u_stream.aborts - aborts));
    end

    // Cleared messages stay counted as committed
    read_register(MSG_COMMITTED, committed);
    read_register(MSG_SENT, sent);
    read_register(MSG_ABORTED, aborted);
    if (sent != 32'(dronne_ais_tb.u_stream.messages_in_epoch)
        || aborted != 32'(dronne_ais_tb.u_stream.aborts_in_epoch)
        || committed != sent + 32'(3 * clears)) begin
      fail($sformatf("core reset after a stream reset: MSG_COMMITTED %0d, MSG_SENT %0d, MSG_ABORTED %0d, %s",
                     committed, sent, aborted,
                     $sformatf("the stream delivered %0d messages and %0d abort packets, %0d messages cleared",
                               dronne_ais_tb.u_stream.messages_in_epoch, dronne_ais_tb.u_stream.aborts_in_epoch,
                               3 * clears)));
    end
  endtask

  initial begin
    int position;
    @(run_begin);
    position = test_position("abort_payload");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_abort_payload();
      end_test();
    end
  end

  initial begin
    int position;
    @(run_begin);
    position = test_position("presetn_overlap");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_presetn_overlap();
      end_test();
    end
  end

  initial begin
    int position;
    @(run_begin);
    position = test_position("power_on_cut");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_power_on_cut();
      end_test();
    end
  end

  initial begin
    int position;
    @(run_begin);
    position = test_position("core_after_stream");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_core_after_stream();
      end_test();
    end
  end
