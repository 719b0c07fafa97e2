// Correlator bank: window, Doppler lanes, best lane and preamble form per offset and the hit decision.
module corr_bank #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,             // opens the clock gates
  input  logic [2:0]         corr_shift,            // static during a pass
  input  logic [17:0]        threshold,
  input  logic               clear,                 // empty the window and peak state (new channel or refill)
  input  logic               sample_valid,          // one sample entering at w[0], only while ready
  input  logic [31:0]        sample,                // {I16, Q16} from the sample buffer
  input  logic [10:0]        sample_index,          // buffer index of that sample = the new window start o
  input  logic               fill,                  // 1: shift only (first 127 of a refill), 0: shift then evaluate
  input  logic               last,                  // last offset of the sweep (M(o-1) counts as 0 after it)
  output logic               ready,                 // can take the next sample
  output logic               busy,                  // a sample, a metric or a hit decision still in flight
  output logic               hit_valid,             // one-cycle pulse
  output logic [10:0]        hit_offset,
  output logic [4:0]         hit_lane,
  output logic [1:0]         hit_form,              // bit 0: training from a 1, bit 1: level -1 before it
  output logic signed [14:0] hit_seg_re [4],        // C[lane][0..3], or C[lane][0..1] of o + 4 form
  output logic signed [14:0] hit_seg_im [4],
  output logic [17:0]        hit_metric_newer,
  output logic [17:0]        hit_metric,
  output logic [17:0]        hit_metric_older,
  output logic               step_done              // pulse each time an offset's metric is known
);

  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int NEAR_GROUPS = GROUPS / 2;
  localparam int FARTHEST = GROUPS - 1 - NEAR_GROUPS;
  localparam int LEVELS = (GROUPS > 1) ? $clog2(GROUPS) : 0;
  localparam int SEGMENTS = 4;
  localparam int LANE_BITS = $clog2(LANES);

  // Cycles from the window's last tap of an offset: a lane at group distance d has its metric final 10 + d cycles
  // later and keeps it for 12 more, its segment sums for 8 more, and its conjugate start flag magnitude from
  // 11 + d on. The metrics are read once every group's is final, and the winner's sums are taken LEVELS + 2 cycles
  // after, which stays inside the 8 up to 24 lanes.
  localparam int SAMPLE_DELAY = 10 + FARTHEST;
  localparam int DECIDE_DELAY = SAMPLE_DELAY + 2 + LEVELS;

  // Form f's training segments are those of o + 4 f, so each offset's best training waits in a line of twelve.
  localparam int FORMS = 4;
  localparam int FORM_DELAY = 4;
  localparam int DEPTH = FORM_DELAY * (FORMS - 1);
  localparam int KEPT_BITS = 60;

  function automatic int distance(input int group);
    return (group < NEAR_GROUPS) ? NEAR_GROUPS - 1 - group : group - NEAR_GROUPS;
  endfunction

  function automatic logic [4:0] mirror(input logic [4:0] lane);
    return 5'(LANES - 1) - lane;
  endfunction

  // WINDOW
  logic        window_busy;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [3:0]  tap_index;
  logic [95:0] taps;
  logic [10:0] step_offset;
  logic        step_last;

  corr_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .corr_shift   (corr_shift),
    .clear        (clear),
    .sample_valid (sample_valid),
    .sample       (sample),
    .sample_index (sample_index),
    .fill         (fill),
    .last         (last),
    .ready        (ready),
    .busy         (window_busy),
    .tap_valid    (tap_valid),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .tap_index    (tap_index),
    .taps         (taps),
    .step_offset  (step_offset),
    .step_last    (step_last)
  );

  // BROADCAST
  // The window sits between the two middle groups, and each group registers the taps from its neighbour nearer
  // to the window, so no broadcast wire spans more than one group.
  logic        group_valid [GROUPS];
  // The registered broadcast is packed, so that synthesis and the RTL readers name each bit alike.
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0]       group_last;
  logic [GROUPS-1:0][3:0]  group_index;
  logic [GROUPS-1:0][95:0] group_taps;

  logic [119:0] lane_segments [LANES];
  logic [17:0]  lane_metric [LANES];
  logic [17:0]  lane_training [LANES];
  logic [15:0]  lane_flag_size [LANES];
  logic [15:0]  lane_conjugate_size [LANES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        source_valid;
    logic        source_first;
    logic        source_last;
    logic [3:0]  source_index;
    logic [95:0] source_taps;

    if (distance(g) == 0) begin : g_near
      assign source_valid = tap_valid;
      assign source_first = tap_first;
      assign source_last = tap_last;
      assign source_index = tap_index;
      assign source_taps = taps;
    end else begin : g_far
      localparam int INNER = (g < NEAR_GROUPS) ? g + 1 : g - 1;
      assign source_valid = group_valid[INNER];
      assign source_first = group_first[INNER];
      assign source_last = group_last[INNER];
      assign source_index = group_index[INNER];
      assign source_taps = group_taps[INNER];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= source_valid && !clear;
      end
    end

    always_ff @(posedge clk) begin
      group_first[g] <= source_first;
      group_last[g] <= source_last;
      group_index[g] <= source_index;
      group_taps[g] <= source_taps;
    end

    // LANES
    for (genvar k = GROUP_LANES * g; k < GROUP_LANES * (g + 1) && k < LANES; k++) begin : g_lane
      corr_lane #(
        .LANES (LANES),
        .LANE  (k)
      ) u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .tap_valid (group_valid[g]),
        .tap_first (group_first[g]),
        .tap_last  (group_last[g]),
        .tap_index (group_index[g]),
        .taps      (group_taps[g]),
        .segments       (lane_segments[k]),
        .metric         (lane_metric[k]),
        .training       (lane_training[k]),
        .flag_size      (lane_flag_size[k]),
        .conjugate_size (lane_conjugate_size[k])
      );
    end
  end

  // OFFSET TIMING
  logic [DECIDE_DELAY:0] token;
  logic [10:0]           offset_early;
  logic                  last_early;
  logic [10:0]           offset_late;
  logic                  last_late;

  assign token[0] = tap_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token[DECIDE_DELAY:1] <= '0;
    end else if (clear) begin
      token[DECIDE_DELAY:1] <= '0;
    end else begin
      token[DECIDE_DELAY:1] <= token[DECIDE_DELAY-1:0];
    end
  end

  // PEAK CLOCK GATE
  // The offset, peak and training registers load a few times an offset, at the token's taps.
  logic peak_clock_en;
  logic peak_clk;

  assign peak_clock_en = token[0] || token[SAMPLE_DELAY] || token[SAMPLE_DELAY+1] || token[DECIDE_DELAY];

  clock_gate u_cg_peak (
    .clk         (clk),
    .enable      (peak_clock_en),
    .test_enable (test_mode),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (token[0]) begin
      offset_early <= step_offset;
      last_early <= step_last;
    end
    if (token[SAMPLE_DELAY]) begin
      offset_late <= offset_early;
      last_late <= last_early;
    end
  end

  // BEST LANE
  // Lowest lane on a tie: the higher lane of a pair wins only with a larger metric.
  logic [17:0] node_metric [LEVELS+1][GROUPS];
  logic [4:0]  node_lane [LEVELS+1][GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_best
    localparam int FIRST = GROUP_LANES * g;
    localparam int COUNT = (LANES - FIRST < GROUP_LANES) ? LANES - FIRST : GROUP_LANES;

    logic [17:0] pair_metric [2];
    logic [4:0]  pair_lane [2];

    for (genvar p = 0; p < 2; p++) begin : g_pair
      localparam int LOW = FIRST + 2 * p;
      if (2 * p + 1 < COUNT) begin : g_two
        assign pair_lane[p] = (lane_metric[LOW+1] > lane_metric[LOW]) ? 5'(LOW + 1) : 5'(LOW);
        assign pair_metric[p] = (lane_metric[LOW+1] > lane_metric[LOW]) ? lane_metric[LOW+1] : lane_metric[LOW];
      end else if (2 * p < COUNT) begin : g_one
        assign pair_lane[p] = 5'(LOW);
        assign pair_metric[p] = lane_metric[LOW];
      end else begin : g_none
        assign pair_lane[p] = 5'(FIRST);
        assign pair_metric[p] = 18'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (pair_metric[1] > pair_metric[0]) begin
        node_metric[0][g] <= pair_metric[1];
        node_lane[0][g] <= pair_lane[1];
      end else begin
        node_metric[0][g] <= pair_metric[0];
        node_lane[0][g] <= pair_lane[0];
      end
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = (GROUPS + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int NODES = (GROUPS + (1 << level) - 1) >> level;

    for (genvar i = 0; i < NODES; i++) begin : g_node
      if (2 * i + 1 < INPUTS) begin : g_two
        always_ff @(posedge clk) begin
          if (node_metric[level-1][2*i+1] > node_metric[level-1][2*i]) begin
            node_metric[level][i] <= node_metric[level-1][2*i+1];
            node_lane[level][i] <= node_lane[level-1][2*i+1];
          end else begin
            node_metric[level][i] <= node_metric[level-1][2*i];
            node_lane[level][i] <= node_lane[level-1][2*i];
          end
        end
      end else begin : g_one
        always_ff @(posedge clk) begin
          node_metric[level][i] <= node_metric[level-1][2*i];
          node_lane[level][i] <= node_lane[level-1][2*i];
        end
      end
    end
  end

  // SHIFTED TRAINING
  // Form f's metric at o is the training of o + 4 f's best lane plus that lane's start flag magnitude at o, or
  // with level -1 before the training (form bit 1) the mirror lane's against the conjugate. It counts only when
  // o + 4 f was evaluated since the last clear.
  logic [DEPTH-1:0]     kept_valid;
  logic [DEPTH-1:0][17:0] kept_training;   // packed, so that its bits keep their row in the netlist's names
  logic [4:0]           kept_lane [DEPTH];
  logic [KEPT_BITS-1:0] kept_segments [DEPTH];
  logic [17:0]          shifted_metric [1:FORMS-1];
  logic [17:0]          form_metric [FORMS];
  logic [4:0]           winner_lane;
  logic [119:0]         winner_segments;

  assign winner_lane = node_lane[LEVELS][0];
  assign winner_segments = lane_segments[winner_lane[LANE_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else if (clear) begin
      kept_valid <= '0;
    end else if (token[DECIDE_DELAY]) begin
      kept_valid <= {kept_valid[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge peak_clk) begin
    if (token[DECIDE_DELAY]) begin
      kept_training[0] <= lane_training[winner_lane[LANE_BITS-1:0]];
      kept_lane[0] <= winner_lane;
      kept_segments[0] <= winner_segments[KEPT_BITS-1:0];
      for (int i = 1; i < DEPTH; i++) begin
        kept_training[i] <= kept_training[i-1];
        kept_lane[i] <= kept_lane[i-1];
        kept_segments[i] <= kept_segments[i-1];
      end
    end
  end

  for (genvar f = 1; f < FORMS; f++) begin : g_form
    localparam int AGE = FORM_DELAY * f - 1;

    logic [4:0]  flag_lane;
    logic [15:0] flag_size;

    if (f >= 2) begin : g_conjugate
      assign flag_lane = mirror(kept_lane[AGE]);
      assign flag_size = lane_conjugate_size[flag_lane[LANE_BITS-1:0]];
    end else begin : g_reference
      assign flag_lane = kept_lane[AGE];
      assign flag_size = lane_flag_size[flag_lane[LANE_BITS-1:0]];
    end

    always_ff @(posedge peak_clk) begin
      if (token[SAMPLE_DELAY+1]) begin
        shifted_metric[f] <= kept_valid[AGE] ? kept_training[AGE] + 18'(flag_size) : 18'd0;
      end
    end

    assign form_metric[f] = shifted_metric[f];
  end

  // BEST FORM
  // The lowest form wins a tie.
  logic [17:0] pair_form_metric [2];
  logic [1:0]  pair_form [2];
  logic [17:0] best_metric;
  logic [1:0]  best_form;

  assign form_metric[0] = node_metric[LEVELS][0];

  for (genvar p = 0; p < 2; p++) begin : g_form_pair
    assign pair_form[p] = (form_metric[2*p+1] > form_metric[2*p]) ? 2'(2 * p + 1) : 2'(2 * p);
    assign pair_form_metric[p] = (form_metric[2*p+1] > form_metric[2*p]) ? form_metric[2*p+1] : form_metric[2*p];
  end

  always_ff @(posedge clk) begin
    if (pair_form_metric[1] > pair_form_metric[0]) begin
      best_metric <= pair_form_metric[1];
      best_form <= pair_form[1];
    end else begin
      best_metric <= pair_form_metric[0];
      best_form <= pair_form[0];
    end
  end

  // PEAK DECISION
  // An offset's hit needs the metric of the offset evaluated after it, so the previous offset waits in these
  // registers. At the sweep's last offset both it and its predecessor are decided; the two cannot both hit.
  logic [17:0]  current_metric;
  logic [4:0]   current_lane;
  logic [1:0]   current_form;
  logic [119:0] current_segments;
  logic         decide;

  logic         previous_valid;
  logic [17:0]  previous_metric;
  logic [17:0]  previous_newer;
  logic [4:0]   previous_lane;
  logic [1:0]   previous_form;
  logic [10:0]  previous_offset;
  logic [119:0] previous_segments;

  logic [17:0]  current_newer;
  logic         previous_hit;
  logic         current_hit;

  assign decide = token[DECIDE_DELAY];
  assign current_metric = best_metric;
  assign current_form = best_form;

  always_comb begin
    if (best_form == 2'd0) begin
      current_lane = winner_lane;
      current_segments = winner_segments;
    end else begin
      current_lane = kept_lane[FORM_DELAY*int'(best_form)-1];
      current_segments = {60'd0, kept_segments[FORM_DELAY*int'(best_form)-1]};
    end
  end
  assign current_newer = previous_valid ? previous_metric : 18'd0;

  assign previous_hit = previous_valid && (previous_metric >= threshold) && (previous_metric > previous_newer)
                     && (previous_metric >= current_metric);
  assign current_hit = last_late && (current_metric >= threshold) && (current_metric > current_newer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      hit_valid <= 1'b0;
      step_done <= 1'b0;
    end else begin
      hit_valid <= decide && !clear && (previous_hit || current_hit);
      step_done <= decide && !clear;
      if (clear) begin
        previous_valid <= 1'b0;
      end else if (decide) begin
        previous_valid <= !last_late;
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (decide) begin
      previous_metric <= current_metric;
      previous_newer <= current_newer;
      previous_lane <= current_lane;
      previous_form <= current_form;
      previous_offset <= offset_late;
      previous_segments <= current_segments;
    end
    if (decide && previous_hit) begin
      hit_offset <= previous_offset;
      hit_lane <= previous_lane;
      hit_form <= previous_form;
      hit_metric_newer <= previous_newer;
      hit_metric <= previous_metric;
      hit_metric_older <= current_metric;
      for (int s = 0; s < SEGMENTS; s++) begin
        hit_seg_re[s] <= previous_segments[30*s+15 +: 15];
        hit_seg_im[s] <= previous_segments[30*s +: 15];
      end
    end else if (decide && current_hit) begin
      hit_offset <= offset_late;
      hit_lane <= current_lane;
      hit_form <= current_form;
      hit_metric_newer <= current_newer;
      hit_metric <= current_metric;
      hit_metric_older <= 18'd0;
      for (int s = 0; s < SEGMENTS; s++) begin
        hit_seg_re[s] <= current_segments[30*s+15 +: 15];
        hit_seg_im[s] <= current_segments[30*s +: 15];
      end
    end
  end

  // OFFSETS IN FLIGHT
  logic [2:0] in_flight;
  logic       counted;

  assign counted = sample_valid && ready && !fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else if (clear) begin
      in_flight <= {2'b00, counted};
    end else begin
      in_flight <= in_flight + {2'b00, counted} - {2'b00, decide};
    end
  end

  assign busy = window_busy || (in_flight != 3'd0);

endmodule
