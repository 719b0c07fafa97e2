// Clock gate on the kit's scan clock gating cell.
module clock_gate (
  input  logic clk,          // ungated clock
  input  logic enable,       // taken while clk is low, opens the next high phase
  input  logic test_enable,  // 1 holds the gate open (shift mode)
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
