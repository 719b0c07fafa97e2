// Reset synchronizer whose assertion, like its release, follows the clock, with a scan bypass after the last stage.
module reset_sync_clocked #(
  parameter int STAGES   = 2,  // register stages from the pin to each output, at least 2
  parameter int BRANCHES = 1   // copies of the last stage, one per output
) (
  input  logic                clk,        // ungated clock of the domain
  input  logic                rst_in_n,   // reset pin, asynchronous
  input  logic                test_mode,  // 1: the pin drives every output
  output logic [BRANCHES-1:0] rst_out_n
);

  logic [STAGES-2:0]   chain;
  logic [BRANCHES-1:0] last;

  // ASSERTION AND RELEASE CHAIN
  // No stage has a clear, so the outputs fall, as they rise, only just after a clock edge and never inside the setup
  // window of a register on the same clock. The clock must run for the reset to be seen.
  always_ff @(posedge clk) begin
    chain[0] <= rst_in_n;
    for (int i = 1; i < STAGES - 1; i++) begin
      chain[i] <= chain[i-1];
    end
    last <= {BRANCHES{chain[STAGES-2]}};
  end

  // SCAN BYPASS
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      rst_out_n[b] = test_mode ? rst_in_n : last[b];
    end
  end

endmodule
