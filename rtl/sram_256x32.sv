// Table or message memory: one 256 x 32 kit SRAM, port clocks apart, read port registered.
module sram_256x32 (
  input  logic        test_mode,
  input  logic        write_clk,
  input  logic        write,        // port 0
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read,         // port 1
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data     // two read_clk cycles after read
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        write_clock_en;
  logic        read_clock_en;
  logic        write_port_clk;
  logic        read_port_clk;

  // PORT CLOCK GATES
  // Each port's clock is gated by its own select. The macro ignores an edge with its select high, so it sees the
  // same operations, and the idle clock edges that draw its power are removed.
  assign write_clock_en = write;
  assign read_clock_en = read;

  clock_gate u_cg_write (
    .clk         (write_clk),
    .enable      (write_clock_en),
    .test_enable (test_mode),
    .gated_clk   (write_port_clk)
  );

  clock_gate u_cg_read (
    .clk         (read_clk),
    .enable      (read_clock_en),
    .test_enable (test_mode),
    .gated_clk   (read_port_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_port_clk),
    .csb0   (~write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (read_port_clk),
    .csb1   (~read),
    .addr1  (read_addr),
    .dout1  (macro_dout1)
  );

  // The macro drives dout1 after the falling edge, so this register is placed at its pins.
  always_ff @(posedge read_clk) begin
    read_data <= macro_dout1;
  end

endmodule
