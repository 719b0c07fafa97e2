// Correlation window of 128 quantized samples in eight rotating rings of sixteen.
module corr_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,       // opens the ring clock gate
  input  logic [2:0]  corr_shift,      // static during a pass
  input  logic        clear,           // empty the window and drop a waiting sample
  input  logic        sample_valid,    // taken only while ready is high
  input  logic [31:0] sample,          // {I16, Q16}
  input  logic [10:0] sample_index,    // new window start
  input  logic        fill,            // shift only, no evaluation
  input  logic        last,            // last offset of the sweep
  output logic        ready,           // a sample offered now is taken
  output logic        busy,            // a sample waits or an evaluation runs
  output logic        tap_valid,       // one of the 16 evaluation cycles
  output logic        tap_first,
  output logic        tap_last,
  output logic [3:0]  tap_index,       // tap t carries w[16t + tap_index]
  output logic [95:0] taps,            // tap t: I in bits 12t+11:12t+6, Q in 12t+5:12t
  output logic [10:0] step_offset,     // offset under evaluation
  output logic        step_last        // that offset ends the sweep
);

  localparam int RINGS = 8;
  localparam int RING_LENGTH = 16;
  localparam int STEP_CYCLES = 16;
  localparam int SAMPLE_BITS = 12;

  // Ring t holds w[16t .. 16t+15]. At rotation phase p, slot j of every ring holds value (j - p) mod 16. A rotation
  // moves every slot to the next one (phase + 1). A shift is a rotation in which the slot holding value 0 takes the
  // previous ring's value 15 instead (the new sample for ring 0), so it is only legal where a ring link exists, at
  // slots 0 and 8. An evaluation rotates eight times, so the phase alternates between 0 and 8 from one shift to the
  // next and the slots present every value once over 16 cycles from the two read points at slots 0 and 8.

  // Packed, so that synthesis and the RTL readers name each bit alike; as an unpacked array its rows were joined.
  logic [RINGS-1:0][RING_LENGTH-1:0][SAMPLE_BITS-1:0] ring;

  logic        input_valid;
  logic [31:0] input_sample;
  logic [10:0] input_index;
  logic        input_fill;
  logic        input_last;

  logic        evaluating;
  logic [3:0]  count;
  logic [3:0]  phase;

  logic        shift_point;
  logic        shift;
  logic        rotate;
  logic        move;
  logic        accept;
  logic        read_high;

  logic [SAMPLE_BITS-1:0] entry;

  logic        input_valid_next;
  logic        evaluating_next;
  logic [3:0]  count_next;

  // QUANTIZER
  function automatic logic [5:0] quantize(input logic [15:0] value, input logic [2:0] shift_bits);
    logic signed [15:0] scaled;
    logic signed [15:0] rounded;
    if (shift_bits == 3'd0) begin
      rounded = signed'(value);
    end else begin
      scaled = signed'(value) >>> (shift_bits - 3'd1);
      rounded = (scaled >>> 1) + signed'({15'd0, scaled[0]});
    end
    if (rounded > 16'sd31) begin
      return 6'sd31;
    end
    if (rounded < -16'sd31) begin
      return -6'sd31;
    end
    return rounded[5:0];
  endfunction

  assign entry = {quantize(input_sample[31:16], corr_shift), quantize(input_sample[15:0], corr_shift)};

  // SEQUENCE
  assign shift_point = !evaluating || (count == 4'(STEP_CYCLES - 1));
  assign shift = input_valid && shift_point && !clear;
  assign rotate = evaluating && !count[0] && !clear;
  assign move = shift || rotate;
  assign accept = sample_valid && ready;

  always_comb begin
    input_valid_next = input_valid && !shift && !clear;
    if (accept) begin
      input_valid_next = 1'b1;
    end

    evaluating_next = evaluating && (count != 4'(STEP_CYCLES - 1));
    count_next = count + 4'd1;
    if (shift && !input_fill) begin
      evaluating_next = 1'b1;
      count_next = 4'd0;
    end
    if (clear) begin
      evaluating_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      evaluating <= 1'b0;
      count <= 4'd0;
      phase <= 4'd0;
      ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      evaluating <= evaluating_next;
      count <= count_next;
      ready <= !input_valid_next || !evaluating_next || (count_next == 4'(STEP_CYCLES - 1));
      if (clear) begin
        phase <= 4'd0;
      end else if (rotate) begin
        phase <= phase + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_sample <= sample;
      input_index <= sample_index;
      input_fill <= fill;
      input_last <= last;
    end
    if (shift && !input_fill) begin
      step_offset <= input_index;
      step_last <= input_last;
    end
  end

  // RING CLOCK GATE
  // The rings move in at most half the cycles of a sweep and hold between passes, so they run on a clock that is
  // gated by the move itself.
  logic window_clock_en;
  logic window_clk;

  assign window_clock_en = move;

  clock_gate u_cg_window (
    .clk         (clk),
    .enable      (window_clock_en),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  // RINGS
  // At a shift the phase is 0 or 8, so phase[3] names the slot that takes the ring link. Every edge of window_clk is
  // a move.
  always_ff @(posedge window_clk) begin
    for (int t = 0; t < RINGS; t++) begin
      for (int j = 0; j < RING_LENGTH; j++) begin
        ring[t][j] <= ring[t][(j + RING_LENGTH - 1) % RING_LENGTH];
      end
      if (shift && !phase[3]) begin
        ring[t][0] <= (t == 0) ? entry : ring[(t + RINGS - 1) % RINGS][RING_LENGTH - 1];
      end
      if (shift && phase[3]) begin
        ring[t][8] <= (t == 0) ? entry : ring[(t + RINGS - 1) % RINGS][7];
      end
    end
  end

  // TAPS
  // Cycle 0 reads slot 0, then each phase is read at slot 0 and at slot 8, and cycle 15 reads slot 0 again.
  assign read_high = !count[0] && (count != 4'd0);
  assign tap_valid = evaluating;
  assign tap_first = evaluating && (count == 4'd0);
  assign tap_last = evaluating && (count == 4'(STEP_CYCLES - 1));
  assign tap_index = {read_high, 3'd0} - phase;

  always_comb begin
    for (int t = 0; t < RINGS; t++) begin
      taps[SAMPLE_BITS*t +: SAMPLE_BITS] = read_high ? ring[t][8] : ring[t][0];
    end
  end

  assign busy = input_valid || evaluating;

endmodule
