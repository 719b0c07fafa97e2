// Two-channel circular sample store over six interleaved 512 x 32 memories.
module sample_buffer (
  input  logic        clk,
  input  logic        ungated_clk,          // dsp_clk, drain counters
  input  logic        rst_n,
  input  logic        test_mode,            // opens the memory clock gates
  input  logic        acct_rst_n,           // accounting reset, counters only

  input  logic        cap_valid,            // drain: FIFO not empty
  input  logic        cap_chan,
  input  logic [31:0] cap_data,             // {I16, Q16}, sign extended
  output logic        cap_ready,            // write accepted this cycle
  input  logic        cap_taken,            // the FIFO's record of the read in the cycle before

  input  logic        win_rd,
  input  logic        win_chan,
  input  logic [10:0] win_index,
  output logic [31:0] win_data,
  output logic        win_data_valid,       // three cycles after win_rd

  input  logic        bst_rd,               // reads bst_index and bst_index + 1
  input  logic        bst_chan,
  input  logic [10:0] bst_index,
  output logic [31:0] bst_data0,
  output logic [31:0] bst_data1,
  output logic        bst_data_valid,       // three cycles after bst_rd

  input  logic        sub_wr,               // writes sub_index and sub_index + 1
  input  logic        sub_chan,
  input  logic [10:0] sub_index,
  input  logic [31:0] sub_data0,
  input  logic [31:0] sub_data1,
  input  logic        busy_burst,           // capture writes wait

  output logic        write_idle,           // no write requested or registered
  output logic [10:0] wpos_a,
  output logic [10:0] wpos_b,
  output logic [10:0] valid_a,              // 0 to 1,536
  output logic [10:0] valid_b,
  output logic [31:0] time_a,               // sample number of the next write
  output logic [31:0] time_b,
  output logic [31:0] smp_written,
  output logic [31:0] smp_checksum
);

  localparam logic [10:0] LAST_INDEX = 11'd1535;
  localparam logic [10:0] FULL_COUNT = 11'd1536;

  // INDEX TO MACRO AND ADDRESS
  // Sample n sits in macro n mod 3 at address n div 3. The quotient uses n * 683 / 2048, exact up to n = 1,535,
  // and the remainder is the digit sum in base 4 reduced modulo 3.
  function automatic logic [8:0] quotient(input logic [10:0] index);
    logic [19:0] product;
    product = {9'd0, index} + {8'd0, index, 1'b0} + {6'd0, index, 3'b0} + {4'd0, index, 5'b0}
            + {2'd0, index, 7'b0} + {index, 9'b0};
    return product[19:11];
  endfunction

  // Macro 0 takes address (n + 2) div 3 for a request at n. The constant 2 * 683 joins the same sum, so no
  // increment follows the division.
  function automatic logic [8:0] ceiling(input logic [10:0] index);
    logic [19:0] product;
    product = {9'd0, index} + {8'd0, index, 1'b0} + {6'd0, index, 3'b0} + {4'd0, index, 5'b0}
            + {2'd0, index, 7'b0} + {index, 9'b0} + 20'd1366;
    return product[19:11];
  endfunction

  function automatic logic [1:0] remainder(input logic [10:0] index);
    logic [4:0] digits;
    digits = {3'd0, index[1:0]} + {3'd0, index[3:2]} + {3'd0, index[5:4]} + {3'd0, index[7:6]}
           + {3'd0, index[9:8]} + {4'd0, index[10]};
    case (digits)
      5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18: return 2'd0;
      5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16:       return 2'd1;
      default:                                     return 2'd2;
    endcase
  endfunction

  // Macros holding sample n, and n + 1 for a pair. Macro 0 is then addressed at ceil(n / 3) and macros 1 and 2 at
  // n div 3, and the 9-bit address wraps the sample after index 1,535 to index 0.
  function automatic logic [2:0] pair_enables(input logic [1:0] rem, input logic pair);
    case (rem)
      2'd0:    return pair ? 3'b011 : 3'b001;
      2'd1:    return pair ? 3'b110 : 3'b010;
      default: return pair ? 3'b101 : 3'b100;
    endcase
  endfunction

  // CAPTURE POSITIONS
  // Each write position also keeps its macro and address, so the channel bit, which comes late from the FIFO's
  // entry multiplexer, selects them without a division behind it.
  logic [10:0] wpos [2];
  logic [1:0]  wpos_rem [2];
  logic [8:0]  wpos_address [2];
  logic [10:0] valid_count [2];
  logic [31:0] chan_time [2];
  logic        running;
  logic        cap_accept;
  logic [10:0] cap_index;
  logic [1:0]  cap_rem;
  logic [8:0]  cap_address;

  assign cap_ready = cap_valid & running & ~busy_burst & ~sub_wr;
  assign cap_accept = cap_ready;
  assign cap_index = wpos[cap_chan];
  assign cap_rem = wpos_rem[cap_chan];
  assign cap_address = wpos_address[cap_chan];

  // Capture waits for the first cycle after reset, so no FIFO entry is taken while the buffer is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_position
    logic write_here;

    assign write_here = cap_accept & (cap_chan == c[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wpos[c] <= '0;
        wpos_rem[c] <= '0;
        wpos_address[c] <= '0;
        valid_count[c] <= '0;
        chan_time[c] <= '0;
      end else if (write_here) begin
        wpos[c] <= (wpos[c] == LAST_INDEX) ? 11'd0 : wpos[c] + 11'd1;
        wpos_rem[c] <= (wpos_rem[c] == 2'd2) ? 2'd0 : wpos_rem[c] + 2'd1;
        if (wpos[c] == LAST_INDEX) begin
          wpos_address[c] <= '0;
        end else if (wpos_rem[c] == 2'd2) begin
          wpos_address[c] <= wpos_address[c] + 9'd1;
        end
        if (valid_count[c] != FULL_COUNT) begin
          valid_count[c] <= valid_count[c] + 11'd1;
        end
        chan_time[c] <= chan_time[c] + 32'd1;
      end
    end
  end

  assign wpos_a = wpos[0];
  assign wpos_b = wpos[1];
  assign valid_a = valid_count[0];
  assign valid_b = valid_count[1];
  assign time_a = chan_time[0];
  assign time_b = chan_time[1];

  // DRAIN COUNTERS
  // The counters follow the FIFO's record of each read, a cycle late, because a core reset clears the drain's
  // strobe at once. The head entry is copied in every cycle, so the copy never depends on that strobe. The counters
  // run on the ungated clock, as the record does, since a core reset can close the gate on the edge after a read.
  logic [24:0] drained;

  always_ff @(posedge clk) begin
    drained <= {cap_chan, cap_data[27:16], cap_data[11:0]};
  end

  always_ff @(posedge ungated_clk or negedge acct_rst_n) begin
    if (!acct_rst_n) begin
      smp_written <= '0;
      smp_checksum <= '0;
    end else if (cap_taken) begin
      smp_written <= smp_written + 32'd1;
      smp_checksum <= smp_checksum + {7'd0, drained};
    end
  end

  // WRITE REQUEST
  // A capture write enables only the macro of its sample, so both address registers can carry that sample's address.
  logic        write_chan;
  logic [1:0]  sub_rem;
  logic [8:0]  sub_low;
  logic [1:0]  write_rem;
  logic [2:0]  write_macros;

  assign write_chan = sub_wr ? sub_chan : cap_chan;
  assign sub_rem = remainder(sub_index);
  assign sub_low = quotient(sub_index);
  assign write_rem = sub_wr ? sub_rem : cap_rem;
  assign write_macros = pair_enables(write_rem, sub_wr);

  // READ REQUEST
  logic [10:0] read_index;
  logic        read_chan;
  logic [1:0]  read_rem;
  logic [2:0]  read_macros;
  logic        collision;

  assign read_index = bst_rd ? bst_index : win_index;
  assign read_chan = bst_rd ? bst_chan : win_chan;
  assign read_rem = remainder(read_index);
  assign read_macros = pair_enables(read_rem, bst_rd);

  // A window read of the sample that capture writes in the same cycle is not sent to the macro, whose outcome would be
  // undefined. It returns the new sample from a bypass register instead, so capture keeps its priority.
  assign collision = win_rd & ~bst_rd & cap_accept & (cap_chan == win_chan) & (cap_index == win_index);

  // MACRO INPUT REGISTERS
  // Requests are registered as macro enables and addresses, so the division and the route to the sample array each
  // get a cycle. Reads return three cycles after the request.
  logic [5:0]  write_enable;
  logic [8:0]  write_low;
  logic [8:0]  write_high;
  logic [31:0] write_data0;
  logic [31:0] write_data1;
  logic [2:0]  write_second;
  logic [5:0]  read_enable;
  logic [8:0]  read_low;
  logic [8:0]  read_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      read_enable <= '0;
    end else begin
      write_enable <= {6{sub_wr | cap_accept}} & {write_chan ? write_macros : 3'd0, write_chan ? 3'd0 : write_macros};
      read_enable <= {6{(bst_rd | win_rd) & ~collision}} & {read_chan ? read_macros : 3'd0, read_chan ? 3'd0 : read_macros};
    end
  end

  always_ff @(posedge clk) begin
    write_low <= sub_wr ? sub_low : cap_address;
    write_high <= sub_wr ? ceiling(sub_index) : cap_address;
    write_data0 <= sub_wr ? sub_data0 : cap_data;
    write_data1 <= sub_data1;
    write_second <= sub_wr ? ~pair_enables(write_rem, 1'b0) : 3'd0;
    read_low <= quotient(read_index);
    read_high <= ceiling(read_index);
  end

  assign write_idle = ~cap_accept & ~sub_wr & ~(|write_enable);

  // MEMORIES
  logic        ram_write [6];
  logic [8:0]  ram_write_addr [6];
  logic [31:0] ram_write_data [6];
  logic        ram_read [6];
  logic [8:0]  ram_read_addr [6];
  logic [31:0] ram_data [6];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      ram_write[m] = write_enable[m];
      ram_write_addr[m] = (m % 3 == 0) ? write_high : write_low;
      ram_write_data[m] = write_second[m % 3] ? write_data1 : write_data0;
      ram_read[m] = read_enable[m];
      ram_read_addr[m] = (m % 3 == 0) ? read_high : read_low;
    end
  end

  sram_512x32 sample_ram_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (ram_write[0]),
    .write_addr (ram_write_addr[0]),
    .write_data (ram_write_data[0]),
    .read       (ram_read[0]),
    .read_addr  (ram_read_addr[0]),
    .read_data  (ram_data[0])
  );

  sram_512x32 sample_ram_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (ram_write[1]),
    .write_addr (ram_write_addr[1]),
    .write_data (ram_write_data[1]),
    .read       (ram_read[1]),
    .read_addr  (ram_read_addr[1]),
    .read_data  (ram_data[1])
  );

  sram_512x32 sample_ram_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (ram_write[2]),
    .write_addr (ram_write_addr[2]),
    .write_data (ram_write_data[2]),
    .read       (ram_read[2]),
    .read_addr  (ram_read_addr[2]),
    .read_data  (ram_data[2])
  );

  sram_512x32 sample_ram_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (ram_write[3]),
    .write_addr (ram_write_addr[3]),
    .write_data (ram_write_data[3]),
    .read       (ram_read[3]),
    .read_addr  (ram_read_addr[3]),
    .read_data  (ram_data[3])
  );

  sram_512x32 sample_ram_4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (ram_write[4]),
    .write_addr (ram_write_addr[4]),
    .write_data (ram_write_data[4]),
    .read       (ram_read[4]),
    .read_addr  (ram_read_addr[4]),
    .read_data  (ram_data[4])
  );

  sram_512x32 sample_ram_5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (ram_write[5]),
    .write_addr (ram_write_addr[5]),
    .write_data (ram_write_data[5]),
    .read       (ram_read[5]),
    .read_addr  (ram_read_addr[5]),
    .read_data  (ram_data[5])
  );

  // READ RETURN
  logic [2:0]  issued_valid;
  logic [2:0]  issued_burst;
  logic [2:0]  issued_bypass;
  logic [2:0]  issued_chan;
  logic [1:0]  issued_rem [3];
  logic [31:0] bypass_data;
  logic [2:0]  first_slot;
  logic [2:0]  second_slot;
  logic        return_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= '0;
      issued_burst <= '0;
      issued_bypass <= '0;
      issued_chan <= '0;
      for (int i = 0; i < 3; i++) begin
        issued_rem[i] <= '0;
      end
    end else begin
      issued_valid <= {issued_valid[1:0], bst_rd | win_rd};
      issued_burst <= {issued_burst[1:0], bst_rd};
      issued_bypass <= {issued_bypass[1:0], collision};
      issued_chan <= {issued_chan[1:0], read_chan};
      issued_rem[0] <= read_rem;
      issued_rem[1] <= issued_rem[0];
      issued_rem[2] <= issued_rem[1];
    end
  end

  always_ff @(posedge clk) begin
    if (collision) begin
      bypass_data <= cap_data;
    end
  end

  assign return_chan = issued_chan[2];
  assign first_slot = pair_enables(issued_rem[2], 1'b0);
  assign second_slot = {first_slot[1:0], first_slot[2]};

  always_comb begin
    bst_data0 = '0;
    bst_data1 = '0;
    for (int s = 0; s < 3; s++) begin
      if (first_slot[s]) begin
        bst_data0 = return_chan ? ram_data[3 + s] : ram_data[s];
      end
      if (second_slot[s]) begin
        bst_data1 = return_chan ? ram_data[3 + s] : ram_data[s];
      end
    end
  end

  assign win_data = issued_bypass[2] ? bypass_data : bst_data0;
  assign win_data_valid = issued_valid[2] & ~issued_burst[2];
  assign bst_data_valid = issued_valid[2] & issued_burst[2];

  // CHECKS
  a_single_read : assert property (@(posedge clk) disable iff (!rst_n) !(win_rd && bst_rd));
  a_bypass_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(collision && (|issued_bypass[1:0])));

  for (genvar c = 0; c < 2; c++) begin : g_position_check
    a_position_split : assert property (@(posedge clk) disable iff (!rst_n)
      (wpos_address[c] == quotient(wpos[c])) && (wpos_rem[c] == remainder(wpos[c])));
  end

  for (genvar m = 0; m < 6; m++) begin : g_check
    a_read_write_apart : assert property (@(posedge clk) disable iff (!rst_n)
      !(ram_write[m] && ram_read[m] && ram_write_addr[m] == ram_read_addr[m]));
  end

endmodule
