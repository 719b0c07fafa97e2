// Sample port input register, FIFO write, capture counters and the stop breach bit.
module smp_capture (
  input  logic        clk,           // smp_gclk
  input  logic        ungated_clk,   // smp_clk
  input  logic        rst_n,         // smp_rst_sync_n
  input  logic        acct_rst_n,    // presetn on smp_clk
  input  logic        gate_open,     // capture gate passes the next edge
  input  logic [23:0] smp_data,      // I in 23:12, Q in 11:0
  input  logic        smp_chan,
  input  logic        smp_valid,
  output logic        fifo_write,    // write this cycle
  output logic [24:0] fifo_data,     // {chan, I, Q}
  input  logic        fifo_full,     // also 1 while the FIFO pointers are being cleared
  input  logic        fifo_written,  // the FIFO's record of the write in the cycle before
  output logic        idle,          // input register empty
  output logic [31:0] smp_taken,     // samples accepted at the port
  output logic [31:0] smp_dropped,   // samples that found the FIFO full
  output logic [31:0] smp_flushed,   // samples in the input register lost to a capture reset
  output logic        stop_breach,   // sticky, ungated clock
  input  logic        breach_clear   // one ungated cycle
);

  logic        accepting;
  logic        sample_valid;
  logic [24:0] sample;
  logic        take;
  logic        taken;
  logic        dropped;
  logic        held;
  logic        flushed;

  // FIRST SAMPLE AFTER RESET
  // One register after the synchronizer, so the first sample is taken on the fourth edge after the pin rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  // INPUT REGISTER
  assign take = smp_valid & accepting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sample <= {smp_chan, smp_data};
    end
  end

  assign fifo_write = sample_valid & ~fifo_full;
  assign fifo_data = sample;
  assign idle = ~sample_valid;

  // COUNTER EVENTS
  // The capture reset clears the input register at once, so the counters count records of each edge's outcome,
  // taken a cycle later from registers that no reset clears. A sample held in the input register is either written,
  // which the FIFO records, dropped or flushed by the reset.
  always_ff @(posedge ungated_clk) begin
    taken <= take & gate_open;
    dropped <= sample_valid & fifo_full & gate_open;
    held <= taken;
  end

  assign flushed = held & ~fifo_written & ~dropped;

  // COUNTERS
  always_ff @(posedge ungated_clk or negedge acct_rst_n) begin
    if (!acct_rst_n) begin
      smp_taken <= '0;
      smp_dropped <= '0;
      smp_flushed <= '0;
    end else begin
      if (taken) begin
        smp_taken <= smp_taken + 32'd1;
      end
      if (dropped) begin
        smp_dropped <= smp_dropped + 32'd1;
      end
      if (flushed) begin
        smp_flushed <= smp_flushed + 32'd1;
      end
    end
  end

  // STOP BREACH
  always_ff @(posedge ungated_clk or negedge acct_rst_n) begin
    if (!acct_rst_n) begin
      stop_breach <= 1'b0;
    end else if (smp_valid & ~gate_open) begin
      stop_breach <= 1'b1;
    end else if (breach_clear) begin
      stop_breach <= 1'b0;
    end
  end

endmodule
