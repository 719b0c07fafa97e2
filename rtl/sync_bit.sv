// Flip-flop synchronizer for levels that come from another clock domain.
module sync_bit #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter bit               HAS_RESET   = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,  // asynchronous, unused when HAS_RESET is 0
  input  logic [WIDTH-1:0] d,      // from another clock domain, straight from a register
  output logic [WIDTH-1:0] q
);

  // Packed, so that synthesis and the RTL readers name each stage alike.
  logic [STAGES-1:0][WIDTH-1:0] stage;

  generate
    if (HAS_RESET) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < STAGES; i++) begin
            stage[i] <= RESET_VALUE;
          end
        end else begin
          stage[0] <= d;
          for (int i = 1; i < STAGES; i++) begin
            stage[i] <= stage[i-1];
          end
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end
  endgenerate

  assign q = stage[STAGES-1];

endmodule
