// Correlator lane: one Doppler bin's segment sums and metric over the rotating window taps.
module corr_lane
  import corr_reference_pkg::*;
#(
  parameter int LANES = 16,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,     // opens the clock gate
  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic         tap_last,
  input  logic [3:0]   tap_index,
  input  logic [95:0]  taps,          // tap t: I in bits 12t+11:12t+6, Q in 12t+5:12t
  output logic [119:0] segments,      // segment s: re in bits 30s+29:30s+15, im in 30s+14:30s
  output logic [17:0]  metric         // stable from its last update until the next offset's first
);

  localparam int TAPS = 8;
  localparam int SEGMENTS = 4;
  localparam int STEP_SAMPLES = 16;

  // REFERENCE
  // Point n of this lane's reference is {re[3:0], im[3:0]} in bits 8n+7:8n.
  localparam logic [1023:0] POINTS = lane_row(LANES, LANE);

  logic signed [5:0]  window_re [TAPS];
  logic signed [5:0]  window_im [TAPS];
  logic signed [3:0]  reference_re [TAPS];
  logic signed [3:0]  reference_im [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      window_re[t] = taps[12*t+6 +: 6];
      window_im[t] = taps[12*t +: 6];
      reference_re[t] = POINTS[8*(STEP_SAMPLES*t+int'(tap_index))+4 +: 4];
      reference_im[t] = POINTS[8*(STEP_SAMPLES*t+int'(tap_index)) +: 4];
    end
  end

  // PRODUCTS
  // Taps 2s and 2s+1 both belong to segment s.
  logic signed [10:0] part_re_next [SEGMENTS];
  logic signed [10:0] part_im_next [SEGMENTS];
  logic signed [10:0] part_re [SEGMENTS];
  logic signed [10:0] part_im [SEGMENTS];
  logic               part_valid;
  logic               part_first;
  logic               part_last;

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      part_re_next[s] = window_re[2*s] * reference_re[2*s] + window_im[2*s] * reference_im[2*s]
                      + window_re[2*s+1] * reference_re[2*s+1] + window_im[2*s+1] * reference_im[2*s+1];
      part_im_next[s] = window_im[2*s] * reference_re[2*s] - window_re[2*s] * reference_im[2*s]
                      + window_im[2*s+1] * reference_re[2*s+1] - window_re[2*s+1] * reference_im[2*s+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_first <= tap_first;
    part_last <= tap_last;
    part_re <= part_re_next;
    part_im <= part_im_next;
  end

  // SEGMENT SUMS
  logic signed [14:0] sum_re [SEGMENTS];
  logic signed [14:0] sum_im [SEGMENTS];
  logic signed [14:0] total_re [SEGMENTS];
  logic signed [14:0] total_im [SEGMENTS];
  logic signed [14:0] hold_re [SEGMENTS];
  logic signed [14:0] hold_im [SEGMENTS];
  logic               hold_new;

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      total_re[s] = (part_first ? 15'sd0 : sum_re[s]) + 15'(part_re[s]);
      total_im[s] = (part_first ? 15'sd0 : sum_im[s]) + 15'(part_im[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_new <= 1'b0;
    end else begin
      hold_new <= part_valid && part_last;
    end
  end

  // The sums run freely between offsets, since the first part of the next offset replaces them.
  always_ff @(posedge clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // HELD SUMS AND METRIC CLOCK GATE
  // The held sums load once an offset and the metric four times, so both run on a clock gated by those loads.
  logic lanes_clock_en;
  logic lanes_clk;

  clock_gate u_cg_lanes (
    .clk         (clk),
    .enable      (lanes_clock_en),
    .test_enable (test_mode),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    if (part_valid && part_last) begin
      hold_re <= total_re;
      hold_im <= total_im;
    end
  end

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segments[30*s+15 +: 15] = hold_re[s];
      segments[30*s +: 15] = hold_im[s];
    end
  end

  // MAGNITUDE
  // The four held segments go through one magnitude stage on consecutive cycles.
  logic [1:0]         select;
  logic               select_valid;
  logic signed [14:0] chosen_re;
  logic signed [14:0] chosen_im;
  logic [14:0]        absolute_re;
  logic [14:0]        absolute_im;
  logic               absolute_valid;
  logic               absolute_first;
  logic [15:0]        magnitude;
  logic               magnitude_valid;
  logic               magnitude_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 2'd0;
      select_valid <= 1'b0;
    end else begin
      if (hold_new) begin
        select_valid <= 1'b1;
      end else if (select == 2'(SEGMENTS - 1)) begin
        select_valid <= 1'b0;
      end
      if (select_valid) begin
        select <= select + 2'd1;
      end
    end
  end

  assign chosen_re = hold_re[select];
  assign chosen_im = hold_im[select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      absolute_valid <= select_valid;
      magnitude_valid <= absolute_valid;
    end
  end

  always_ff @(posedge clk) begin
    absolute_first <= (select == 2'd0);
    absolute_re <= chosen_re[14] ? 15'(-chosen_re) : 15'(chosen_re);
    absolute_im <= chosen_im[14] ? 15'(-chosen_im) : 15'(chosen_im);
    magnitude_first <= absolute_first;
    if (absolute_re >= absolute_im) begin
      magnitude <= {1'b0, absolute_re} + {2'b00, absolute_im[14:1]};
    end else begin
      magnitude <= {1'b0, absolute_im} + {2'b00, absolute_re[14:1]};
    end
  end

  // METRIC
  assign lanes_clock_en = (part_valid && part_last) || magnitude_valid;

  always_ff @(posedge lanes_clk) begin
    if (magnitude_valid) begin
      metric <= (magnitude_first ? 18'd0 : metric) + {2'b00, magnitude};
    end
  end

endmodule
