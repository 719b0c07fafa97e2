`timescale 1ns/1ps
module xcheck_tb;

  localparam int CHAINS = 13;

  logic        dsp_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        bus_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        bus_rst_n = 1'b0;
  logic [23:0] smp_data = '0;
  logic        smp_chan = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        dsp_stop_req = 1'b0;
  logic        dsp_stop_ack;
  logic        smp_stop_req = 1'b0;
  logic        smp_stop_ack;
  logic        bus_stop_req = 1'b0;
  logic        bus_stop_ack;
  logic [CHAINS-1:0] scan_out;
  int          skipped;

  dronne_ais dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_chan      (smp_chan),
    .smp_valid     (smp_valid),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .dsp_stop_req  (dsp_stop_req),
    .dsp_stop_ack  (dsp_stop_ack),
    .smp_stop_req  (smp_stop_req),
    .smp_stop_ack  (smp_stop_ack),
    .bus_stop_req  (bus_stop_req),
    .bus_stop_ack  (bus_stop_ack),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #6.0975 dsp_clk = ~dsp_clk;
  always #26.0415 smp_clk = ~smp_clk;
  always #20.0 pclk = ~pclk;
  always #10.0 bus_clk = ~bus_clk;

  // CHECK
  int checks = 0;
  int unknown = 0;
  bit watching = 1'b0;

  task automatic expect_known(input string when);
    logic [7:0] control;
    control = {dsp_stop_ack, smp_stop_ack, bus_stop_ack, m_axis_tvalid, m_axis_tlast, pready, pslverr, irq};
    checks++;
    if ($isunknown(control)) begin
      unknown++;
      $error("control output unknown %s: acks %b%b%b tvalid %b tlast %b pready %b pslverr %b irq %b", when,
             dsp_stop_ack, smp_stop_ack, bus_stop_ack, m_axis_tvalid, m_axis_tlast, pready, pslverr, irq);
    end
  endtask

  // Once the first reset is over, the outputs are checked at every pclk and bus_clk edge.
  always @(negedge pclk) begin
    if (watching) begin
      expect_known("at a pclk edge");
    end
  end

  always @(negedge bus_clk) begin
    if (watching) begin
      expect_known("at a bus_clk edge");
    end
  end

  // One reset pin alone, low for its minimum length and a little more.
  task automatic pulse_reset(input int which);
    case (which)
      1: dsp_rst_n = 1'b0;
      2: smp_rst_n = 1'b0;
      3: presetn = 1'b0;
      default: bus_rst_n = 1'b0;
    endcase
    #400;
    case (which)
      1: dsp_rst_n = 1'b1;
      2: smp_rst_n = 1'b1;
      3: presetn = 1'b1;
      default: bus_rst_n = 1'b1;
    endcase
    #600;
  endtask

  // A stop that is not acknowledged is left after a while: only unknown outputs are this bench's concern.
  task automatic stop_and_restart(ref logic request, ref logic acknowledge);
    for (int level = 1; level >= 0; level--) begin
      @(posedge pclk);
      request = level[0];
      for (int wait_cycles = 0; wait_cycles < 300 && acknowledge !== level[0]; wait_cycles++) begin
        @(posedge pclk);
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    paddr <= address;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // SEQUENCE
  // A plusarg leaves one reset unasserted, to see the check fail.
  initial begin
    logic [31:0] id;
    skipped = 0;
    void'($value$plusargs("skip_reset=%d", skipped));
    dsp_rst_n = (skipped == 1) ? 1'bx : 1'b0;
    smp_rst_n = (skipped == 2) ? 1'bx : 1'b0;
    presetn = (skipped == 3) ? 1'bx : 1'b0;
    bus_rst_n = (skipped == 4) ? 1'bx : 1'b0;
    #1000;
    expect_known("during reset");
    if (skipped != 1) dsp_rst_n = 1'b1;
    if (skipped != 2) smp_rst_n = 1'b1;
    if (skipped != 3) presetn = 1'b1;
    if (skipped != 4) bus_rst_n = 1'b1;
    #1000;
    expect_known("after reset");
    watching = 1'b1;
    apb_read(12'h000, id);
    checks += 2;
    // The low byte of ID gives the release, so only the fixed upper bytes are compared.
    if (id[31:8] !== 24'h4149_53 || $isunknown(id)) begin
      $error("ID read %h", id);
      unknown++;
    end
    apb_read(12'h01c, id);
    if ($isunknown(id)) begin
      $error("STATUS unknown %h", id);
      unknown++;
    end
    repeat (200) @(posedge pclk);

    // Each reset again alone, with the others running.
    for (int which = 1; which <= 4; which++) begin
      if (which != skipped) begin
        pulse_reset(which);
      end
    end
    repeat (50) @(posedge pclk);

    // A few samples, then a stop and restart of each gated domain, so that the idle terms reach the acknowledges.
    repeat (8) begin
      @(posedge smp_clk);
      smp_valid <= 1'b1;
      smp_data <= $urandom_range(24'hffffff, 0);
    end
    @(posedge smp_clk);
    smp_valid <= 1'b0;
    repeat (50) @(posedge pclk);
    stop_and_restart(dsp_stop_req, dsp_stop_ack);
    stop_and_restart(smp_stop_req, smp_stop_ack);
    stop_and_restart(bus_stop_req, bus_stop_ack);
    repeat (50) @(posedge pclk);
    watching = 1'b0;
    expect_known("at the end");

    if (unknown == 0) begin
      $display("XCHECK PASS %0d checks of 8 control outputs after reset, none unknown", checks);
    end else begin
      $display("XCHECK FAIL %0d of %0d checks found a control output unknown", unknown, checks);
    end
    $finish;
  end

endmodule
