// Collision-resolving AIS burst demodulator, both channels, one flat block.
module dronne_ais
  import ais_pkg::*;
#(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 13
) (
  // CORE CLOCK AND RESET, WEST
  input  logic                   dsp_clk,
  input  logic                   dsp_rst_n,

  // SAMPLE PORT, SOUTH
  input  logic                   smp_clk,
  input  logic                   smp_rst_n,
  input  logic [23:0]            smp_data,       // I in 23:12, Q in 11:0
  input  logic                   smp_chan,
  input  logic                   smp_valid,

  // APB, NORTH
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  output logic                   irq,

  // STREAM, NORTH
  input  logic                   bus_clk,
  input  logic                   bus_rst_n,
  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  // STOP HANDSHAKES, NORTH
  input  logic                   dsp_stop_req,
  output logic                   dsp_stop_ack,
  input  logic                   smp_stop_req,
  output logic                   smp_stop_ack,
  input  logic                   bus_stop_req,
  output logic                   bus_stop_ack,

  // TEST, NORTH
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int REGIONS = 4;

  // CLOCKS, RESETS AND STOPS
  logic               dsp_gclk;
  logic               smp_gclk;
  logic               bus_gclk;
  logic               dsp_gate_open;
  logic               smp_gate_open;
  logic               bus_gate_open;
  logic               dsp_stop_seen;
  logic               smp_stop_seen;
  logic               bus_stop_seen;
  logic [REGIONS-1:0] dsp_rst_region_n;
  logic               smp_rst_sync_n;
  logic               p_rst_sync_n;
  logic               bus_rst_sync_n;
  logic               dsp_rst_clocked_n;
  logic               smp_rst_clocked_n;
  logic               bus_rst_clocked_n;
  logic               dsp_acct_rst_n;
  logic               smp_acct_rst_n;
  logic               bus_acct_rst_n;
  logic               core_in_reset;
  logic               core_idle;
  logic               capture_idle;
  logic               stream_idle;
  logic [6:0]         fifo_count;

  clock_control #(
    .REGIONS (REGIONS)
  ) u_clock_control (
    .dsp_clk          (dsp_clk),
    .smp_clk          (smp_clk),
    .pclk             (pclk),
    .bus_clk          (bus_clk),
    .dsp_rst_n        (dsp_rst_n),
    .smp_rst_n        (smp_rst_n),
    .presetn          (presetn),
    .bus_rst_n        (bus_rst_n),
    .test_mode        (test_mode),
    .dsp_stop_req     (dsp_stop_req),
    .smp_stop_req     (smp_stop_req),
    .bus_stop_req     (bus_stop_req),
    .dsp_stop_ack     (dsp_stop_ack),
    .smp_stop_ack     (smp_stop_ack),
    .bus_stop_ack     (bus_stop_ack),
    .core_idle        (core_idle),
    .fifo_count       (fifo_count),
    .capture_idle     (capture_idle),
    .stream_idle      (stream_idle),
    .dsp_gclk         (dsp_gclk),
    .smp_gclk         (smp_gclk),
    .bus_gclk         (bus_gclk),
    .dsp_gate_open    (dsp_gate_open),
    .smp_gate_open    (smp_gate_open),
    .bus_gate_open    (bus_gate_open),
    .dsp_stop_seen    (dsp_stop_seen),
    .smp_stop_seen    (smp_stop_seen),
    .bus_stop_seen    (bus_stop_seen),
    .dsp_rst_region_n (dsp_rst_region_n),
    .smp_rst_sync_n   (smp_rst_sync_n),
    .p_rst_sync_n     (p_rst_sync_n),
    .bus_rst_sync_n   (bus_rst_sync_n),
    .dsp_rst_clocked_n (dsp_rst_clocked_n),
    .smp_rst_clocked_n (smp_rst_clocked_n),
    .bus_rst_clocked_n (bus_rst_clocked_n),
    .dsp_acct_rst_n   (dsp_acct_rst_n),
    .smp_acct_rst_n   (smp_acct_rst_n),
    .bus_acct_rst_n   (bus_acct_rst_n),
    .core_in_reset    (core_in_reset)
  );

  // CAPTURE AND SAMPLE FIFO
  logic        fifo_write;
  logic [24:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_written;
  logic        fifo_read_valid;
  logic        fifo_read_taken;
  logic [24:0] fifo_read_data;
  logic        fifo_read;
  logic [31:0] smp_taken;
  logic [31:0] smp_dropped;
  logic [31:0] smp_flushed;
  logic        stop_breach;
  logic        breach_clear;

  smp_capture u_smp_capture (
    .clk          (smp_gclk),
    .ungated_clk  (smp_clk),
    .rst_n        (smp_rst_sync_n),
    .acct_rst_n   (smp_acct_rst_n),
    .gate_open    (smp_gate_open),
    .smp_data     (smp_data),
    .smp_chan     (smp_chan),
    .smp_valid    (smp_valid),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_write_data),
    .fifo_full    (fifo_full),
    .fifo_written (fifo_written),
    .idle         (capture_idle),
    .smp_taken    (smp_taken),
    .smp_dropped  (smp_dropped),
    .smp_flushed  (smp_flushed),
    .stop_breach  (stop_breach),
    .breach_clear (breach_clear)
  );

  sample_fifo u_sample_fifo (
    .wr_clk         (smp_gclk),
    .wr_ungated_clk (smp_clk),
    .wr_gate_open   (smp_gate_open),
    .wr_rst_n       (smp_rst_sync_n),
    .wr_rst_clocked_n (smp_rst_clocked_n),
    .wr_acct_rst_n  (smp_acct_rst_n),
    .wr_en          (fifo_write),
    .wr_data        (fifo_write_data),
    .full           (fifo_full),
    .written        (fifo_written),
    .rd_ungated_clk (dsp_clk),
    .rd_gate_open   (dsp_gate_open),
    .rd_rst_n       (dsp_rst_region_n[0]),
    .rd_rst_clocked_n (dsp_rst_clocked_n),
    .rd_en          (fifo_read),
    .rd_valid       (fifo_read_valid),
    .read_taken     (fifo_read_taken),
    .rd_data        (fifo_read_data),
    .fifo_count     (fifo_count)
  );

  // SAMPLE BUFFER
  logic [31:0] drain_sample;
  logic        win_rd;
  logic        win_chan;
  logic [10:0] win_index;
  logic [31:0] win_data;
  logic        win_data_valid;
  logic        sched_bst_rd;
  logic [10:0] sched_bst_index;
  logic        bst_rd;
  logic [10:0] bst_index;
  logic        burst_chan;
  logic [31:0] bst_data0;
  logic [31:0] bst_data1;
  logic        bst_data_valid;
  logic        sub_wr;
  logic [10:0] sub_index;
  logic [31:0] sub_data0;
  logic [31:0] sub_data1;
  logic        busy_burst;
  logic        buffer_write_idle;
  logic [10:0] wpos_a;
  logic [10:0] wpos_b;
  logic [10:0] valid_a;
  logic [10:0] valid_b;
  logic [31:0] time_a;
  logic [31:0] time_b;
  logic [31:0] smp_written;
  logic [31:0] smp_checksum;

  assign drain_sample = {{4{fifo_read_data[23]}}, fifo_read_data[23:12], {4{fifo_read_data[11]}}, fifo_read_data[11:0]};

  sample_buffer u_sample_buffer (
    .test_mode      (test_mode),
    .clk            (dsp_gclk),
    .ungated_clk    (dsp_clk),
    .rst_n          (dsp_rst_region_n[0]),
    .acct_rst_n     (dsp_acct_rst_n),
    .cap_valid      (fifo_read_valid),
    .cap_chan       (fifo_read_data[24]),
    .cap_data       (drain_sample),
    .cap_ready      (fifo_read),
    .cap_taken      (fifo_read_taken),
    .win_rd         (win_rd),
    .win_chan       (win_chan),
    .win_index      (win_index),
    .win_data       (win_data),
    .win_data_valid (win_data_valid),
    .bst_rd         (bst_rd),
    .bst_chan       (burst_chan),
    .bst_index      (bst_index),
    .bst_data0      (bst_data0),
    .bst_data1      (bst_data1),
    .bst_data_valid (bst_data_valid),
    .sub_wr         (sub_wr),
    .sub_chan       (burst_chan),
    .sub_index      (sub_index),
    .sub_data0      (sub_data0),
    .sub_data1      (sub_data1),
    .busy_burst     (busy_burst),
    .write_idle     (buffer_write_idle),
    .wpos_a         (wpos_a),
    .wpos_b         (wpos_b),
    .valid_a        (valid_a),
    .valid_b        (valid_b),
    .time_a         (time_a),
    .time_b         (time_b),
    .smp_written    (smp_written),
    .smp_checksum   (smp_checksum)
  );

  // CORRELATOR
  logic [2:0]         corr_shift;
  logic [17:0]        corr_threshold;
  logic               corr_clear;
  logic               corr_sample_valid;
  logic [31:0]        corr_sample;
  logic [10:0]        corr_sample_index;
  logic               corr_fill;
  logic               corr_last;
  logic               corr_ready;
  logic               corr_busy;
  logic               hit_valid;
  logic [10:0]        hit_offset;
  logic [4:0]         hit_lane;
  logic [1:0]         hit_form;
  logic signed [14:0] hit_seg_re [4];
  logic signed [14:0] hit_seg_im [4];
  logic [17:0]        hit_metric_newer;
  logic [17:0]        hit_metric;
  logic [17:0]        hit_metric_older;
  logic               corr_step_done;

  corr_bank #(
    .LANES (LANES)
  ) u_corr_bank (
    .test_mode        (test_mode),
    .clk              (dsp_gclk),
    .rst_n            (dsp_rst_region_n[1]),
    .corr_shift       (corr_shift),
    .threshold        (corr_threshold),
    .clear            (corr_clear),
    .sample_valid     (corr_sample_valid),
    .sample           (corr_sample),
    .sample_index     (corr_sample_index),
    .fill             (corr_fill),
    .last             (corr_last),
    .ready            (corr_ready),
    .busy             (corr_busy),
    .hit_valid        (hit_valid),
    .hit_offset       (hit_offset),
    .hit_lane         (hit_lane),
    .hit_form         (hit_form),
    .hit_seg_re       (hit_seg_re),
    .hit_seg_im       (hit_seg_im),
    .hit_metric_newer (hit_metric_newer),
    .hit_metric       (hit_metric),
    .hit_metric_older (hit_metric_older),
    .step_done        (corr_step_done)
  );

  // BURST PROCESSING
  logic               est_start;
  logic               est_done;
  logic [15:0]        est_phase0;
  logic signed [15:0] est_freq;
  logic signed [2:0]  est_frac;
  logic [3:0]         est_gain_shift;
  logic               est_first_level;
  logic               derot_start;
  logic               derot_in_valid;
  logic               derot_out_valid;
  logic               derot_out_last;
  logic signed [9:0]  derot_i0;
  logic signed [9:0]  derot_q0;
  logic signed [9:0]  derot_i1;
  logic signed [9:0]  derot_q1;
  logic               vit_start;
  logic               vit_in_last;
  logic               vit_done;
  logic               level_valid;
  logic               level;
  logic [15:0]        track;
  logic [8:0]         sym_rd_index;
  logic               sym_rd_level;
  logic [1:0]         fit_rd_entry;
  logic signed [21:0] fit_track_sum;
  logic signed [30:0] fit_track_sum_sum;
  logic signed [22:0] fit_timing;
  logic signed [22:0] fit_timing_base;
  logic               fd_start;
  logic               fd_done;
  logic               fd_good;
  logic [15:0]        fd_crc;
  logic [4:0]         fd_bytes;
  logic [8:0]         fd_symbols;
  logic [4:0]         fd_byte_index;
  logic [7:0]         fd_byte_data;
  logic               remod_start;
  logic               remod_in_valid;
  logic               remod_done;
  logic               remod_rd;
  logic [10:0]        remod_rd_index;
  logic [10:0]        burst_offset;

  burst_estimator #(
    .LANES (LANES)
  ) u_burst_estimator (
    .clk              (dsp_gclk),
    .rst_n            (dsp_rst_region_n[2]),
    .start            (est_start),
    .corr_shift       (corr_shift),
    .hit_offset       (hit_offset),
    .hit_lane         (hit_lane),
    .hit_form         (hit_form),
    .hit_seg_re       (hit_seg_re),
    .hit_seg_im       (hit_seg_im),
    .hit_metric_newer (hit_metric_newer),
    .hit_metric       (hit_metric),
    .hit_metric_older (hit_metric_older),
    .done             (est_done),
    .phase0           (est_phase0),
    .freq             (est_freq),
    .frac             (est_frac),
    .gain_shift       (est_gain_shift),
    .first_level      (est_first_level)
  );

  derotator u_derotator (
    .clk        (dsp_gclk),
    .rst_n      (dsp_rst_region_n[2]),
    .start      (derot_start),
    .phase0     (est_phase0),
    .freq       (est_freq),
    .gain_shift (est_gain_shift),
    .in_valid   (derot_in_valid),
    .in_sample0 (bst_data0),
    .in_sample1 (bst_data1),
    .in_last    (1'b0),
    .track      (track),
    .out_valid  (derot_out_valid),
    .out_last   (derot_out_last),
    .out_i0     (derot_i0),
    .out_q0     (derot_q0),
    .out_i1     (derot_i1),
    .out_q1     (derot_q1)
  );

  viterbi u_viterbi (
    .test_mode    (test_mode),
    .clk          (dsp_gclk),
    .rst_n        (dsp_rst_region_n[2]),
    .start        (vit_start),
    .frac         (est_frac),
    .first_level  (est_first_level),
    .in_valid     (derot_out_valid),
    .in_i0        (derot_i0),
    .in_q0        (derot_q0),
    .in_i1        (derot_i1),
    .in_q1        (derot_q1),
    .in_last      (vit_in_last),
    .level_valid  (level_valid),
    .level        (level),
    .track        (track),
    .done         (vit_done),
    .sym_rd_index (sym_rd_index),
    .sym_rd_level (sym_rd_level),
    .fit_rd_entry      (fit_rd_entry),
    .fit_track_sum     (fit_track_sum),
    .fit_track_sum_sum (fit_track_sum_sum),
    .fit_timing        (fit_timing),
    .fit_timing_base   (fit_timing_base)
  );

  frame_decoder u_frame_decoder (
    .clk           (dsp_gclk),
    .rst_n         (dsp_rst_region_n[2]),
    .start         (fd_start),
    .level_valid   (level_valid),
    .level         (level),
    .done          (fd_done),
    .good          (fd_good),
    .crc           (fd_crc),
    .bytes         (fd_bytes),
    .symbols       (fd_symbols),
    .byte_rd_index (fd_byte_index),
    .byte_rd_data  (fd_byte_data)
  );

  // The estimated phase counts symbol -1 of the correlator reference, which the remodulator leaves out; the
  // training sequence starts at level -1, so that symbol adds a quarter turn backwards.
  logic [15:0] remod_phase0;

  assign remod_phase0 = est_phase0 - 16'd16384;

  remodulator #(
    .READ_LATENCY (3)
  ) u_remodulator (
    .clk          (dsp_gclk),
    .rst_n        (dsp_rst_region_n[2]),
    .start        (remod_start),
    .offset       (burst_offset),
    .phase0       (remod_phase0),
    .freq         (est_freq),
    .frac         (est_frac),
    .gain_shift   (est_gain_shift),
    .symbols      (fd_symbols),
    .sym_rd_index (sym_rd_index),
    .sym_rd_level (sym_rd_level),
    .fit_rd_entry      (fit_rd_entry),
    .fit_track_sum     (fit_track_sum),
    .fit_track_sum_sum (fit_track_sum_sum),
    .fit_timing        (fit_timing),
    .fit_timing_base   (fit_timing_base),
    .rd_valid     (remod_rd),
    .rd_index     (remod_rd_index),
    .in_valid     (remod_in_valid),
    .in_sample0   (bst_data0),
    .in_sample1   (bst_data1),
    .out_valid    (sub_wr),
    .out_sample0  (sub_data0),
    .out_sample1  (sub_data1),
    .out_index    (sub_index),
    .done         (remod_done)
  );

  // Demodulation reads come from the scheduler and subtraction reads from the remodulator, never together.
  assign bst_rd = sched_bst_rd | remod_rd;
  assign bst_index = remod_rd ? remod_rd_index : sched_bst_index;

  // BURST TABLE
  logic        tbl_lookup;
  logic        tbl_insert;
  logic        tbl_chan;
  logic [15:0] tbl_start;
  logic        tbl_lookup_done;
  logic        tbl_lookup_match;

  burst_table u_burst_table (
    .test_mode    (test_mode),
    .clk          (dsp_gclk),
    .rst_n        (dsp_rst_region_n[3]),
    .lookup       (tbl_lookup),
    .insert       (tbl_insert),
    .chan         (tbl_chan),
    .start        (tbl_start),
    .crc          (fd_crc),
    .time_a       (time_a[15:0]),
    .time_b       (time_b[15:0]),
    .lookup_done  (tbl_lookup_done),
    .lookup_match (tbl_lookup_match)
  );

  // PASS SCHEDULER
  logic        cfg_run;
  logic        pass_start;
  logic [17:0] cfg_threshold;
  logic [2:0]  cfg_corr_shift;
  logic [10:0] cfg_pass_interval;
  logic [10:0] cfg_sweep_span;
  logic        pass_active;
  logic        msg_wr_valid;
  logic [31:0] msg_wr_word;
  logic        msg_commit;
  logic        msg_full;
  logic [31:0] pass_count;
  logic [31:0] pass_cycles;
  logic [31:0] pass_bursts;
  logic [31:0] bursts_failed;
  logic [31:0] msg_committed;
  logic [31:0] msg_residual;
  logic [31:0] msg_dropped_full;

  pass_scheduler u_pass_scheduler (
    .clk               (dsp_gclk),
    .rst_n             (dsp_rst_region_n[3]),
    .acct_rst_n        (dsp_acct_rst_n),
    .rst_clocked_n     (dsp_rst_clocked_n),
    .cfg_run           (cfg_run),
    .pass_start        (pass_start),
    .cfg_threshold     (cfg_threshold),
    .cfg_corr_shift    (cfg_corr_shift),
    .cfg_pass_interval (cfg_pass_interval),
    .cfg_sweep_span    (cfg_sweep_span),
    .stop_request      (dsp_stop_seen),
    .core_idle         (core_idle),
    .pass_active       (pass_active),
    .wpos_a            (wpos_a),
    .wpos_b            (wpos_b),
    .valid_a           (valid_a),
    .valid_b           (valid_b),
    .time_a            (time_a[15:0]),
    .time_b            (time_b[15:0]),
    .buffer_write_idle (buffer_write_idle),
    .win_rd            (win_rd),
    .win_chan          (win_chan),
    .win_index         (win_index),
    .win_data          (win_data),
    .win_data_valid    (win_data_valid),
    .bst_rd            (sched_bst_rd),
    .burst_chan        (burst_chan),
    .bst_index         (sched_bst_index),
    .bst_data_valid    (bst_data_valid),
    .busy_burst        (busy_burst),
    .corr_shift        (corr_shift),
    .corr_threshold    (corr_threshold),
    .corr_clear        (corr_clear),
    .corr_sample_valid (corr_sample_valid),
    .corr_sample       (corr_sample),
    .corr_sample_index (corr_sample_index),
    .corr_fill         (corr_fill),
    .corr_last         (corr_last),
    .corr_ready        (corr_ready),
    .corr_busy         (corr_busy),
    .corr_hit_valid    (hit_valid),
    .corr_hit_offset   (hit_offset),
    .corr_hit_lane     (hit_lane),
    .corr_hit_metric   (hit_metric),
    .est_start         (est_start),
    .est_done          (est_done),
    .derot_start       (derot_start),
    .derot_in_valid    (derot_in_valid),
    .derot_out_valid   (derot_out_valid),
    .vit_start         (vit_start),
    .vit_in_last       (vit_in_last),
    .vit_done          (vit_done),
    .fd_start          (fd_start),
    .fd_done           (fd_done),
    .fd_good           (fd_good),
    .fd_crc            (fd_crc),
    .fd_bytes          (fd_bytes),
    .fd_symbols        (fd_symbols),
    .fd_byte_index     (fd_byte_index),
    .fd_byte_data      (fd_byte_data),
    .remod_start       (remod_start),
    .remod_in_valid    (remod_in_valid),
    .remod_done        (remod_done),
    .burst_offset      (burst_offset),
    .tbl_lookup        (tbl_lookup),
    .tbl_insert        (tbl_insert),
    .tbl_chan          (tbl_chan),
    .tbl_start         (tbl_start),
    .tbl_lookup_done   (tbl_lookup_done),
    .tbl_lookup_match  (tbl_lookup_match),
    .msg_wr_valid      (msg_wr_valid),
    .msg_wr_word       (msg_wr_word),
    .msg_commit        (msg_commit),
    .msg_full          (msg_full),
    .pass_count        (pass_count),
    .pass_cycles       (pass_cycles),
    .pass_bursts       (pass_bursts),
    .bursts_failed     (bursts_failed),
    .msg_committed     (msg_committed),
    .msg_residual      (msg_residual),
    .msg_dropped_full  (msg_dropped_full)
  );

  // MESSAGE BUFFER AND STREAM
  logic        msg_rd_avail;
  logic        msg_rd_en;
  logic [2:0]  msg_rd_index;
  logic [31:0] msg_rd_data;
  logic        msg_rd_done;
  logic        msg_rd_cleared;
  logic [31:0] msg_sent;
  logic [31:0] msg_aborted;

  msg_buffer u_msg_buffer (
    .test_mode      (test_mode),
    .wr_clk         (dsp_gclk),
    .wr_ungated_clk (dsp_clk),
    .wr_gate_open   (dsp_gate_open),
    .wr_rst_clocked_n (dsp_rst_clocked_n),
    .wr_acct_rst_n  (dsp_acct_rst_n),
    .wr_valid       (msg_wr_valid),
    .wr_word        (msg_wr_word),
    .commit         (msg_commit),
    .abandon        (1'b0),
    .full           (msg_full),
    .rd_clk         (bus_gclk),
    .rd_ungated_clk (bus_clk),
    .rd_gate_open   (bus_gate_open),
    .rd_rst_n       (bus_rst_sync_n),
    .rd_rst_clocked_n (bus_rst_clocked_n),
    .rd_avail       (msg_rd_avail),
    .rd_en          (msg_rd_en),
    .rd_index       (msg_rd_index),
    .rd_data        (msg_rd_data),
    .rd_done        (msg_rd_done),
    .rd_cleared     (msg_rd_cleared)
  );

  axis_out u_axis_out (
    .clk           (bus_gclk),
    .ungated_clk   (bus_clk),
    .gate_open     (bus_gate_open),
    .rst_n         (bus_rst_sync_n),
    .rst_clocked_n (bus_rst_clocked_n),
    .acct_rst_n    (bus_acct_rst_n),
    .stop_seen     (bus_stop_seen),
    .idle          (stream_idle),
    .rd_avail      (msg_rd_avail),
    .rd_en         (msg_rd_en),
    .rd_index      (msg_rd_index),
    .rd_data       (msg_rd_data),
    .rd_done       (msg_rd_done),
    .rd_cleared    (msg_rd_cleared),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .msg_sent      (msg_sent),
    .msg_aborted   (msg_aborted)
  );

  // REGISTERS
  apb_regs u_apb_regs (
    .pclk               (pclk),
    .p_rst_n            (p_rst_sync_n),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .irq                (irq),
    .core_in_reset      (core_in_reset),
    .core_stopped       (dsp_stop_ack),
    .capture_stopped    (smp_stop_ack),
    .stream_stopped     (bus_stop_ack),
    .core_clk           (dsp_gclk),
    .core_ungated_clk   (dsp_clk),
    .core_acct_rst_n    (dsp_acct_rst_n),
    .pass_active        (pass_active),
    .smp_written        (smp_written),
    .smp_checksum       (smp_checksum),
    .msg_committed      (msg_committed),
    .msg_residual       (msg_residual),
    .msg_dropped_full   (msg_dropped_full),
    .pass_count         (pass_count),
    .pass_cycles        (pass_cycles),
    .pass_bursts        (pass_bursts),
    .bursts_failed      (bursts_failed),
    .write_pos_a        (wpos_a),
    .write_pos_b        (wpos_b),
    .run                (cfg_run),
    .corr_threshold     (cfg_threshold),
    .corr_shift         (cfg_corr_shift),
    .pass_interval      (cfg_pass_interval),
    .sweep_span         (cfg_sweep_span),
    .pass_start         (pass_start),
    .capture_clk        (smp_clk),
    .capture_acct_rst_n (smp_acct_rst_n),
    .smp_taken          (smp_taken),
    .smp_dropped        (smp_dropped),
    .smp_flushed        (smp_flushed),
    .stop_breach        (stop_breach),
    .breach_clear       (breach_clear),
    .stream_clk         (bus_gclk),
    .stream_acct_rst_n  (bus_acct_rst_n),
    .msg_sent           (msg_sent),
    .msg_aborted        (msg_aborted)
  );

  // SCAN
  // The chains are stitched after placement and drive these outputs then.
  assign scan_out = '0;

endmodule
