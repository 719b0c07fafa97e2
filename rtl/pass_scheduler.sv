// Pass sequencing: sweep of both channels, burst processing, stop boundaries and pass counters.
module pass_scheduler
  import ais_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acct_rst_n,            // accounting reset, counters only
  input  logic        rst_clocked_n,         // clocked copy of the core reset, message write registers only

  input  logic        cfg_run,               // CTRL.run
  input  logic        pass_start,            // PASS_START pulse
  input  logic [17:0] cfg_threshold,
  input  logic [2:0]  cfg_corr_shift,
  input  logic [10:0] cfg_pass_interval,
  input  logic [10:0] cfg_sweep_span,
  input  logic        stop_request,          // synchronized stop request
  output logic        core_idle,
  output logic        pass_active,

  input  logic [10:0] wpos_a,
  input  logic [10:0] wpos_b,
  input  logic [10:0] valid_a,
  input  logic [10:0] valid_b,
  input  logic [15:0] time_a,                // low bits of the next sample numbers
  input  logic [15:0] time_b,
  input  logic        buffer_write_idle,
  output logic        win_rd,
  output logic        win_chan,
  output logic [10:0] win_index,
  input  logic [31:0] win_data,
  input  logic        win_data_valid,
  output logic        bst_rd,
  output logic        burst_chan,            // channel of burst reads and subtraction writes
  output logic [10:0] bst_index,
  input  logic        bst_data_valid,
  output logic        busy_burst,

  output logic [2:0]  corr_shift,
  output logic [17:0] corr_threshold,
  output logic        corr_clear,
  output logic        corr_sample_valid,
  output logic [31:0] corr_sample,
  output logic [10:0] corr_sample_index,
  output logic        corr_fill,
  output logic        corr_last,
  input  logic        corr_ready,
  input  logic        corr_busy,
  input  logic        corr_hit_valid,
  input  logic [10:0] corr_hit_offset,
  input  logic [4:0]  corr_hit_lane,
  input  logic [17:0] corr_hit_metric,

  output logic        est_start,             // same cycle as the accepted hit
  input  logic        est_done,
  output logic        derot_start,
  output logic        derot_in_valid,
  input  logic        derot_out_valid,
  output logic        vit_start,
  output logic        vit_in_last,
  input  logic        vit_done,
  output logic        fd_start,
  input  logic        fd_done,
  input  logic        fd_good,
  input  logic [15:0] fd_crc,
  input  logic [4:0]  fd_bytes,
  input  logic [8:0]  fd_symbols,
  output logic [4:0]  fd_byte_index,
  input  logic [7:0]  fd_byte_data,          // one cycle after fd_byte_index
  output logic        remod_start,
  output logic        remod_in_valid,
  input  logic        remod_done,
  output logic [10:0] burst_offset,          // buffer index of the burst start

  output logic        tbl_lookup,
  output logic        tbl_insert,
  output logic        tbl_chan,
  output logic [15:0] tbl_start,             // sample number of the burst start, low bits
  input  logic        tbl_lookup_done,
  input  logic        tbl_lookup_match,

  output logic        msg_wr_valid,
  output logic [31:0] msg_wr_word,
  output logic        msg_commit,
  input  logic        msg_full,

  output logic [31:0] pass_count,
  output logic [31:0] pass_cycles,
  output logic [31:0] pass_bursts,
  output logic [31:0] bursts_failed,
  output logic [31:0] msg_committed,
  output logic [31:0] msg_residual,
  output logic [31:0] msg_dropped_full
);

  localparam logic [10:0] MIN_SPAN = 11'(WINDOW);
  localparam logic [9:0]  DEMOD_READS = 10'(BURST_READ_SAMPLES / 2);
  localparam logic [2:0]  FILL_DEPTH = 3'd4;
  localparam logic [2:0]  REVISIT_LIMIT = 3'd4;
  localparam int          LEAD_OFFSETS = 12;     // training of forms 1 to 3 lies up to 12 offsets newer
  localparam logic [4:0]  COMMIT_STEP = 5'(2 + 4 * (SLOT_WORDS - 2));

  // MODULO 1,536 ARITHMETIC
  function automatic logic [10:0] index_add(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 12'(BUFFER_SAMPLES)) ? 11'(sum - 12'(BUFFER_SAMPLES)) : sum[10:0];
  endfunction

  function automatic logic [10:0] index_sub(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[11] ? 11'(difference + 12'(BUFFER_SAMPLES)) : difference[10:0];
  endfunction

  // STATE
  typedef enum logic [3:0] {
    S_IDLE,
    S_CHANNEL,
    S_FILL,
    S_SWEEP,
    S_ESTIMATE,
    S_DEMOD_START,
    S_DEMOD,
    S_LOOKUP_START,
    S_LOOKUP,
    S_MESSAGE_START,
    S_MESSAGE,
    S_INSERT,
    S_REMOD_START,
    S_REMOD,
    S_END
  } state_t;

  state_t state;
  logic   chan;

  // PASS TRIGGER
  logic [10:0] samples_since_start;
  logic        start_pending;
  logic        time_a_lsb;
  logic        pass_request;
  logic        pass_begin;

  assign pass_request = start_pending | (cfg_run & (samples_since_start >= cfg_pass_interval));
  assign pass_begin = (state == S_IDLE) & pass_request & ~stop_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_since_start <= '0;
      start_pending <= 1'b0;
      time_a_lsb <= 1'b0;
    end else begin
      time_a_lsb <= time_a[0];
      if (pass_begin) begin
        samples_since_start <= '0;
      end else if ((time_a[0] != time_a_lsb) && (samples_since_start != '1)) begin
        samples_since_start <= samples_since_start + 11'd1;
      end
      start_pending <= pass_start | (start_pending & ~pass_begin);
    end
  end

  // SNAPSHOT
  logic [10:0] wpos_snap [2];
  logic [10:0] span_snap [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        wpos_snap[c] <= '0;
        span_snap[c] <= '0;
      end
      corr_threshold <= '0;
      corr_shift <= '0;
    end else if (pass_begin) begin
      wpos_snap[0] <= wpos_a;
      wpos_snap[1] <= wpos_b;
      span_snap[0] <= (cfg_sweep_span < valid_a) ? cfg_sweep_span : valid_a;
      span_snap[1] <= (cfg_sweep_span < valid_b) ? cfg_sweep_span : valid_b;
      corr_threshold <= cfg_threshold;
      corr_shift <= cfg_corr_shift;
    end
  end

  // WINDOW FEED
  // Window reads run ahead of the correlator into one holding register. During a fill the correlator takes a sample
  // every cycle, so up to FILL_DEPTH reads are outstanding. During the sweep the next sample is read as soon as the
  // previous one is taken, and it waits in the register while the correlator evaluates. A stop ends new reads at once
  // but lets the fill samples already read enter the window, since they start no evaluation.
  logic [10:0] read_index;
  logic        read_done;
  logic [7:0]  fill_reads;
  logic [10:0] feed_index;
  logic [6:0]  feed_count;
  logic        last_fed;
  logic [31:0] hold_data;
  logic        hold_full;
  logic [2:0]  outstanding;
  logic [2:0]  remaining;
  logic        feeding;
  logic        consume;
  logic [10:0] last_offset;
  logic [10:0] fill_top;
  logic        channel_done;
  logic        quiet;

  assign feeding = (state == S_SWEEP) & ~stop_request;
  assign consume = (state == S_SWEEP) & hold_full & corr_ready & (~stop_request | corr_fill);
  assign remaining = outstanding - {2'd0, consume};
  assign win_rd = feeding & ~read_done & (fill_reads[7] ? (remaining == 3'd0) : (remaining < FILL_DEPTH));
  assign win_chan = chan;
  assign win_index = read_index;

  assign corr_sample_valid = consume;
  assign corr_sample = hold_data;
  assign corr_sample_index = feed_index;
  assign corr_fill = (feed_count != 7'd127);
  assign corr_last = ~corr_fill & (feed_index == last_offset);

  assign channel_done = last_fed & ~corr_busy & ~corr_hit_valid;
  assign quiet = (outstanding == {2'd0, hold_full}) & ~corr_busy & ~corr_hit_valid & buffer_write_idle;

  always_ff @(posedge clk) begin
    if (win_data_valid) begin
      hold_data <= win_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_done <= 1'b0;
      fill_reads <= '0;
      feed_index <= '0;
      feed_count <= '0;
      last_fed <= 1'b0;
      hold_full <= 1'b0;
      outstanding <= '0;
    end else if ((state == S_FILL) && !stop_request && !corr_busy) begin
      read_index <= fill_top;
      read_done <= 1'b0;
      fill_reads <= '0;
      feed_index <= fill_top;
      feed_count <= '0;
      last_fed <= 1'b0;
      hold_full <= 1'b0;
      outstanding <= '0;
    end else begin
      if (win_rd) begin
        read_index <= index_sub(read_index, 11'd1);
        read_done <= (read_index == last_offset);
        if (!fill_reads[7]) begin
          fill_reads <= fill_reads + 8'd1;
        end
      end
      if (consume) begin
        feed_index <= index_sub(feed_index, 11'd1);
        if (corr_fill) begin
          feed_count <= feed_count + 7'd1;
        end
        if (corr_last) begin
          last_fed <= 1'b1;
        end
      end
      hold_full <= win_data_valid | (hold_full & ~consume);
      outstanding <= remaining + {2'd0, win_rd};
    end
  end

  // HIT ACCEPTANCE
  logic [10:0] guard_low;
  logic [10:0] guard_high;
  logic        above_low;
  logic        below_high;
  logic        hit_whole;
  logic        lead_in;                          // the window was refilled after a subtraction
  logic [10:0] fill_distance;
  logic        hit_in_lead;
  logic        hit_taken;
  logic        hit_pending;
  logic [10:0] hit_offset;
  logic [4:0]  hit_lane;
  logic [15:0] hit_metric;

  // The offsets of whole bursts, GUARD_DISTANCE down to WHOLE_DISTANCE samples behind the write position, form a
  // window that follows the live write position, registered each cycle, so a hit needs only two compares. Capture
  // goes on during a pass, and a window fixed at the channel start would let a hit late in a long sweep lie closer
  // to the write position than the guard. A window that wraps past index 0 holds every offset above its low end or
  // below its high end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_low <= '0;
      guard_high <= '0;
    end else begin
      guard_low <= index_sub(chan ? wpos_b : wpos_a, 11'(GUARD_DISTANCE));
      guard_high <= index_sub(chan ? wpos_b : wpos_a, 11'(WHOLE_DISTANCE));
    end
  end

  assign above_low = (corr_hit_offset >= guard_low);
  assign below_high = (corr_hit_offset <= guard_high);
  assign hit_whole = (guard_low <= guard_high) ? (above_low & below_high) : (above_low | below_high);

  // A refill starts LEAD_OFFSETS offsets newer than the first offset that may hit, and hits of those offsets are
  // dropped, so that each form has its kept training when hits are taken again. The first fill of a channel has
  // no lead-in, since nothing newer than the sweep's start exists.
  assign fill_distance = index_sub(fill_top, corr_hit_offset);
  assign hit_in_lead = lead_in & (fill_distance < 11'(WINDOW - 1 + LEAD_OFFSETS));
  assign hit_taken = corr_hit_valid & hit_whole & ~hit_in_lead;
  assign est_start = (state == S_SWEEP) & (hit_taken | hit_pending);

  // The bank decides a hit about two offsets after it was fed, so one more hit can come while a burst is processed.
  // It waits here, with its record held in the bank's output registers, and is taken if the sweep goes on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_pending <= 1'b0;
    end else if ((state == S_FILL) || (state == S_CHANNEL) || est_start) begin
      hit_pending <= 1'b0;
    end else if (hit_taken) begin
      hit_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_offset <= '0;
      hit_lane <= '0;
      hit_metric <= '0;
    end else if (est_start) begin
      hit_offset <= corr_hit_offset;
      hit_lane <= corr_hit_lane;
      hit_metric <= (corr_hit_metric[17:16] != 2'd0) ? 16'hffff : corr_hit_metric[15:0];
    end
  end

  assign burst_offset = hit_offset;
  assign tbl_chan = chan;

  // BURST READS
  logic [10:0] burst_index;
  logic [9:0]  reads_left;
  logic [9:0]  derotated;
  logic        viterbi_finished;
  logic        decoder_finished;
  logic        frame_good;
  logic        demod_finished;
  logic        remod_finished;
  logic        remod_finished_seen;
  logic        last_sent;
  logic        early_fail;
  logic        burst_reading;

  // The read request is a register, because the sample buffer divides its index by three in the same cycle.
  assign bst_rd = burst_reading;
  assign bst_index = burst_index;
  assign burst_chan = chan;
  assign derot_in_valid = bst_data_valid & (state == S_DEMOD);
  assign remod_in_valid = bst_data_valid & (state == S_REMOD);
  assign vit_in_last = derot_out_valid & (state == S_DEMOD) & (derotated == DEMOD_READS - 10'd1);
  assign demod_finished = (viterbi_finished | vit_done) & (decoder_finished | fd_done) & (reads_left == '0);
  assign remod_finished = remod_finished_seen | remod_done;

  // A frame that fails before the detector has its last pair, nearly always at the start flag, ends the burst at
  // once. Pairs still in the derotator drain into the detector and are dropped at its next start.
  assign early_fail = (state == S_DEMOD) & fd_done & ~fd_good & ~last_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_index <= '0;
      reads_left <= '0;
      derotated <= '0;
      viterbi_finished <= 1'b0;
      decoder_finished <= 1'b0;
      frame_good <= 1'b0;
      remod_finished_seen <= 1'b0;
      last_sent <= 1'b0;
      burst_reading <= 1'b0;
    end else if (((state == S_DEMOD_START) || (state == S_REMOD_START)) && !stop_request) begin
      burst_index <= index_sub(hit_offset, 11'(BURST_READ_PRE));
      reads_left <= (state == S_DEMOD_START) ? DEMOD_READS : 10'd0;
      burst_reading <= (state == S_DEMOD_START);
      derotated <= '0;
      viterbi_finished <= 1'b0;
      decoder_finished <= 1'b0;
      frame_good <= 1'b0;
      remod_finished_seen <= 1'b0;
      last_sent <= 1'b0;
    end else if (early_fail) begin
      reads_left <= '0;
      burst_reading <= 1'b0;
    end else begin
      if (vit_in_last) begin
        last_sent <= 1'b1;
      end
      if (bst_rd) begin
        burst_index <= index_add(burst_index, 11'd2);
        reads_left <= reads_left - 10'd1;
        burst_reading <= (reads_left != 10'd1);
      end
      if (derot_out_valid && (state == S_DEMOD)) begin
        derotated <= derotated + 10'd1;
      end
      if (vit_done) begin
        viterbi_finished <= 1'b1;
      end
      if (fd_done) begin
        decoder_finished <= 1'b1;
        frame_good <= fd_good;
      end
      if (remod_done) begin
        remod_finished_seen <= 1'b1;
      end
    end
  end

  // MESSAGE WORDS
  logic [4:0]  message_step;
  logic [15:0] burst_start_time;
  logic [7:0]  payload_byte;
  logic [4:0]  arriving_byte;

  // The live write position and sample number move together, so their difference dates the hit at any time.
  assign burst_start_time = (chan ? time_b : time_a) - {5'd0, index_sub(chan ? wpos_b : wpos_a, hit_offset)};
  assign arriving_byte = message_step - 5'd2;
  assign payload_byte = (arriving_byte < fd_bytes) ? fd_byte_data : 8'd0;

  // The table's copy is registered, because the table adds to it in the cycle that it takes it.
  always_ff @(posedge clk) begin
    tbl_start <= burst_start_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_step <= '0;
      fd_byte_index <= '0;
    end else begin
      if ((state == S_MESSAGE_START) && !stop_request) begin
        message_step <= '0;
        fd_byte_index <= '1;
      end else if (state == S_MESSAGE) begin
        message_step <= message_step + 5'd1;
        fd_byte_index <= fd_byte_index + 5'd1;
      end
    end
  end

  // The message buffer keeps its slot pointer across a core reset, so the words and the commit that move it come
  // from registers that this reset clears only on a clock edge, through its clocked copy. In reset the state is
  // idle, so they fall on the next edge anyway, unless the core stops on that edge.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      msg_wr_valid <= 1'b0;
      msg_wr_word <= '0;
      msg_commit <= 1'b0;
    end else begin
      msg_wr_valid <= 1'b0;
      msg_commit <= 1'b0;
      if (state == S_MESSAGE) begin
        if (message_step == 5'd0) begin
          msg_wr_word <= {KIND_MESSAGE, chan, hit_lane, fd_bytes, pass_count[2:0], fd_crc};
          msg_wr_valid <= 1'b1;
        end else if (message_step == 5'd1) begin
          msg_wr_word <= {hit_metric, burst_start_time};
          msg_wr_valid <= 1'b1;
        end else if (message_step == COMMIT_STEP) begin
          msg_commit <= 1'b1;
        end else begin
          msg_wr_word <= {payload_byte, msg_wr_word[31:8]};
          msg_wr_valid <= (arriving_byte[1:0] == 2'd3);
        end
      end
    end
  end

  // REVISIT
  // A subtraction normally lets the sweep hit again from four offsets newer than the hit. Once REVISIT_LIMIT
  // subtractions have come within four offsets of the first of a series, further ones there go on from the next
  // older offset instead, so a burst that keeps decoding from its own residual cannot hold the pass.
  logic [10:0] revisit_offset;
  logic [2:0]  revisit_count;
  logic        revisit_near;
  logic        revisit_allowed;

  assign revisit_near = (revisit_count != '0)
                      & (index_sub(index_add(hit_offset, 11'(RESIDUAL_DISTANCE)), revisit_offset)
                         <= 11'(2 * RESIDUAL_DISTANCE));
  assign revisit_allowed = ~(revisit_near & (revisit_count >= REVISIT_LIMIT));

  // SEQUENCE
  logic sweep_resume;

  assign sweep_resume = early_fail | ((state == S_DEMOD) & demod_finished & ~frame_good & ~(fd_done & fd_good));

  // RETRY
  // The sweep keeps the newest hit of the channel that failed since the last subtraction. A subtraction that ends
  // less than a burst's span older than that hit restarts the sweep there, so each failed hit that the removed burst
  // overlapped is tried again in the same pass, newest first, and a stack of bursts needs no pass per level.
  logic        retry_valid;
  logic [10:0] retry_offset;
  logic        retry_near;

  assign retry_near = retry_valid
                    & (index_sub(retry_offset, hit_offset) < 11'(BURST_READ_SAMPLES - BURST_READ_PRE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_offset <= '0;
    end else if ((state == S_CHANNEL) || ((state == S_REMOD) && remod_finished)) begin
      retry_valid <= 1'b0;
    end else if (sweep_resume && !retry_valid) begin
      retry_valid <= 1'b1;
      retry_offset <= hit_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      chan <= 1'b0;
      last_offset <= '0;
      fill_top <= '0;
      lead_in <= 1'b0;
      revisit_offset <= '0;
      revisit_count <= '0;
      busy_burst <= 1'b0;
      corr_clear <= 1'b0;
      derot_start <= 1'b0;
      vit_start <= 1'b0;
      fd_start <= 1'b0;
      remod_start <= 1'b0;
      tbl_lookup <= 1'b0;
      tbl_insert <= 1'b0;
    end else begin
      corr_clear <= 1'b0;
      derot_start <= 1'b0;
      vit_start <= 1'b0;
      fd_start <= 1'b0;
      remod_start <= 1'b0;
      tbl_lookup <= 1'b0;
      tbl_insert <= 1'b0;

      case (state)
        S_IDLE: begin
          if (pass_begin) begin
            chan <= 1'b0;
            state <= S_CHANNEL;
          end
        end

        S_CHANNEL: begin
          if (!stop_request && !corr_busy) begin
            if (span_snap[chan] < MIN_SPAN) begin
              chan <= 1'b1;
              state <= chan ? S_END : S_CHANNEL;
            end else begin
              last_offset <= index_sub(wpos_snap[chan], span_snap[chan]);
              fill_top <= index_sub(wpos_snap[chan], 11'd1);
              lead_in <= 1'b0;
              revisit_count <= '0;
              state <= S_FILL;
            end
          end
        end

        S_FILL: begin
          if (!stop_request && !corr_busy) begin
            corr_clear <= 1'b1;
            state <= S_SWEEP;
          end
        end

        S_SWEEP: begin
          if (est_start) begin
            state <= S_ESTIMATE;
          end else if (channel_done && !stop_request) begin
            chan <= 1'b1;
            state <= chan ? S_END : S_CHANNEL;
          end
        end

        S_ESTIMATE: begin
          if (est_done) begin
            state <= S_DEMOD_START;
          end
        end

        S_DEMOD_START: begin
          if (!stop_request) begin
            derot_start <= 1'b1;
            vit_start <= 1'b1;
            fd_start <= 1'b1;
            busy_burst <= 1'b1;
            state <= S_DEMOD;
          end
        end

        S_DEMOD: begin
          if (early_fail) begin
            busy_burst <= 1'b0;
            state <= S_SWEEP;
          end else if (demod_finished) begin
            busy_burst <= 1'b0;
            state <= (frame_good | (fd_done & fd_good)) ? S_LOOKUP_START : S_SWEEP;
          end
        end

        S_LOOKUP_START: begin
          if (!stop_request) begin
            tbl_lookup <= 1'b1;
            state <= S_LOOKUP;
          end
        end

        S_LOOKUP: begin
          if (tbl_lookup_done) begin
            if (tbl_lookup_match) begin
              state <= S_REMOD_START;
            end else if (msg_full) begin
              state <= S_INSERT;
            end else begin
              state <= S_MESSAGE_START;
            end
          end
        end

        S_MESSAGE_START: begin
          if (!stop_request) begin
            state <= S_MESSAGE;
          end
        end

        S_MESSAGE: begin
          if (message_step == COMMIT_STEP) begin
            state <= S_INSERT;
          end
        end

        S_INSERT: begin
          tbl_insert <= 1'b1;
          state <= S_REMOD_START;
        end

        S_REMOD_START: begin
          if (!stop_request) begin
            remod_start <= 1'b1;
            busy_burst <= 1'b1;
            state <= S_REMOD;
          end
        end

        S_REMOD: begin
          if (remod_finished) begin
            busy_burst <= 1'b0;
            if (!revisit_near) begin
              revisit_offset <= hit_offset;
              revisit_count <= 3'd1;
            end else if (revisit_allowed) begin
              revisit_count <= revisit_count + 3'd1;
            end
            if (revisit_allowed && retry_near) begin
              fill_top <= index_add(retry_offset, 11'(REVISIT_OFFSETS + LEAD_OFFSETS + WINDOW - 1));
            end else if (revisit_allowed) begin
              fill_top <= index_add(hit_offset, 11'(REVISIT_OFFSETS + LEAD_OFFSETS + WINDOW - 1));
            end else begin
              fill_top <= index_add(hit_offset, 11'(LEAD_OFFSETS + WINDOW - 2));
            end
            lead_in <= 1'b1;
            state <= S_FILL;
          end
        end

        S_END: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // STOP
  always_comb begin
    case (state)
      S_IDLE:          core_idle = quiet;
      S_CHANNEL,
      S_FILL,
      S_SWEEP,
      S_DEMOD_START,
      S_LOOKUP_START,
      S_MESSAGE_START,
      S_REMOD_START:   core_idle = quiet & stop_request;
      default:         core_idle = 1'b0;
    endcase
  end

  // The status copy for the APB domain is a register, since a decode of the state could glitch into its synchronizer.
  logic in_pass;

  assign in_pass = (state != S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else begin
      pass_active <= in_pass;
    end
  end

  // PASS COUNTERS
  logic [31:0] cycles_run;
  logic [15:0] bursts_run;
  logic        burst_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_run <= '0;
      bursts_run <= '0;
      burst_taken <= 1'b0;
    end else begin
      burst_taken <= est_start;
      if (pass_begin) begin
        cycles_run <= '0;
        bursts_run <= '0;
      end else begin
        if (in_pass) begin
          cycles_run <= cycles_run + 32'd1;
        end
        if (burst_taken) begin
          bursts_run <= bursts_run + 16'd1;
        end
      end
    end
  end

  // COUNTER EVENTS
  // The counters are kept across a core reset, which clears the state at once, so they count records of each
  // cycle's events, with the figures of a pass end, taken a cycle later from registers that this reset does not clear.
  logic        pass_ended;
  logic [31:0] ended_cycles;
  logic [15:0] ended_bursts;
  logic        burst_failed;
  logic        residual_found;
  logic        dropped_full;

  always_ff @(posedge clk) begin
    pass_ended <= (state == S_END);
    ended_cycles <= cycles_run + 32'd1;
    ended_bursts <= bursts_run;
    burst_failed <= sweep_resume;
    residual_found <= (state == S_LOOKUP) && tbl_lookup_done && tbl_lookup_match;
    dropped_full <= (state == S_LOOKUP) && tbl_lookup_done && !tbl_lookup_match && msg_full;
  end

  always_ff @(posedge clk or negedge acct_rst_n) begin
    if (!acct_rst_n) begin
      pass_count <= '0;
      pass_cycles <= '0;
      pass_bursts <= '0;
      bursts_failed <= '0;
      msg_committed <= '0;
      msg_residual <= '0;
      msg_dropped_full <= '0;
    end else begin
      if (pass_ended) begin
        pass_count <= pass_count + 32'd1;
        pass_cycles <= ended_cycles;
        pass_bursts <= {16'd0, ended_bursts};
      end
      if (burst_failed) begin
        bursts_failed <= bursts_failed + 32'd1;
      end
      if (msg_commit) begin
        msg_committed <= msg_committed + 32'd1;
      end
      if (residual_found) begin
        msg_residual <= msg_residual + 32'd1;
      end
      if (dropped_full) begin
        msg_dropped_full <= msg_dropped_full + 32'd1;
      end
    end
  end

  // CHECKS
  a_fill_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !(win_data_valid && hold_full && !consume));
  a_one_pending : assert property (@(posedge clk) disable iff (!rst_n)
    !(corr_hit_valid && hit_pending));
  a_fill_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    !((state == S_FILL) && (outstanding != '0) && !hold_full));

endmodule
