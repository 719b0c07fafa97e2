// APB register file with the counter snapshots and the configuration crossing into the core.
module apb_regs
  import ais_pkg::*;
(
  input  logic        pclk,
  input  logic        p_rst_n,            // p_rst_sync_n
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,                // pclk register
  input  logic        core_in_reset,      // pclk
  input  logic        core_stopped,       // dsp_stop_ack
  input  logic        capture_stopped,    // smp_stop_ack
  input  logic        stream_stopped,     // bus_stop_ack
  input  logic        core_clk,           // dsp_gclk, counter snapshot and pass start
  input  logic        core_ungated_clk,   // dsp_clk, configuration copies
  input  logic        core_acct_rst_n,    // presetn on dsp_clk
  input  logic        pass_active,        // core register
  input  logic [31:0] smp_written,        // core counters from here to write_pos_b
  input  logic [31:0] smp_checksum,
  input  logic [31:0] msg_committed,
  input  logic [31:0] msg_residual,
  input  logic [31:0] msg_dropped_full,
  input  logic [31:0] pass_count,
  input  logic [31:0] pass_cycles,
  input  logic [31:0] pass_bursts,
  input  logic [31:0] bursts_failed,
  input  logic [10:0] write_pos_a,
  input  logic [10:0] write_pos_b,
  output logic        run,                // dsp_clk copies of the configuration, taken by the core at pass start
  output logic [17:0] corr_threshold,
  output logic [2:0]  corr_shift,
  output logic [10:0] pass_interval,
  output logic [10:0] sweep_span,
  output logic        pass_start,         // one core_clk cycle per PASS_START write
  input  logic        capture_clk,        // smp_clk, ungated
  input  logic        capture_acct_rst_n, // presetn on smp_clk
  input  logic [31:0] smp_taken,          // capture counters
  input  logic [31:0] smp_dropped,
  input  logic [31:0] smp_flushed,
  input  logic        stop_breach,        // smp_clk register
  output logic        breach_clear,       // one capture_clk cycle per BREACH_CLEAR write
  input  logic        stream_clk,         // bus_gclk
  input  logic        stream_acct_rst_n,  // presetn on bus_clk
  input  logic [31:0] msg_sent,           // stream counters
  input  logic [31:0] msg_aborted
);

  localparam int CORE_BITS = 9 * 32 + 22;
  localparam int CAPTURE_BITS = 3 * 32;
  localparam int STREAM_BITS = 2 * 32;

  // BUS ACCESS
  logic [9:0] word;
  logic       mapped;
  logic       out_of_reset;       // p_rst_n one pclk edge later
  logic       accepted;
  logic       write;

  // An access that ends at the first edge after p_rst_n rises took its read data at the setup edge, under reset, so
  // it is refused as one that ends in reset is: out_of_reset rises one edge after p_rst_n.
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign word = paddr[11:2];
  assign mapped = (word <= 10'd10) | ((word >= 10'd16) & (word <= 10'd30));
  assign accepted = mapped & out_of_reset;
  assign write = psel & penable & pwrite & accepted;
  assign pready = 1'b1;
  assign pslverr = psel & penable & ~accepted;

  // CONFIGURATION
  // The toggle moves on the edge that writes a value, and the core copies the values once the toggle is through
  // its synchronizer, so the copy never meets a changing register. The copy runs on the ungated clock, because a
  // synchronizer frozen by a stop could release an old toggle just as a new value is written.
  logic        run_p;
  logic [17:0] corr_threshold_p;
  logic [2:0]  corr_shift_p;
  logic [10:0] pass_interval_p;
  logic [10:0] sweep_span_p;
  logic        config_toggle;
  logic        pass_start_toggle;
  logic        breach_clear_toggle;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [3:0]  irq_set;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      run_p <= 1'b0;
      corr_threshold_p <= 18'h02000;
      corr_shift_p <= 3'd5;
      pass_interval_p <= 11'd128;
      sweep_span_p <= 11'd1536;
      config_toggle <= 1'b0;
      pass_start_toggle <= 1'b0;
      breach_clear_toggle <= 1'b0;
      irq_enable <= '0;
    end else if (write) begin
      case (word)
        10'd1: begin
          run_p <= pwdata[0];
          config_toggle <= ~config_toggle;
        end
        10'd2: begin
          if (pwdata[0]) begin
            pass_start_toggle <= ~pass_start_toggle;
          end
        end
        10'd3: begin
          corr_threshold_p <= pwdata[17:0];
          config_toggle <= ~config_toggle;
        end
        10'd4: begin
          corr_shift_p <= pwdata[2:0];
          config_toggle <= ~config_toggle;
        end
        10'd5: begin
          pass_interval_p <= pwdata[10:0];
          config_toggle <= ~config_toggle;
        end
        10'd6: begin
          sweep_span_p <= pwdata[10:0];
          config_toggle <= ~config_toggle;
        end
        10'd8: begin
          irq_enable <= pwdata[3:0];
        end
        10'd10: begin
          if (pwdata[0]) begin
            breach_clear_toggle <= ~breach_clear_toggle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CORE SIDE OF THE CONFIGURATION
  logic config_seen;
  logic config_taken;
  logic pass_start_seen;
  logic pass_start_taken;

  sync_bit u_config_sync (
    .clk   (core_ungated_clk),
    .rst_n (core_acct_rst_n),
    .d     (config_toggle),
    .q     (config_seen)
  );

  always_ff @(posedge core_ungated_clk or negedge core_acct_rst_n) begin
    if (!core_acct_rst_n) begin
      config_taken <= 1'b0;
      run <= 1'b0;
      corr_threshold <= 18'h02000;
      corr_shift <= 3'd5;
      pass_interval <= 11'd128;
      sweep_span <= 11'd1536;
    end else if (config_seen != config_taken) begin
      config_taken <= config_seen;
      run <= run_p;
      corr_threshold <= corr_threshold_p;
      corr_shift <= corr_shift_p;
      pass_interval <= pass_interval_p;
      sweep_span <= sweep_span_p;
    end
  end

  sync_bit u_pass_start_sync (
    .clk   (core_clk),
    .rst_n (core_acct_rst_n),
    .d     (pass_start_toggle),
    .q     (pass_start_seen)
  );

  always_ff @(posedge core_clk or negedge core_acct_rst_n) begin
    if (!core_acct_rst_n) begin
      pass_start_taken <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start_taken <= pass_start_seen;
      pass_start <= pass_start_seen ^ pass_start_taken;
    end
  end

  // CAPTURE SIDE OF THE BREACH CLEAR
  logic breach_clear_seen;
  logic breach_clear_taken;

  sync_bit u_breach_clear_sync (
    .clk   (capture_clk),
    .rst_n (capture_acct_rst_n),
    .d     (breach_clear_toggle),
    .q     (breach_clear_seen)
  );

  always_ff @(posedge capture_clk or negedge capture_acct_rst_n) begin
    if (!capture_acct_rst_n) begin
      breach_clear_taken <= 1'b0;
      breach_clear <= 1'b0;
    end else begin
      breach_clear_taken <= breach_clear_seen;
      breach_clear <= breach_clear_seen ^ breach_clear_taken;
    end
  end

  // CORE SNAPSHOT
  // Each domain copies its counters into holding registers when it sees a new request toggle and then answers,
  // and pclk copies the holding registers once the answer is seen; the next request follows at once. The copies
  // have no reset and read as 0 until the first snapshot after presetn has arrived.
  logic [CORE_BITS-1:0] core_counters;
  logic [CORE_BITS-1:0] core_hold;
  logic [CORE_BITS-1:0] core_copy;
  logic                 core_request;
  logic                 core_request_seen;
  logic                 core_answer;
  logic                 core_answer_seen;
  logic                 core_done;
  logic                 core_valid;

  assign core_counters = {write_pos_b, write_pos_a, bursts_failed, pass_bursts, pass_cycles, pass_count,
                          msg_dropped_full, msg_residual, msg_committed, smp_checksum, smp_written};

  sync_bit u_core_request_sync (
    .clk   (core_clk),
    .rst_n (core_acct_rst_n),
    .d     (core_request),
    .q     (core_request_seen)
  );

  always_ff @(posedge core_clk or negedge core_acct_rst_n) begin
    if (!core_acct_rst_n) begin
      core_answer <= 1'b0;
    end else if (core_request_seen != core_answer) begin
      core_answer <= core_request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_request_seen != core_answer) begin
      core_hold <= core_counters;
    end
  end

  sync_bit u_core_answer_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (core_answer),
    .q     (core_answer_seen)
  );

  assign core_done = (core_answer_seen == core_request);

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      core_request <= 1'b1;
      core_valid <= 1'b0;
    end else if (core_done) begin
      core_request <= ~core_request;
      core_valid <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (core_done) begin
      core_copy <= core_hold;
    end
  end

  // CAPTURE SNAPSHOT
  logic [CAPTURE_BITS-1:0] capture_counters;
  logic [CAPTURE_BITS-1:0] capture_hold;
  logic [CAPTURE_BITS-1:0] capture_copy;
  logic                    capture_request;
  logic                    capture_request_seen;
  logic                    capture_answer;
  logic                    capture_answer_seen;
  logic                    capture_done;
  logic                    capture_valid;

  assign capture_counters = {smp_flushed, smp_dropped, smp_taken};

  sync_bit u_capture_request_sync (
    .clk   (capture_clk),
    .rst_n (capture_acct_rst_n),
    .d     (capture_request),
    .q     (capture_request_seen)
  );

  always_ff @(posedge capture_clk or negedge capture_acct_rst_n) begin
    if (!capture_acct_rst_n) begin
      capture_answer <= 1'b0;
    end else if (capture_request_seen != capture_answer) begin
      capture_answer <= capture_request_seen;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (capture_request_seen != capture_answer) begin
      capture_hold <= capture_counters;
    end
  end

  sync_bit u_capture_answer_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (capture_answer),
    .q     (capture_answer_seen)
  );

  assign capture_done = (capture_answer_seen == capture_request);

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      capture_request <= 1'b1;
      capture_valid <= 1'b0;
    end else if (capture_done) begin
      capture_request <= ~capture_request;
      capture_valid <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (capture_done) begin
      capture_copy <= capture_hold;
    end
  end

  // STREAM SNAPSHOT
  logic [STREAM_BITS-1:0] stream_counters;
  logic [STREAM_BITS-1:0] stream_hold;
  logic [STREAM_BITS-1:0] stream_copy;
  logic                   stream_request;
  logic                   stream_request_seen;
  logic                   stream_answer;
  logic                   stream_answer_seen;
  logic                   stream_done;
  logic                   stream_valid;

  assign stream_counters = {msg_aborted, msg_sent};

  sync_bit u_stream_request_sync (
    .clk   (stream_clk),
    .rst_n (stream_acct_rst_n),
    .d     (stream_request),
    .q     (stream_request_seen)
  );

  always_ff @(posedge stream_clk or negedge stream_acct_rst_n) begin
    if (!stream_acct_rst_n) begin
      stream_answer <= 1'b0;
    end else if (stream_request_seen != stream_answer) begin
      stream_answer <= stream_request_seen;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (stream_request_seen != stream_answer) begin
      stream_hold <= stream_counters;
    end
  end

  sync_bit u_stream_answer_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (stream_answer),
    .q     (stream_answer_seen)
  );

  assign stream_done = (stream_answer_seen == stream_request);

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      stream_request <= 1'b1;
      stream_valid <= 1'b0;
    end else if (stream_done) begin
      stream_request <= ~stream_request;
      stream_valid <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (stream_done) begin
      stream_copy <= stream_hold;
    end
  end

  // STATUS LEVELS
  logic pass_active_seen;
  logic breach_seen;
  logic breach_before;

  sync_bit u_pass_active_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (pass_active),
    .q     (pass_active_seen)
  );

  sync_bit u_breach_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (stop_breach),
    .q     (breach_seen)
  );

  // INTERRUPTS
  // A committed message, a dropped sample or a completed pass shows as a new counter value in the snapshot.
  assign irq_set[0] = core_done & (core_hold[95:64] != (core_valid ? core_copy[95:64] : 32'd0));
  assign irq_set[1] = breach_seen & ~breach_before;
  assign irq_set[2] = capture_done & (capture_hold[63:32] != (capture_valid ? capture_copy[63:32] : 32'd0));
  assign irq_set[3] = core_done & (core_hold[191:160] != (core_valid ? core_copy[191:160] : 32'd0));

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      breach_before <= 1'b0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      breach_before <= breach_seen;
      if (write & (word == 10'd9)) begin
        irq_status <= (irq_status & ~pwdata[3:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ MUX
  logic [CORE_BITS-1:0]    core_shown;
  logic [CAPTURE_BITS-1:0] capture_shown;
  logic [STREAM_BITS-1:0]  stream_shown;

  assign core_shown = core_valid ? core_copy : '0;
  assign capture_shown = capture_valid ? capture_copy : '0;
  assign stream_shown = stream_valid ? stream_copy : '0;

  logic [31:0] read_value;

  always_comb begin
    case (word)
      10'd0:   read_value = ID_VALUE;
      10'd1:   read_value = {31'd0, run_p};
      10'd3:   read_value = {14'd0, corr_threshold_p};
      10'd4:   read_value = {29'd0, corr_shift_p};
      10'd5:   read_value = {21'd0, pass_interval_p};
      10'd6:   read_value = {21'd0, sweep_span_p};
      10'd7:   read_value = {23'd0, breach_seen, 3'd0, pass_active_seen, stream_stopped, capture_stopped,
                         core_stopped, core_in_reset};
      10'd8:   read_value = {28'd0, irq_enable};
      10'd9:   read_value = {28'd0, irq_status};
      10'd16:  read_value = capture_shown[31:0];
      10'd17:  read_value = capture_shown[63:32];
      10'd18:  read_value = capture_shown[95:64];
      10'd19:  read_value = core_shown[31:0];
      10'd20:  read_value = core_shown[63:32];
      10'd21:  read_value = core_shown[95:64];
      10'd22:  read_value = core_shown[127:96];
      10'd23:  read_value = core_shown[159:128];
      10'd24:  read_value = stream_shown[31:0];
      10'd25:  read_value = stream_shown[63:32];
      10'd26:  read_value = core_shown[191:160];
      10'd27:  read_value = core_shown[223:192];
      10'd28:  read_value = core_shown[255:224];
      10'd29:  read_value = core_shown[287:256];
      10'd30:  read_value = {5'd0, core_shown[309:299], 5'd0, core_shown[298:288]};
      default: read_value = '0;
    endcase
  end

  // The read data is taken at the setup phase, so prdata leaves a register and the 18 ns output budget does not
  // add to the input budget in one pclk cycle.
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      prdata <= '0;
    end else if (psel & ~penable & ~pwrite) begin
      prdata <= read_value;
    end
  end

endmodule
