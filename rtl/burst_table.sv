// Table of decoded bursts per channel, searched for residuals of bursts already sent.
module burst_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,       // opens the memory clock gates
  input  logic        lookup,          // pulse: search the channel for chan, start, crc
  input  logic        insert,          // pulse: enter chan, start, crc
  input  logic        chan,
  input  logic [15:0] start,           // sample number of the burst start, low bits
  input  logic [15:0] crc,
  input  logic [15:0] time_a,          // sample number of the next write, low bits
  input  logic [15:0] time_b,
  output logic        lookup_done,     // pulse
  output logic        lookup_match     // with lookup_done: a residual of an entry
);

  localparam int CHANNEL_ENTRIES = 128;
  localparam int BUFFER_SAMPLES = 1536;
  localparam int RESIDUAL_DISTANCE = 4;
  localparam int AGE_BIT = 10;

  // ENTRY COUNTS
  // A channel's entries are the newest count of its ring. At every 1,024th sample of the channel the entries
  // entered before the previous such step leave the ring. Their starts then lie at least 2,024 samples behind
  // the write position, so none can still match, and no entry lives long enough for its 16-bit start to wrap.
  logic [7:0] count [2];
  logic [7:0] recent [2];
  logic [6:0] insert_index [2];
  logic [1:0] age_seen;
  logic [1:0] age_step;

  assign age_step[0] = time_a[AGE_BIT] ^ age_seen[0];
  assign age_step[1] = time_b[AGE_BIT] ^ age_seen[1];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic       insert_here;
    logic [7:0] kept;

    assign insert_here = insert & (chan == c[0]);
    assign kept = !age_step[c] ? count[c] :
                  (recent[c] < count[c]) ? recent[c] : count[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
        recent[c] <= '0;
        insert_index[c] <= '0;
        age_seen[c] <= 1'b0;
      end else begin
        age_seen[c] <= c ? time_b[AGE_BIT] : time_a[AGE_BIT];
        if (insert_here) begin
          insert_index[c] <= insert_index[c] + 7'd1;
          count[c] <= (kept == 8'(CHANNEL_ENTRIES)) ? kept : kept + 8'd1;
        end else begin
          count[c] <= kept;
        end
        if (age_step[c]) begin
          recent[c] <= {7'd0, insert_here};
        end else if (insert_here && (recent[c] != 8'(CHANNEL_ENTRIES))) begin
          recent[c] <= recent[c] + 8'd1;
        end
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
      write_data <= {start, crc};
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
  // Reads the channel's count newest entries, one a cycle, and compares each as it returns.
  logic        key_chan;
  logic [15:0] key_start;
  logic [15:0] key_crc;
  logic [15:0] key_time;
  logic [7:0]  scan_count;
  logic [7:0]  scan_index;
  logic [6:0]  scan_address;
  logic        scanning;
  logic [1:0]  read_pending;
  logic [1:0]  read_last;
  logic        compare_valid;
  logic        compare_last;
  logic        found;
  logic        entry_match;
  logic [15:0] distance;
  logic [15:0] age;
  logic        empty_lookup;

  assign read = scanning;
  assign read_addr = {key_chan, scan_address};

  // The key start is kept four samples ahead, so one unsigned compare takes starts from 4 before to 4 after it.
  always_ff @(posedge clk) begin
    if (lookup) begin
      key_chan <= chan;
      key_start <= start + 16'(RESIDUAL_DISTANCE);
      key_crc <= crc;
    end
  end

  always_ff @(posedge clk) begin
    key_time <= key_chan ? time_b : time_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= '0;
      scan_index <= '0;
      scan_address <= '0;
      scanning <= 1'b0;
      empty_lookup <= 1'b0;
      read_pending <= '0;
      read_last <= '0;
    end else begin
      empty_lookup <= lookup && (count[chan] == 8'd0);
      if (lookup) begin
        scan_count <= count[chan];
        scan_index <= '0;
        scan_address <= insert_index[chan] - count[chan][6:0];
        scanning <= (count[chan] != 8'd0);
      end else if (scanning) begin
        scan_index <= scan_index + 8'd1;
        scan_address <= scan_address + 7'd1;
        scanning <= (scan_index + 8'd1 != scan_count);
      end
      read_pending <= {read_pending[0], scanning};
      read_last <= {read_last[0], scanning && (scan_index + 8'd1 == scan_count)};
    end
  end

  // Entries live for fewer than 4,000 samples, so differences of the 16-bit sample numbers are exact.
  assign distance = key_start - read_data[31:16];
  assign age = key_time - read_data[31:16];
  assign entry_match = (read_data[15:0] == key_crc) &&
                       (distance <= 16'(2 * RESIDUAL_DISTANCE)) &&
                       (age <= 16'(BUFFER_SAMPLES));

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
