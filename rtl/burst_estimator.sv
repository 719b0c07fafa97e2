// Carrier phase, frequency, start fraction and gain of a correlator hit.
module burst_estimator
  import gmsk_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,             // pulse: take the hit record
  input  logic [2:0]         corr_shift,        // window shift of the pass, for the gain
  input  logic [10:0]        hit_offset,        // kept by the scheduler, not needed here
  input  logic [4:0]         hit_lane,
  input  logic [1:0]         hit_form,          // preamble form f: bit 0 training from a 1, bit 1 level -1 before
  input  logic signed [14:0] hit_seg_re [4],    // C[lane][0..3], or C[lane][0..1] of o + 4 f
  input  logic signed [14:0] hit_seg_im [4],
  input  logic [17:0]        hit_metric_newer,  // M(o+1)
  input  logic [17:0]        hit_metric,        // M(o)
  input  logic [17:0]        hit_metric_older,  // M(o-1)
  output logic               done,              // pulse: outputs valid until the next start
  output logic [15:0]        phase0,            // carrier phase at o, 65536 = 2 pi
  output logic signed [15:0] freq,              // phase step per sample, lane plus fine
  output logic signed [2:0]  frac,              // start fraction in quarter samples, -2..2
  output logic [3:0]         gain_shift,        // right shift of the samples before derotation
  output logic               first_level        // level of the first training symbol, 1 = +1
);

  localparam int WIDTH = 20;
  localparam int RUNS = 4;
  localparam int GAIN_OFFSET = 16;
  localparam int GAIN_MAX = 7;
  localparam logic [15:0] QUARTER_TURN = 16'h4000;

  // LANE STEP
  // Lane k sits at (2k - LANES + 1) * 250 Hz, which is (2k - LANES + 1) * 1280 / 3 phase units per sample.
  function automatic logic signed [15:0] lane_step(input logic [4:0] lane);
    int numerator;
    numerator = (2 * int'(lane) - LANES + 1) * 1280;
    if (numerator >= 0) begin
      return 16'((numerator + 1) / 3);
    end
    return -16'((-numerator + 1) / 3);
  endfunction

  // FORM TURNS
  // Quarter turns between the shifted training and the start flag of each form.
  function automatic logic [15:0] form_turn(input logic [1:0] form_index);
    case (form_index)
      2'd1: return -QUARTER_TURN;
      2'd2: return QUARTER_TURN <<< 1;
      2'd3: return -QUARTER_TURN;
      default: return 16'd0;
    endcase
  endfunction

  // METRIC MSB
  function automatic logic [4:0] top_bit(input logic [17:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  // HIT RECORD
  // Forms 1 to 3 carry training segments 0 and 1 of offset o + 4 f and zeros in segments 2 and 3. Their angles
  // start from the form's quarter turns less 4 f samples of the lane's frequency.
  logic signed [14:0] segment_re [4];
  logic signed [14:0] segment_im [4];
  logic signed [15:0] lane_base;
  logic signed [15:0] hit_lane_step;
  logic [1:0]         form;
  logic [15:0]        training_turn;

  assign hit_lane_step = lane_step(hit_lane);

  always_ff @(posedge clk) begin
    if (start) begin
      segment_re <= hit_seg_re;
      segment_im <= hit_seg_im;
      lane_base <= hit_lane_step;
      form <= hit_form;
      training_turn <= form_turn(hit_form) - (hit_form[0] ? hit_lane_step <<< 2 : 16'sd0)
                     - (hit_form[1] ? hit_lane_step <<< 3 : 16'sd0);
    end
  end

  // START FRACTION
  // Quarter samples round(2 (M(o+1) - M(o-1)) / (2 M(o) - M(o+1) - M(o-1))), found by comparing the
  // numerator against one half and three halves of the denominator.
  logic signed [19:0] numerator;
  logic signed [19:0] denominator;
  logic [21:0]        numerator_size;
  logic [21:0]        denominator_size;
  logic signed [2:0]  fraction;
  logic [4:0]         gain_sum;
  logic [3:0]         gain;

  assign numerator = 20'(hit_metric_newer) - 20'(hit_metric_older);
  assign denominator = 20'({hit_metric, 1'b0}) - 20'(hit_metric_newer) - 20'(hit_metric_older);
  assign numerator_size = numerator[19] ? 22'(-numerator) << 2 : 22'(numerator) << 2;
  assign denominator_size = 22'(denominator);

  always_comb begin
    if (denominator <= 20'sd0 || numerator_size < denominator_size) begin
      fraction = 3'sd0;
    end else if (numerator_size < denominator_size + (denominator_size << 1)) begin
      fraction = numerator[19] ? -3'sd1 : 3'sd1;
    end else begin
      fraction = numerator[19] ? -3'sd2 : 3'sd2;
    end
  end

  // GAIN
  assign gain_sum = top_bit(hit_metric) + 5'(corr_shift);

  always_comb begin
    if (gain_sum < 5'(GAIN_OFFSET)) begin
      gain = 4'd0;
    end else if (gain_sum > 5'(GAIN_OFFSET + GAIN_MAX)) begin
      gain = 4'(GAIN_MAX);
    end else begin
      gain = 4'(gain_sum - 5'(GAIN_OFFSET));
    end
  end

  // SEQUENCE
  // Run r measures the angle of segment r.
  logic       busy;
  logic       loading;
  logic [1:0] run;
  logic [3:0] step;
  logic       run_end;
  logic       last_run;

  assign run_end = busy && !loading && (step == 4'(CORDIC_STEPS - 1));
  assign last_run = (run == 2'(RUNS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      loading <= 1'b0;
      run <= '0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      loading <= 1'b1;
      run <= '0;
      step <= '0;
    end else if (busy) begin
      if (loading) begin
        loading <= 1'b0;
        step <= '0;
      end else if (!run_end) begin
        step <= step + 4'd1;
      end else if (last_run) begin
        busy <= 1'b0;
      end else begin
        loading <= 1'b1;
        run <= run + 2'd1;
      end
    end
  end

  // CORDIC INPUT
  logic signed [14:0] source_re;
  logic signed [14:0] source_im;

  assign source_re = segment_re[run];
  assign source_im = segment_im[run];

  // CORDIC VECTORING
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [15:0]             angle;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] load_x;
  logic signed [WIDTH-1:0] load_y;
  logic [15:0]             load_angle;

  assign load_x = WIDTH'(source_re) <<< 1;
  assign load_y = WIDTH'(source_im) <<< 1;
  assign load_angle = (run == 2'(RUNS - 1)) ? 16'd0 : training_turn;
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // Steps past the table are never reached while busy; they read 0 so that no read is out of range.
  logic [15:0] step_angle;

  assign step_angle = (step < 4'(CORDIC_STEPS)) ? CORDIC_ANGLE[step] : 16'd0;

  always_ff @(posedge clk) begin
    if (loading) begin
      if (load_x < 0) begin
        x <= -load_x;
        y <= -load_y;
        angle <= load_angle + 16'h8000;
      end else begin
        x <= load_x;
        y <= load_y;
        angle <= load_angle;
      end
    end else if (busy) begin
      if (!y[WIDTH-1]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - step_angle;
      end
    end
  end

  // ANGLE RESULTS
  // The slope sums the segment-to-segment angle steps with weights 1, 2 and 1, or 4, 0 and 0 in forms 1 to 3,
  // which is 128 times the fine frequency in phase units per sample. The carrier phase is taken from the angles
  // and not from the angle of the segments' sum, which nearly cancels in the lane across a bin edge, where the
  // segments stand about 85 degrees apart. It is the mean of the angles of segments 0 to 2 weighted 1, 2 and 1
  // at the middle of segment 1, or in forms 1 to 3 the mean of training segments 0 and 1 at their boundary.
  logic [15:0]        last_angle;
  logic [15:0]        centre_angle;
  logic signed [17:0] bend;
  logic signed [18:0] slope;
  logic [15:0]        final_angle;
  logic signed [15:0] angle_step;
  logic signed [18:0] weighted_step;

  // The last iteration's result is the register value after run_end, so take it one cycle later.
  logic finishing;
  logic [1:0] finished_run;

  assign final_angle = angle;
  assign angle_step = final_angle - last_angle;
  always_comb begin
    if (form != 2'd0) begin
      weighted_step = (finished_run == 2'd1) ? 19'(angle_step) <<< 2 : 19'sd0;
    end else begin
      weighted_step = (finished_run == 2'd2) ? 19'(angle_step) <<< 1 : 19'(angle_step);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finished_run <= '0;
    end else begin
      finishing <= run_end;
      finished_run <= run;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slope <= '0;
    end else if (finishing) begin
      last_angle <= final_angle;
      if (finished_run != 2'd0) begin
        slope <= slope + weighted_step;
      end
      if (finished_run == 2'd1) begin
        centre_angle <= final_angle;
        bend <= -18'(angle_step);
      end
      if (finished_run == 2'd2) begin
        bend <= (form == 2'd0) ? bend + 18'(angle_step) : bend <<< 1;
      end
      if (finished_run == 2'd3) begin
        centre_angle <= centre_angle + 16'(bend >>> 2);
      end
    end
  end

  // OUTPUTS
  // The phase is taken back to the start from 95 half samples after it, or 63 + 8 f in forms 1 to 3. That shift
  // is registered a cycle before the outputs load.
  logic signed [15:0] fine;
  logic signed [26:0] slope_base;
  logic signed [26:0] slope_form_part;
  logic signed [26:0] slope_scaled;
  logic signed [15:0] phase_shift;
  logic               finishing_last;
  logic               shifting;

  assign fine = 16'((slope + 19'sd64) >>> 7);
  assign slope_base = (form == 2'd0) ? (27'(slope) <<< 6) + (27'(slope) <<< 5) : 27'(slope) <<< 6;
  assign slope_form_part = (form[0] ? 27'(slope) <<< 3 : 27'sd0) + (form[1] ? 27'(slope) <<< 4 : 27'sd0);
  assign slope_scaled = slope_base + slope_form_part - 27'(slope) + 27'sd128;

  always_ff @(posedge clk) begin
    if (finishing_last) begin
      phase_shift <= 16'(slope_scaled >>> 8);
    end
  end

  // The slope is complete one cycle after the last run finishes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing_last <= 1'b0;
      shifting <= 1'b0;
      done <= 1'b0;
      phase0 <= '0;
      freq <= '0;
      frac <= '0;
      gain_shift <= '0;
      first_level <= 1'b0;
    end else begin
      finishing_last <= finishing && (finished_run == 2'(RUNS - 1));
      shifting <= finishing_last;
      done <= shifting;
      if (start) begin
        frac <= fraction;
        gain_shift <= gain;
        first_level <= hit_form[0] ^ hit_form[1];
      end
      if (shifting) begin
        phase0 <= centre_angle - phase_shift;
        freq <= lane_base + fine;
      end
    end
  end

endmodule
