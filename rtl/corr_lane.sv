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
  output logic [17:0]  metric,        // stable from its last update until the next offset's first
  output logic [17:0]  training,      // magnitude sum of segments 0 to 2
  output logic [15:0]  flag_size,     // magnitude of segment 3, the start flag
  output logic [15:0]  conjugate_size // start flag magnitude against the reference's conjugate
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
  logic signed [9:0]  part_flag_rr_next;
  logic signed [9:0]  part_flag_ir_next;
  logic signed [9:0]  part_flag_rr;
  logic signed [9:0]  part_flag_ir;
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

  // The start flag segment also keeps its products with the reference's real part apart: against the conjugate,
  // negated, it gives re - 2 wr rr and im - 2 wi rr, the start flag with level -1 before it at the mirror lane.
  assign part_flag_rr_next = window_re[TAPS-2] * reference_re[TAPS-2] + window_re[TAPS-1] * reference_re[TAPS-1];
  assign part_flag_ir_next = window_im[TAPS-2] * reference_re[TAPS-2] + window_im[TAPS-1] * reference_re[TAPS-1];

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
    part_flag_rr <= part_flag_rr_next;
    part_flag_ir <= part_flag_ir_next;
  end

  // SEGMENT SUMS
  logic signed [14:0] sum_re [SEGMENTS];
  logic signed [14:0] sum_im [SEGMENTS];
  logic signed [14:0] total_re [SEGMENTS];
  logic signed [14:0] total_im [SEGMENTS];
  logic signed [14:0] hold_re [SEGMENTS];
  logic signed [14:0] hold_im [SEGMENTS];
  logic signed [13:0] sum_flag_rr;
  logic signed [13:0] sum_flag_ir;
  logic signed [13:0] total_flag_rr;
  logic signed [13:0] total_flag_ir;
  logic signed [13:0] hold_flag_rr;
  logic signed [13:0] hold_flag_ir;
  logic               hold_new;

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      total_re[s] = (part_first ? 15'sd0 : sum_re[s]) + 15'(part_re[s]);
      total_im[s] = (part_first ? 15'sd0 : sum_im[s]) + 15'(part_im[s]);
    end
  end

  assign total_flag_rr = (part_first ? 14'sd0 : sum_flag_rr) + 14'(part_flag_rr);
  assign total_flag_ir = (part_first ? 14'sd0 : sum_flag_ir) + 14'(part_flag_ir);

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
    sum_flag_rr <= total_flag_rr;
    sum_flag_ir <= total_flag_ir;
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
      hold_flag_rr <= total_flag_rr;
      hold_flag_ir <= total_flag_ir;
    end
  end

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segments[30*s+15 +: 15] = hold_re[s];
      segments[30*s +: 15] = hold_im[s];
    end
  end

  // MAGNITUDE
  // The four held segments and then the conjugate start flag go through one magnitude stage on consecutive cycles.
  localparam int MAGNITUDE_STEPS = SEGMENTS + 1;

  logic [2:0]         select;
  logic               select_valid;
  logic signed [14:0] chosen_re;
  logic signed [14:0] chosen_im;
  logic [14:0]        absolute_re;
  logic [14:0]        absolute_im;
  logic               absolute_valid;
  logic [2:0]         absolute_step;
  logic [15:0]        magnitude;
  logic               magnitude_valid;
  logic [2:0]         magnitude_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 3'd0;
      select_valid <= 1'b0;
    end else begin
      if (hold_new) begin
        select_valid <= 1'b1;
      end else if (select == 3'(MAGNITUDE_STEPS - 1)) begin
        select_valid <= 1'b0;
      end
      if (select_valid) begin
        select <= (select == 3'(MAGNITUDE_STEPS - 1)) ? 3'd0 : select + 3'd1;
      end
    end
  end

  always_comb begin
    if (select == 3'(SEGMENTS)) begin
      chosen_re = hold_re[SEGMENTS-1] - {hold_flag_rr, 1'b0};
      chosen_im = hold_im[SEGMENTS-1] - {hold_flag_ir, 1'b0};
    end else begin
      chosen_re = hold_re[select[1:0]];
      chosen_im = hold_im[select[1:0]];
    end
  end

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
    absolute_step <= select;
    absolute_re <= chosen_re[14] ? 15'(-chosen_re) : 15'(chosen_re);
    absolute_im <= chosen_im[14] ? 15'(-chosen_im) : 15'(chosen_im);
    magnitude_step <= absolute_step;
    if (absolute_re >= absolute_im) begin
      magnitude <= {1'b0, absolute_re} + {2'b00, absolute_im[14:1]};
    end else begin
      magnitude <= {1'b0, absolute_im} + {2'b00, absolute_re[14:1]};
    end
  end

  // METRIC
  logic [17:0] metric_next;

  assign lanes_clock_en = (part_valid && part_last) || magnitude_valid;
  assign metric_next = ((magnitude_step == 3'd0) ? 18'd0 : metric) + {2'b00, magnitude};

  always_ff @(posedge lanes_clk) begin
    if (magnitude_valid) begin
      case (magnitude_step)
        3'(SEGMENTS - 2): begin
          metric <= metric_next;
          training <= metric_next;
        end
        3'(SEGMENTS - 1): begin
          metric <= metric_next;
          flag_size <= magnitude;
        end
        3'(SEGMENTS): begin
          conjugate_size <= magnitude;
        end
        default: begin
          metric <= metric_next;
        end
      endcase
    end
  end

endmodule
