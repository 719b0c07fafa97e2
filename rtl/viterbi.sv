// Eight-state GMSK detector with phase tracking, level store and burst fit sums.
module viterbi
  import gmsk_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,      // opens the clock gate
  input  logic               start,          // pulse: new burst
  input  logic signed [2:0]  frac,           // start fraction in quarter samples
  input  logic               first_level,    // level of the first training symbol, 1 = +1
  input  logic               in_valid,       // derotated samples n and n + 1, from o - 8 on
  input  logic signed [9:0]  in_i0,
  input  logic signed [9:0]  in_q0,
  input  logic signed [9:0]  in_i1,
  input  logic signed [9:0]  in_q1,
  input  logic               in_last,        // last pair of the burst
  output logic               level_valid,
  output logic               level,          // decided a_k, 1 = +1, from symbol 0 on
  output logic [15:0]        track,          // phase correction to the derotator
  output logic               done,           // pulse: all levels out
  input  logic [8:0]         sym_rd_index,   // level store
  output logic               sym_rd_level,   // a cycle after sym_rd_index
  input  logic [1:0]         fit_rd_entry,   // fit sums of windows 1 .. 64 * (fit_rd_entry + 1), 0..2
  output logic signed [21:0] fit_track_sum,  // a cycle after fit_rd_entry
  output logic signed [30:0] fit_track_sum_sum,
  output logic signed [22:0] fit_timing,
  output logic signed [22:0] fit_timing_base
);

  localparam int SAMPLE_BITS = 10 - DETECTOR_SHIFT;
  localparam int PAIR_BITS = 14;
  localparam int WINDOW_BITS = 15;
  localparam int BRANCH_SHIFT = 3;
  localparam int BRANCH_BITS = WINDOW_BITS - BRANCH_SHIFT;
  localparam int METRIC_BITS = 13;
  localparam int START_PENALTY = 1 << (METRIC_BITS - 3);
  localparam int TRACEBACK = 32;
  localparam int WINDOWS = 255;
  localparam int FIT_ENTRIES = 3;
  localparam int UNWRAPPED_BITS = 20;
  localparam int FIT_DROP = 4;
  localparam int FIT_SAMPLE_BITS = 14;
  localparam int TRACK_SUM_BITS = 22;
  localparam int TRACK_SUM_SUM_BITS = 31;
  localparam int TIMING_BITS = 23;
  localparam int FLUSH_DELAY = 5;

  // CLOCK GATE
  // Registers that load only at a burst start or behind one of the valid bits below run on a gated clock, open in
  // every cycle in which any of them loads. The valid bits and the start stay on the free clock.
  logic demodulator_clock_en;
  logic demodulator_clk;

  clock_gate u_cg_demodulator (
    .clk         (clk),
    .enable      (demodulator_clock_en),
    .test_enable (test_mode),
    .gated_clk   (demodulator_clk)
  );

  // BURST SETTINGS
  // The reference taps of the burst's fraction are taken at the start, so no table lookup precedes the products.
  logic signed [3:0] reference_re [4][2];
  logic signed [3:0] reference_im [4][2];
  logic              skip;

  always_ff @(posedge demodulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 4; position++) begin
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
          reference_re[position][bit_index] <= '0;
          reference_im[position][bit_index] <= '0;
        end
      end
      skip <= 1'b0;
    end else if (start) begin
      for (int position = 0; position < 4; position++) begin
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
          reference_re[position][bit_index] <= 4'(REFERENCE_RE[table_fraction(frac)][position][bit_index]);
          reference_im[position][bit_index] <= 4'(REFERENCE_IM[table_fraction(frac)][position][bit_index]);
        end
      end
      skip <= sample_skip(frac);
    end
  end

  // SAMPLE ALIGNMENT
  // With a positive fraction the symbols start one sample later, so the stream pairs the held second
  // sample of one input pair with the first sample of the next.
  logic signed [9:0] held_i;
  logic signed [9:0] held_q;
  logic              held;
  logic              pair_valid;
  logic signed [9:0] pair_i0;
  logic signed [9:0] pair_q0;
  logic signed [9:0] pair_i1;
  logic signed [9:0] pair_q1;

  always_ff @(posedge demodulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (start) begin
      held <= 1'b0;
    end else if (in_valid) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge demodulator_clk) begin
    if (in_valid) begin
      held_i <= in_i1;
      held_q <= in_q1;
    end
  end

  assign pair_valid = in_valid && (!skip || held);
  assign pair_i0 = skip ? held_i : in_i0;
  assign pair_q0 = skip ? held_q : in_q0;
  assign pair_i1 = skip ? in_i0 : in_i1;
  assign pair_q1 = skip ? in_q0 : in_q1;

  // WINDOW POSITION
  // Window m holds stream pairs 2m + 3 (late half of symbol m - 1) and 2m + 4 (early half of symbol m).
  logic [9:0] pair_count;
  logic [8:0] pair_window;
  logic       in_window;
  logic       late_half;

  always_ff @(posedge demodulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (start) begin
      pair_count <= '0;
    end else if (pair_valid) begin
      pair_count <= pair_count + 10'd1;
    end
  end

  assign pair_window = 9'((pair_count - 10'd3) >> 1);
  assign in_window = (pair_count >= 10'd5) && (pair_count <= 10'(2 * WINDOWS + 4));
  assign late_half = pair_count[0];

  // STAGE 1 SCALED PAIR
  logic                          s1_valid;
  logic                          s1_late;
  logic                          s1_odd;
  logic [8:0]                    s1_window;
  logic signed [SAMPLE_BITS-1:0] s1_i0;
  logic signed [SAMPLE_BITS-1:0] s1_q0;
  logic signed [SAMPLE_BITS-1:0] s1_i1;
  logic signed [SAMPLE_BITS-1:0] s1_q1;
  // Packed, so that synthesis and the RTL readers name each bit alike; the products read the taps as signed.
  logic [1:0][3:0]               s1_re0;
  logic [1:0][3:0]               s1_side0;
  logic [1:0][3:0]               s1_re1;
  logic [1:0][3:0]               s1_im1;
  logic [1:0]                    position0;
  logic [1:0]                    position1;

  // The taps of the pair's positions are chosen here, and the first sample's side tap already carries the
  // sign of an even window, so the products follow registers alone.
  assign position0 = late_half ? 2'd0 : 2'd2;
  assign position1 = late_half ? 2'd1 : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pair_valid && in_window && !start;
    end
  end

  always_ff @(posedge clk) begin
    s1_late <= late_half;
    s1_odd <= pair_window[0];
    s1_window <= pair_window;
    s1_i0 <= SAMPLE_BITS'(pair_i0 >>> DETECTOR_SHIFT);
    s1_q0 <= SAMPLE_BITS'(pair_q0 >>> DETECTOR_SHIFT);
    s1_i1 <= SAMPLE_BITS'(pair_i1 >>> DETECTOR_SHIFT);
    s1_q1 <= SAMPLE_BITS'(pair_q1 >>> DETECTOR_SHIFT);
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      s1_re0[bit_index] <= reference_re[position0][bit_index];
      s1_side0[bit_index] <= pair_window[0] ? reference_im[position0][bit_index] : -reference_im[position0][bit_index];
      s1_re1[bit_index] <= reference_re[position1][bit_index];
      s1_im1[bit_index] <= reference_im[position1][bit_index];
    end
  end

  // STAGE 2 PRODUCTS
  // Branch values of the pair for a_{m-1} = +1 (upper) and a_{m-1} = -1 (lower, the conjugate pattern),
  // and the phase errors from the pair's second sample.
  logic signed [PAIR_BITS-1:0] pair_upper [2];
  logic signed [PAIR_BITS-1:0] pair_lower [2];
  logic signed [PAIR_BITS-1:0] pair_error_upper [2];
  logic signed [PAIR_BITS-1:0] pair_error_lower [2];

  always_comb begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      logic signed [PAIR_BITS-1:0] main0;
      logic signed [PAIR_BITS-1:0] side0;
      logic signed [PAIR_BITS-1:0] rr1;
      logic signed [PAIR_BITS-1:0] ii1;
      logic signed [PAIR_BITS-1:0] ir1;
      logic signed [PAIR_BITS-1:0] ri1;
      logic signed [PAIR_BITS-1:0] main1;
      logic signed [PAIR_BITS-1:0] side1;
      // first sample, real parts only
      main0 = PAIR_BITS'((s1_odd ? s1_q0 : s1_i0) * $signed(s1_re0[bit_index]));
      side0 = PAIR_BITS'((s1_odd ? s1_i0 : s1_q0) * $signed(s1_side0[bit_index]));

      // second sample
      rr1 = PAIR_BITS'(s1_i1 * $signed(s1_re1[bit_index]));
      ii1 = PAIR_BITS'(s1_q1 * $signed(s1_im1[bit_index]));
      ir1 = PAIR_BITS'(s1_q1 * $signed(s1_re1[bit_index]));
      ri1 = PAIR_BITS'(s1_i1 * $signed(s1_im1[bit_index]));
      main1 = s1_odd ? ir1 : rr1;
      side1 = s1_odd ? ri1 : -ii1;

      pair_upper[bit_index] = main0 + side0 + main1 + side1;
      pair_lower[bit_index] = main0 - side0 + main1 - side1;
      if (s1_odd) begin
        pair_error_upper[bit_index] = ii1 - rr1;
        pair_error_lower[bit_index] = -rr1 - ii1;
      end else begin
        pair_error_upper[bit_index] = ir1 + ri1;
        pair_error_lower[bit_index] = ir1 - ri1;
      end
    end
  end

  logic                        s2_valid;
  logic                        s2_late;
  logic                        s2_odd;
  logic [8:0]                  s2_window;
  logic signed [PAIR_BITS-1:0] s2_upper [2];
  logic signed [PAIR_BITS-1:0] s2_lower [2];
  logic signed [PAIR_BITS-1:0] s2_error_upper [2];
  logic signed [PAIR_BITS-1:0] s2_error_lower [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    s2_late <= s1_late;
    s2_odd <= s1_odd;
    s2_window <= s1_window;
    s2_upper <= pair_upper;
    s2_lower <= pair_lower;
    s2_error_upper <= pair_error_upper;
    s2_error_lower <= pair_error_lower;
  end

  // STAGE 3 WINDOW SUMS
  // branch[b][c] and error[b][c] for a_{m-1} = b and a_m = c, and error_difference[b][c], the late-half
  // error less the early-half one. The lower pattern of a_m = c belongs to a_m = not c. A window's late-half
  // pair waits in its own registers, so each sum adds two registers.
  logic                          window_valid;
  logic                          window_odd;
  logic [8:0]                    window_index;
  logic signed [WINDOW_BITS-1:0] branch [2][2];
  logic signed [WINDOW_BITS-1:0] error [2][2];
  logic signed [WINDOW_BITS-1:0] error_difference [2][2];
  logic signed [PAIR_BITS-1:0]   late_upper [2];
  logic signed [PAIR_BITS-1:0]   late_lower [2];
  logic signed [PAIR_BITS-1:0]   late_error_upper [2];
  logic signed [PAIR_BITS-1:0]   late_error_lower [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= s2_valid && !s2_late && !start;
    end
  end

  always_ff @(posedge demodulator_clk) begin
    if (s2_valid && s2_late) begin
      late_upper <= s2_upper;
      late_lower <= s2_lower;
      late_error_upper <= s2_error_upper;
      late_error_lower <= s2_error_lower;
    end
    if (s2_valid && !s2_late) begin
      window_odd <= s2_odd;
      window_index <= s2_window;
      for (int c = 0; c < 2; c++) begin
        branch[1][c] <= WINDOW_BITS'(late_upper[c]) + WINDOW_BITS'(s2_upper[c]);
        branch[0][1-c] <= WINDOW_BITS'(late_lower[c]) + WINDOW_BITS'(s2_lower[c]);
        error[1][c] <= WINDOW_BITS'(late_error_upper[c]) + WINDOW_BITS'(s2_error_upper[c]);
        error[0][1-c] <= WINDOW_BITS'(late_error_lower[c]) + WINDOW_BITS'(s2_error_lower[c]);
        error_difference[1][c] <= WINDOW_BITS'(late_error_upper[c]) - WINDOW_BITS'(s2_error_upper[c]);
        error_difference[0][1-c] <= WINDOW_BITS'(late_error_lower[c]) - WINDOW_BITS'(s2_error_lower[c]);
      end
    end
  end

  // ADD COMPARE SELECT
  // Path metrics wrap modulo 2^METRIC_BITS; the spread between states stays below half the range, so
  // the sign of a wrapped difference orders them.
  logic signed [BRANCH_BITS-1:0] scaled [2][2];
  logic [METRIC_BITS-1:0]        metric [8];
  logic [METRIC_BITS-1:0]        metric_next [8];
  logic [TRACEBACK-1:0]          history [4];
  logic [TRACEBACK-1:0]          history_next [4];
  logic [1:0]                    best;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 2; c++) begin
        scaled[b][c] = BRANCH_BITS'(branch[b][c] >>> BRANCH_SHIFT);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        logic                   plus_sign;
        logic                   minus_sign;
        logic [METRIC_BITS-1:0] plus_metric;
        logic [METRIC_BITS-1:0] minus_metric;
        logic [METRIC_BITS-1:0] difference;
        logic [METRIC_BITS-1:0] survivor;
        logic                   plus_chosen;
        logic                   origin_sign;
        plus_sign = 1'(s) ^ !window_odd;
        minus_sign = 1'(s) ^ window_odd;
        plus_metric = metric[{plus_sign, 1'b1, 1'(b)}];
        minus_metric = metric[{minus_sign, 1'b0, 1'(b)}];
        difference = plus_metric - minus_metric;
        plus_chosen = !difference[METRIC_BITS-1];
        survivor = plus_chosen ? plus_metric : minus_metric;
        origin_sign = plus_chosen ? plus_sign : minus_sign;
        history_next[2*s+b] = {history[{origin_sign, plus_chosen}][TRACEBACK-2:0], plus_chosen};
        for (int c = 0; c < 2; c++) begin
          if (s == 0) begin
            metric_next[4*s+2*b+c] = survivor + METRIC_BITS'(scaled[b][c]);
          end else begin
            metric_next[4*s+2*b+c] = survivor - METRIC_BITS'(scaled[b][c]);
          end
        end
      end
    end
  end

  // The path starts in the state of the first training symbol's level taken twice, whose sign follows from the
  // estimator's phase for every preamble form.
  logic [2:0] start_state;

  assign start_state = first_level ? 3'd7 : 3'd0;

  always_ff @(posedge demodulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int state = 0; state < 8; state++) begin
        metric[state] <= '0;
      end
    end else if (start) begin
      for (int state = 0; state < 8; state++) begin
        metric[state] <= (3'(state) == start_state) ? '0 : METRIC_BITS'(-START_PENALTY);
      end
    end else if (window_valid) begin
      metric <= metric_next;
    end
  end

  always_ff @(posedge demodulator_clk) begin
    if (window_valid) begin
      history <= history_next;
    end
  end

  // DECIDED LEVELS
  logic       run_level_valid;
  logic       run_level;
  logic       flushing;
  logic [5:0] flush_count;
  logic [TRACEBACK:0] flush_levels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_level_valid <= 1'b0;
    end else begin
      run_level_valid <= window_valid && (window_index > 9'(TRACEBACK)) && !start;
    end
  end

  always_ff @(posedge clk) begin
    run_level <= history_next[best][TRACEBACK-1];
  end

  // TENTATIVE PATH
  // The best state picks the pattern for the phase error and the fit sums. Within one (sign, a_{m-1})
  // the two a_m differ by the branch value alone, so the first round compares branch values.
  // Packed, so that synthesis and the RTL readers name each bit alike.
  logic [1:0] upper_wins;
  logic [1:0] upper_ties;
  logic       tentative_valid;
  logic signed [WINDOW_BITS-1:0] held_branch [2][2];
  logic signed [WINDOW_BITS-1:0] held_error [2][2];
  logic signed [WINDOW_BITS-1:0] held_error_difference [2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tentative_valid <= 1'b0;
    end else begin
      tentative_valid <= window_valid && !start;
    end
  end

  always_ff @(posedge demodulator_clk) begin
    if (window_valid) begin
      for (int b = 0; b < 2; b++) begin
        upper_wins[b] <= (scaled[b][1] >= scaled[b][0]);
        upper_ties[b] <= (scaled[b][1] == scaled[b][0]);
      end
      held_branch <= branch;
      held_error <= error;
      held_error_difference <= error_difference;
    end
  end

  logic [METRIC_BITS-1:0] finalist_metric [4];
  logic [METRIC_BITS-1:0] first_difference;
  logic [METRIC_BITS-1:0] second_difference;
  logic [1:0]             first_pick;
  logic [1:0]             second_pick;
  logic [METRIC_BITS-1:0] final_difference;
  logic [1:0]             winner;
  logic [3:0]             finalist_levels;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        logic current;
        current = upper_ties[b] ? 1'b1 : (upper_wins[b] ^ 1'(s));
        finalist_levels[2*s+b] = current;
        finalist_metric[2*s+b] = metric[{1'(s), 1'(b), current}];
      end
    end
  end

  assign first_difference = finalist_metric[0] - finalist_metric[1];
  assign second_difference = finalist_metric[2] - finalist_metric[3];
  assign first_pick = first_difference[METRIC_BITS-1] ? 2'd1 : 2'd0;
  assign second_pick = second_difference[METRIC_BITS-1] ? 2'd3 : 2'd2;
  assign final_difference = finalist_metric[first_pick] - finalist_metric[second_pick];
  assign winner = final_difference[METRIC_BITS-1] ? second_pick : first_pick;

  logic best_sign;
  logic best_previous;
  logic best_current;
  logic loop_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      best_sign <= 1'b0;
      best_previous <= 1'b0;
      best_current <= 1'b0;
      loop_valid <= 1'b0;
    end else if (start) begin
      best <= '0;
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= tentative_valid;
      if (tentative_valid) begin
        best <= winner;
        best_sign <= winner[1];
        best_previous <= winner[0];
        best_current <= finalist_levels[winner];
      end
    end
  end

  // PHASE LOOP
  // Second order: the phase steps by 1.5 times the error plus the integrated frequency, so a residual
  // frequency error leaves no standing phase lag.
  logic signed [WINDOW_BITS-1:0] loop_error;
  logic signed [WINDOW_BITS-1:0] loop_branch;
  logic signed [19:0]            frequency;
  logic signed [19:0]            frequency_next;
  logic signed [WINDOW_BITS-1:0] loop_error_difference;

  assign loop_error = best_sign ? -held_error[best_previous][best_current] : held_error[best_previous][best_current];
  assign loop_branch = best_sign ? -held_branch[best_previous][best_current] : held_branch[best_previous][best_current];
  assign loop_error_difference = best_sign ? -held_error_difference[best_previous][best_current]
                                     : held_error_difference[best_previous][best_current];
  assign frequency_next = frequency + 20'(loop_error >>> 1);

  always_ff @(posedge demodulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      track <= '0;
    end else if (start) begin
      frequency <= '0;
      track <= '0;
    end else if (loop_valid) begin
      frequency <= frequency_next;
      track <= track + 16'(loop_error) + 16'(loop_error >>> 1) + 16'(frequency_next >>> 4);
    end
  end

  // BURST FIT SUMS
  // The unwrapped track of each window feeds a sum and a sum of sums, from which the remodulator fits a line.
  // A start error shows as phase error in proportion to the signal's frequency at the two error samples: both
  // follow the level in an equal-level window, and across a transition the late one follows a_{m-1} and the
  // early one has the opposite sign. The timing sum therefore adds the error or the difference, signed by that
  // level. The window values add up for the timing scale and the amplitude. All four are kept after windows 64,
  // 128 and 192.
  logic signed [UNWRAPPED_BITS-1:0]     unwrapped;
  logic signed [TIMING_BITS-1:0]        timing;
  logic signed [TIMING_BITS-1:0]        timing_base;
  logic signed [TIMING_BITS-1:0]        timing_next;
  logic signed [TIMING_BITS-1:0]        timing_base_next;
  logic [7:0]                           fit_window;
  logic [7:0]                           fit_window_next;
  logic                                 fit_block_end;
  logic [1:0]                           fit_entry;

  assign fit_window_next = fit_window + 8'd1;
  assign fit_block_end = (fit_window_next[5:0] == 6'd0) && (fit_window_next[7:6] != 2'd0);
  assign fit_entry = fit_window_next[7:6] - 2'd1;

  always_comb begin
    if (best_previous == best_current) begin
      timing_next = best_current ? timing + TIMING_BITS'(loop_error) : timing - TIMING_BITS'(loop_error);
    end else begin
      timing_next = best_previous ? timing + TIMING_BITS'(loop_error_difference)
                                  : timing - TIMING_BITS'(loop_error_difference);
    end
    timing_base_next = timing_base + TIMING_BITS'(loop_branch);
  end

  logic signed [TIMING_BITS-1:0] timing_store [FIT_ENTRIES];
  logic signed [TIMING_BITS-1:0] timing_base_store [FIT_ENTRIES];

  always_ff @(posedge demodulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
      timing <= '0;
      timing_base <= '0;
      fit_window <= '0;
    end else if (start) begin
      unwrapped <= '0;
      timing <= '0;
      timing_base <= '0;
      fit_window <= '0;
    end else if (loop_valid) begin
      unwrapped <= unwrapped + UNWRAPPED_BITS'(loop_error) + UNWRAPPED_BITS'(loop_error >>> 1)
                   + UNWRAPPED_BITS'(frequency_next >>> 4);
      timing <= timing_next;
      timing_base <= timing_base_next;
      fit_window <= fit_window_next;
    end
  end

  always_ff @(posedge demodulator_clk) begin
    if (loop_valid && fit_block_end) begin
      timing_store[fit_entry] <= timing_next;
      timing_base_store[fit_entry] <= timing_base_next;
    end
  end

  // Track sums, one and two cycles behind the loop.
  logic                                 sum_valid;
  logic                                 sum_block_end;
  logic [1:0]                           sum_entry;
  logic                                 sum_sum_valid;
  logic                                 sum_sum_block_end;
  logic [1:0]                           sum_sum_entry;
  logic signed [FIT_SAMPLE_BITS-1:0]    fit_sample;
  logic signed [UNWRAPPED_BITS-FIT_DROP-1:0] unwrapped_coarse;
  logic signed [TRACK_SUM_BITS-1:0]     track_sum;
  logic signed [TRACK_SUM_SUM_BITS-1:0] track_sum_sum;
  logic signed [TRACK_SUM_SUM_BITS-1:0] track_sum_sum_next;
  logic signed [TRACK_SUM_BITS-1:0]     track_sum_store [FIT_ENTRIES];
  logic signed [TRACK_SUM_SUM_BITS-1:0] track_sum_sum_store [FIT_ENTRIES];

  assign unwrapped_coarse = (UNWRAPPED_BITS-FIT_DROP)'(unwrapped >>> FIT_DROP);
  assign fit_sample = (unwrapped_coarse > (UNWRAPPED_BITS-FIT_DROP)'((1 << (FIT_SAMPLE_BITS - 1)) - 1))
                      ? FIT_SAMPLE_BITS'((1 << (FIT_SAMPLE_BITS - 1)) - 1)
                      : (unwrapped_coarse < -(UNWRAPPED_BITS-FIT_DROP)'(1 << (FIT_SAMPLE_BITS - 1)))
                      ? FIT_SAMPLE_BITS'(-(1 << (FIT_SAMPLE_BITS - 1)))
                      : FIT_SAMPLE_BITS'(unwrapped_coarse);
  assign track_sum_sum_next = track_sum_sum + TRACK_SUM_SUM_BITS'(track_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_sum_valid <= 1'b0;
      track_sum <= '0;
      track_sum_sum <= '0;
    end else if (start) begin
      sum_valid <= 1'b0;
      sum_sum_valid <= 1'b0;
      track_sum <= '0;
      track_sum_sum <= '0;
    end else begin
      sum_valid <= loop_valid;
      sum_sum_valid <= sum_valid;
      if (sum_valid) begin
        track_sum <= track_sum + TRACK_SUM_BITS'(fit_sample);
      end
      if (sum_sum_valid) begin
        track_sum_sum <= track_sum_sum_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_block_end <= loop_valid && fit_block_end;
    sum_entry <= fit_entry;
    sum_sum_block_end <= sum_block_end;
    sum_sum_entry <= sum_entry;
  end

  always_ff @(posedge demodulator_clk) begin
    if (sum_sum_valid && sum_sum_block_end) begin
      track_sum_store[sum_sum_entry] <= track_sum;
      track_sum_sum_store[sum_sum_entry] <= track_sum_sum_next;
    end
  end

  // FLUSH
  // After the last pair the final best state's survivor and its two levels go out one per cycle.
  logic [FLUSH_DELAY-1:0] ending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= '0;
      flushing <= 1'b0;
      flush_count <= '0;
    end else if (start) begin
      ending <= '0;
      flushing <= 1'b0;
      flush_count <= '0;
    end else begin
      ending <= {ending[FLUSH_DELAY-2:0], in_valid && in_last};
      if (ending[FLUSH_DELAY-1]) begin
        flushing <= 1'b1;
        flush_count <= 6'(TRACEBACK + 1);
      end else if (flushing) begin
        flush_count <= flush_count - 6'd1;
        flushing <= (flush_count != 6'd1);
      end
    end
  end

  always_ff @(posedge demodulator_clk) begin
    if (ending[FLUSH_DELAY-1]) begin
      flush_levels <= {history[best][TRACEBACK-2:0], best_previous, best_current};
    end else if (flushing) begin
      flush_levels <= {flush_levels[TRACEBACK-1:0], 1'b0};
    end
  end

  assign level_valid = run_level_valid || flushing;
  assign level = flushing ? flush_levels[TRACEBACK] : run_level;

  // LEVEL STORE
  logic         level_store [256];
  logic [7:0]   level_count;

  always_ff @(posedge demodulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_count <= '0;
    end else if (start) begin
      level_count <= '0;
    end else if (level_valid) begin
      level_count <= level_count + 8'd1;
    end
  end

  always_ff @(posedge demodulator_clk) begin
    if (level_valid) begin
      level_store[level_count] <= level;
    end
  end

  // STORE READS
  logic [1:0] read_entry;

  assign read_entry = (fit_rd_entry == 2'd3) ? 2'd2 : fit_rd_entry;

  always_ff @(posedge clk) begin
    sym_rd_level <= level_store[sym_rd_index[7:0]];
    fit_track_sum <= track_sum_store[read_entry];
    fit_track_sum_sum <= track_sum_sum_store[read_entry];
    fit_timing <= timing_store[read_entry];
    fit_timing_base <= timing_base_store[read_entry];
  end

  // GATE ENABLE
  assign demodulator_clock_en = start || in_valid || s2_valid || window_valid || loop_valid || sum_sum_valid
                             || ending[FLUSH_DELAY-1] || flushing || run_level_valid;

  // DONE
  logic finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      finishing <= flushing && (flush_count == 6'd1);
      done <= finishing;
    end
  end

endmodule
