// Root clock gates, reset synchronizers and stop handshakes of the four clock domains.
module clock_control #(
  parameter int REGIONS = 4
) (
  input  logic               dsp_clk,
  input  logic               smp_clk,
  input  logic               pclk,
  input  logic               bus_clk,
  input  logic               dsp_rst_n,          // core reset pin
  input  logic               smp_rst_n,          // capture reset pin
  input  logic               presetn,            // APB reset pin
  input  logic               bus_rst_n,          // stream reset pin
  input  logic               test_mode,          // static, 1 in shift mode
  input  logic               dsp_stop_req,       // pclk pin
  input  logic               smp_stop_req,       // pclk pin
  input  logic               bus_stop_req,       // pclk pin
  output logic               dsp_stop_ack,       // pclk register
  output logic               smp_stop_ack,       // pclk register
  output logic               bus_stop_ack,       // pclk register
  input  logic               core_idle,          // scheduler holds at a boundary, dsp_gclk register
  input  logic [6:0]         fifo_count,         // sample FIFO entries, ungated dsp_clk registers
  input  logic               capture_idle,       // capture input register empty
  input  logic               stream_idle,        // no beat pending and between messages
  output logic               dsp_gclk,
  output logic               smp_gclk,
  output logic               bus_gclk,
  output logic               dsp_gate_open,      // 1 when the next dsp_clk edge reaches dsp_gclk
  output logic               smp_gate_open,      // same for smp_gclk
  output logic               bus_gate_open,      // same for bus_gclk
  output logic               dsp_stop_seen,      // stop request on ungated dsp_clk: start no new work
  output logic               smp_stop_seen,      // stop request on ungated smp_clk
  output logic               bus_stop_seen,      // stop request on ungated bus_clk: start no new message
  output logic [REGIONS-1:0] dsp_rst_region_n,   // core resets, one per region
  output logic               smp_rst_sync_n,     // capture reset
  output logic               p_rst_sync_n,       // APB reset, also the APB counters' reset
  output logic               bus_rst_sync_n,     // stream reset
  output logic               dsp_rst_clocked_n,  // core reset, asserted and released on dsp_clk edges
  output logic               smp_rst_clocked_n,  // capture reset, asserted and released on smp_clk edges
  output logic               bus_rst_clocked_n,  // stream reset, asserted and released on bus_clk edges
  output logic               dsp_acct_rst_n,     // presetn on dsp_clk, for core counters
  output logic               smp_acct_rst_n,     // presetn on smp_clk, for capture counters and stop_breach
  output logic               bus_acct_rst_n,     // presetn on bus_clk, for stream counters
  output logic               core_in_reset       // pclk, for the status register
);

  // RESET SYNCHRONIZERS
  // The core's third stage is one register per region on the ungated clock, so a stopped core still leaves reset.
  reset_sync #(
    .STAGES   (3),
    .BRANCHES (REGIONS)
  ) u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_region_n)
  );

  reset_sync u_smp_reset_sync (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (p_rst_sync_n)
  );

  reset_sync u_bus_reset_sync (
    .clk       (bus_clk),
    .rst_in_n  (bus_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_sync_n)
  );

  // CLOCKED COPIES OF THE DOMAIN RESETS
  // Registers kept across a domain's reset decide from these when that reset is in force, so their decisions change
  // only on an edge of the ungated clock. Each copy follows its domain's reset by two edges on both assertion and
  // release, and the core's follows region 0.
  reset_sync_clocked u_dsp_clocked_reset_sync (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_region_n[0]),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_clocked_n)
  );

  reset_sync_clocked u_smp_clocked_reset_sync (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_clocked_n)
  );

  reset_sync_clocked u_bus_clocked_reset_sync (
    .clk       (bus_clk),
    .rst_in_n  (bus_rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_clocked_n)
  );

  // ACCOUNTING RESETS
  // presetn clears the core's configuration copies and the counters on a clock edge of their own domain, because the
  // scheduler, the FIFO clear handshakes and the framing, which presetn does not reset, load from them.
  reset_sync_clocked u_dsp_acct_reset_sync (
    .clk       (dsp_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (dsp_acct_rst_n)
  );

  reset_sync_clocked u_smp_acct_reset_sync (
    .clk       (smp_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (smp_acct_rst_n)
  );

  reset_sync_clocked u_bus_acct_reset_sync (
    .clk       (bus_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (bus_acct_rst_n)
  );

  // STOP REQUESTS ON PCLK
  // Every stop handshake register has no reset, so no reset can start or end a stop.
  logic dsp_stop_req_p;
  logic smp_stop_req_p;
  logic bus_stop_req_p;

  always_ff @(posedge pclk) begin
    dsp_stop_req_p <= dsp_stop_req;
    smp_stop_req_p <= smp_stop_req;
    bus_stop_req_p <= bus_stop_req;
  end

  // CORE GATE
  logic dsp_idle;
  logic dsp_gate_closed;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_dsp_stop_req_sync (
    .clk   (dsp_clk),
    .rst_n (1'b1),
    .d     (dsp_stop_req_p),
    .q     (dsp_stop_seen)
  );

  // A core in reset is idle only with at most two samples queued, so a stop never overflows the FIFO.
  assign dsp_idle = (core_idle | ~dsp_rst_region_n[REGIONS-1]) & (fifo_count <= 7'd2);

  always_ff @(posedge dsp_clk) begin
    if (dsp_gate_closed) begin
      dsp_gate_closed <= dsp_stop_seen;
    end else begin
      dsp_gate_closed <= dsp_stop_seen & dsp_idle;
    end
  end

  assign dsp_gate_open = ~dsp_gate_closed | test_mode;

  clock_gate u_dsp_gate (
    .clk         (dsp_clk),
    .enable      (~dsp_gate_closed),
    .test_enable (test_mode),
    .gated_clk   (dsp_gclk)
  );

  // CAPTURE GATE
  logic smp_gate_closed;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_smp_stop_req_sync (
    .clk   (smp_clk),
    .rst_n (1'b1),
    .d     (smp_stop_req_p),
    .q     (smp_stop_seen)
  );

  always_ff @(posedge smp_clk) begin
    if (smp_gate_closed) begin
      smp_gate_closed <= smp_stop_seen;
    end else begin
      smp_gate_closed <= smp_stop_seen & capture_idle;
    end
  end

  assign smp_gate_open = ~smp_gate_closed | test_mode;

  clock_gate u_smp_gate (
    .clk         (smp_clk),
    .enable      (~smp_gate_closed),
    .test_enable (test_mode),
    .gated_clk   (smp_gclk)
  );

  // STREAM GATE
  logic bus_gate_closed;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_bus_stop_req_sync (
    .clk   (bus_clk),
    .rst_n (1'b1),
    .d     (bus_stop_req_p),
    .q     (bus_stop_seen)
  );

  always_ff @(posedge bus_clk) begin
    if (bus_gate_closed) begin
      bus_gate_closed <= bus_stop_seen;
    end else begin
      bus_gate_closed <= bus_stop_seen & stream_idle;
    end
  end

  assign bus_gate_open = ~bus_gate_closed | test_mode;

  clock_gate u_bus_gate (
    .clk         (bus_clk),
    .enable      (~bus_gate_closed),
    .test_enable (test_mode),
    .gated_clk   (bus_gclk)
  );

  // ACKNOWLEDGES ON PCLK
  logic dsp_ack_seen;
  logic smp_ack_seen;
  logic bus_ack_seen;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_dsp_stop_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (dsp_gate_closed),
    .q     (dsp_ack_seen)
  );

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_smp_stop_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (smp_gate_closed),
    .q     (smp_ack_seen)
  );

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_bus_stop_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (bus_gate_closed),
    .q     (bus_ack_seen)
  );

  // An acknowledge rises only while its request pin is high and falls once the domain has opened its gate, so a
  // gate that closes for a moment at power-on, with the synchronizers in any state, never shows on the pin.
  always_ff @(posedge pclk) begin
    dsp_stop_ack <= dsp_ack_seen & (dsp_stop_req | dsp_stop_ack);
    smp_stop_ack <= smp_ack_seen & (smp_stop_req | smp_stop_ack);
    bus_stop_ack <= bus_ack_seen & (bus_stop_req | bus_stop_ack);
  end

  // CORE RESET STATUS
  logic core_out_of_reset;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_core_reset_status_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (dsp_rst_region_n[REGIONS-1]),
    .q     (core_out_of_reset)
  );

  assign core_in_reset = ~core_out_of_reset;

endmodule
