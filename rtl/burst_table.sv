// Table of decoded bursts per channel, searched for residuals of bursts already sent.
module burst_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,       // opens the memory clock gates
  input  logic        lookup,          // pulse: search the channel for chan, start, crc
  input  logic        insert,          // pulse: enter chan, start, lane, crc
  input  logic        chan,
  input  logic [10:0] start,           // buffer index of the burst start
  input  logic [4:0]  lane,
  input  logic [15:0] crc,
  output logic        lookup_done,     // pulse
  output logic        lookup_match     // with lookup_done: a residual of an entry
);

  localparam int CHANNEL_ENTRIES = 128;
  localparam int BUFFER_SAMPLES = 1536;
  localparam int RESIDUAL_DISTANCE = 4;
  localparam logic signed [11:0] NEAR = 12'(RESIDUAL_DISTANCE);
  localparam logic signed [11:0] FAR = 12'(BUFFER_SAMPLES - RESIDUAL_DISTANCE);

  // ENTRY COUNTS
  logic [7:0] count [2];
  logic [6:0] insert_index [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count[0] <= '0;
      count[1] <= '0;
      insert_index[0] <= '0;
      insert_index[1] <= '0;
    end else if (insert) begin
      insert_index[chan] <= insert_index[chan] + 7'd1;
      if (count[chan] != 8'(CHANNEL_ENTRIES)) begin
        count[chan] <= count[chan] + 8'd1;
      end
    end
  end

  // TABLE MEMORY
  logic        write;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read;
  logic [7:0]  read_addr;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      write_addr <= {chan, insert_index[chan]};
      write_data <= {lane, start, crc};
    end
  end

  sram_256x32 u_burst_ram (
    .test_mode  (test_mode),
    .write_clk  (clk),
    .write      (write),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_clk   (clk),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // LOOKUP SCAN
  // Reads entries 0 .. count - 1 of the channel, one a cycle, and compares each as it returns.
  logic        key_chan;
  logic [10:0] key_start;
  logic [15:0] key_crc;
  logic [7:0]  scan_count;
  logic [7:0]  scan_index;
  logic        scanning;
  logic [1:0]  read_pending;
  logic [1:0]  read_last;
  logic        compare_valid;
  logic        compare_last;
  logic        found;
  logic        entry_match;
  logic signed [11:0] distance;
  logic        empty_lookup;

  assign read = scanning;
  assign read_addr = {key_chan, scan_index[6:0]};

  always_ff @(posedge clk) begin
    if (lookup) begin
      key_chan <= chan;
      key_start <= start;
      key_crc <= crc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= '0;
      scan_index <= '0;
      scanning <= 1'b0;
      empty_lookup <= 1'b0;
      read_pending <= '0;
      read_last <= '0;
    end else begin
      empty_lookup <= lookup && (count[chan] == 8'd0);
      if (lookup) begin
        scan_count <= count[chan];
        scan_index <= '0;
        scanning <= (count[chan] != 8'd0);
      end else if (scanning) begin
        scan_index <= scan_index + 8'd1;
        scanning <= (scan_index + 8'd1 != scan_count);
      end
      read_pending <= {read_pending[0], scanning};
      read_last <= {read_last[0], scanning && (scan_index + 8'd1 == scan_count)};
    end
  end

  // Both starts lie in 0..1535, so the circular distance is small when the plain difference is near 0 or
  // near the buffer length either way.
  assign distance = $signed({1'b0, key_start}) - $signed({1'b0, read_data[26:16]});
  assign entry_match = (read_data[15:0] == key_crc) &&
                       (((distance >= -NEAR) && (distance <= NEAR)) || (distance >= FAR) || (distance <= -FAR));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
      found <= 1'b0;
      lookup_done <= 1'b0;
      lookup_match <= 1'b0;
    end else begin
      compare_valid <= read_pending[1];
      compare_last <= read_last[1];
      if (lookup) begin
        found <= 1'b0;
      end else if (read_pending[1] && entry_match) begin
        found <= 1'b1;
      end
      lookup_done <= empty_lookup || (compare_valid && compare_last);
      if (empty_lookup) begin
        lookup_match <= 1'b0;
      end else if (compare_valid && compare_last) begin
        lookup_match <= found;
      end
    end
  end

  // CHECKS
  // An insert during a lookup could write the entry being read in the same cycle, whose outcome the macro
  // leaves undefined, so the scheduler never issues one.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      insert_outside_lookup: assert (!(insert && (lookup || scanning || |read_pending)));
    end
  end

endmodule
