// Sample memory: one 512 x 32 kit SRAM with a registered read port.
module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,        // port 0
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,         // port 1
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data     // two cycles after read
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        write_clock_en;
  logic        read_clock_en;
  logic        write_clk;
  logic        read_clk;

  // PORT CLOCK GATES
  // Each port's clock is gated by its own select, which is a register at the macro pins. The macro ignores an edge
  // with its select high, so it sees the same operations, and the idle clock edges that draw its power are removed.
  assign write_clock_en = write;
  assign read_clock_en = read;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_clock_en),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_clock_en),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (read_clk),
    .csb1   (~read),
    .addr1  (read_addr),
    .dout1  (macro_dout1)
  );

  // The macro drives dout1 after the falling edge, so this register is placed at its pins.
  always_ff @(posedge clk) begin
    read_data <= macro_dout1;
  end

endmodule
