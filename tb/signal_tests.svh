  // SIGNAL CASES
  function automatic bit known_signal_test(input string name);
    return name inside {"preamble_forms", "bin_edge", "residual_laps", "weak_forms"};
  endfunction

  // A case from a joint reset with the registers of its expected file and a pass at each count that it gives. Every
  // expected message must then arrive exactly once with its start, and no other message may arrive.
  task automatic signal_case(input string name, output logic [31:0] residual, output logic [31:0] failed);
    bit loaded;
    int first;
    int sent;
    logic [31:0] cycles;
    logic [31:0] bursts;
    logic [31:0] committed;
    logic [31:0] start_figures [3];
    logic [31:0] end_figures [3];
    residual = 0;
    failed = 0;
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    full_reset();
    write_register(CORR_THRESHOLD, case_threshold);
    write_register(CORR_SHIFT, case_shift);
    write_register(SWEEP_SPAN, case_span);
    write_register(CTRL, 32'h0);
    first = dronne_ais_tb.u_stream.packets;
    case_first_packet = first;
    sent = 0;
    dronne_ais_tb.u_samples.case_next = 0;

    for (int pass = 0; pass < case_passes; pass++) begin
      if (case_pass_after[pass] > sent) begin
        feed_case_words(case_pass_after[pass] - sent);
        sent = case_pass_after[pass];
      end
      read_pass_figures(start_figures);
      run_pass(1_000_000.0, cycles, bursts);
      read_pass_figures(end_figures);
      note($sformatf("%s pass %0d: %0d hits processed, %0d failed, %0d residual, %0d committed", name, pass, bursts,
                     end_figures[0] - start_figures[0], end_figures[1] - start_figures[1],
                     end_figures[2] - start_figures[2]));
    end

    wait_messages_delivered(100_000.0, committed);
    use_exact = 0;
    check_start = 1;
    start_shift = 0;
    void'(compare_messages(first, dronne_ais_tb.u_stream.packets, -1, 1, name));
    check_message_counters(name);
    read_register(MSG_RESIDUAL, residual);
    read_register(BURSTS_FAILED, failed);
  endtask

  // A clean burst that its subtraction leaves strong is found again when the sweep goes back after it, and then
  // decoded and dropped as a residual.
  localparam string AFTER_SUBTRACTION = "a clean burst was decoded again from what its subtraction left";

  function automatic void check_no_residual(input string name, input logic [31:0] residual, input string reason);
    if (residual != 0) begin
      fail($sformatf("%s: MSG_RESIDUAL %0d, %s", name, residual, reason));
    end
  endfunction

  // A clean burst alone at a lane centre gives no failed hit in the model, before or after its subtraction, so a
  // failed hit near a bin edge is a miss or the remains of a poor subtraction.
  function automatic void check_no_failed(input string name, input logic [31:0] failed);
    if (failed != 0) begin
      fail($sformatf("%s: BURSTS_FAILED %0d, a clean burst alone at a lane centre leaves none", name, failed));
    end
  endfunction

  task automatic signal_setup(input realtime limit);
    watchdog_ns = limit;
    power_on();
    set_ready(READY_ALWAYS, 100);
  endtask

  // PREAMBLE FORMS
  // One burst of each of the four forms that the training and the NRZI level before it can take.
  task automatic run_preamble_forms();
    logic [31:0] residual;
    logic [31:0] failed;
    signal_setup(2_000_000.0);
    note({"preamble_forms: the expected messages come in the order training from 0 after +1, from 0 after -1, ",
          "from 1 after +1, from 1 after -1"});
    signal_case("preamble_forms", residual, failed);
    check_no_residual("preamble_forms", residual, AFTER_SUBTRACTION);
  endtask

  // BIN EDGES
  // Clean bursts just below an edge between two lanes' bins, the first two of fixed parameters near the edges at
  // 0 Hz and 1,500 Hz, and then one on each channel at a carrier phase that release 2.0 misses.
  task automatic run_bin_edge();
    logic [31:0] residual;
    logic [31:0] failed;
    signal_setup(3_000_000.0);
    signal_case("bin_edge_zero", residual, failed);
    check_no_residual("bin_edge_zero", residual, AFTER_SUBTRACTION);
    check_no_failed("bin_edge_zero", failed);
    signal_case("bin_edge_outer", residual, failed);
    check_no_residual("bin_edge_outer", residual, AFTER_SUBTRACTION);
    check_no_failed("bin_edge_outer", failed);
    signal_case("bin_edge_phases", residual, failed);
    check_no_residual("bin_edge_phases", residual, AFTER_SUBTRACTION);
    check_no_failed("bin_edge_phases", failed);
  endtask

  // RESIDUAL RULE
  // The identical frame 2,048 and 3,074 samples after the first is a new burst, so every copy is sent and none is
  // counted as a residual.
  task automatic run_residual_laps();
    logic [31:0] residual;
    logic [31:0] failed;
    signal_setup(3_000_000.0);
    signal_case("residual_laps", residual, failed);
    check_no_residual("residual_laps", residual, "every copy lies at least 2,048 samples from the others");
  endtask

  // WEAKER FORMS UNDER A STRONGER BURST
  // A form-2 burst 20 samples newer than a stronger form-0 burst on channel A, and a form-3 burst at the start of a
  // stronger form-0 burst on channel B. Each weaker burst is reached after the stronger one is subtracted, with the
  // training of its form up to 12 samples newer than its hit, and must be decoded in the one pass.
  task automatic run_weak_forms();
    logic [31:0] residual;
    logic [31:0] failed;
    signal_setup(3_000_000.0);
    signal_case("weak_forms", residual, failed);
    check_no_residual("weak_forms", residual, AFTER_SUBTRACTION);
    check_one_pass("weak_forms");
  endtask

  initial begin
    int position;
    @(run_begin);
    position = test_position("preamble_forms");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_preamble_forms();
      end_test();
    end
  end

  initial begin
    int position;
    @(run_begin);
    position = test_position("bin_edge");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_bin_edge();
      end_test();
    end
  end

  initial begin
    int position;
    @(run_begin);
    position = test_position("residual_laps");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_residual_laps();
      end_test();
    end
  end

  initial begin
    int position;
    @(run_begin);
    position = test_position("weak_forms");
    if (position >= 0) begin
      wait (test_turn == position);
      begin_test();
      run_weak_forms();
      end_test();
    end
  end
