// Message buffer from the core to the stream, 32 slots of 8 words in one dual-clock SRAM.
module msg_buffer (
  input  logic        test_mode,         // opens the memory clock gates
  input  logic        wr_clk,            // dsp_gclk, SRAM write port and word index
  input  logic        wr_ungated_clk,    // dsp_clk, slot pointer and clear handshake
  input  logic        wr_gate_open,      // core gate passes the next edge
  input  logic        wr_rst_clocked_n,  // dsp_rst_clocked_n, word index and clear handshake
  input  logic        wr_acct_rst_n,     // presetn on dsp_clk, arms the power-on clear
  input  logic        wr_valid,          // next word of the message, words 0..7 in order
  input  logic [31:0] wr_word,
  input  logic        commit,            // pulse, after or with the last word: the message becomes visible
  input  logic        abandon,           // pulse: forget the words since the last commit
  output logic        full,              // no free slot, start no message
  input  logic        rd_clk,            // bus_gclk, SRAM read port
  input  logic        rd_ungated_clk,    // bus_clk, slot pointer and clear handshake
  input  logic        rd_gate_open,      // stream gate passes the next edge
  input  logic        rd_rst_n,          // bus_rst_sync_n, read as a level only
  input  logic        rd_rst_clocked_n,  // bus_rst_clocked_n, for the clear handshake
  output logic        rd_avail,          // a committed message is at the head
  input  logic        rd_en,             // read strobe
  input  logic [2:0]  rd_index,          // word of the head message
  output logic [31:0] rd_data,           // two rd_clk cycles after rd_en
  input  logic        rd_done,           // record of the last beat's acceptance, free the head slot
  output logic        rd_cleared         // 1 while a pointer clear holds the read side
);

  localparam int SLOTS = 32;
  localparam int POINTER_BITS = 6;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Slot pointers and the clear handshake have no reset. They are cleared only when both domains are in reset.
  // They move only on the commit and done records, which no reset clears, so a reset in a setup window keeps or
  // takes a message whole.
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_pointer;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic [POINTER_BITS-1:0] wr_pointer_seen;
  logic [POINTER_BITS-1:0] rd_pointer_seen;

  // CLEAR HANDSHAKE, WRITE SIDE
  // The write side asks when both sides are seen in reset, the read side decides while it is still in reset,
  // and both pointers follow that one decision, so a short overlap clears both pointers or neither.
  localparam logic [1:0] CLEAR_IDLE    = 2'b00;
  localparam logic [1:0] CLEAR_REQUEST = 2'b10;
  localparam logic [1:0] CLEAR_LOWER   = 2'b11;
  localparam logic [1:0] CLEAR_WAIT    = 2'b01;

  logic [1:0] clear_state;
  logic       clear_request;
  logic       rd_running_seen;
  logic       clear_ack_seen;
  logic       clear_result_seen;
  logic       overlap_served;
  logic       write_blocked;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_read_reset_sync (
    .clk   (wr_ungated_clk),
    .rst_n (1'b1),
    .d     (rd_rst_n),
    .q     (rd_running_seen)
  );

  always_ff @(posedge wr_ungated_clk) begin
    case (clear_state)
      CLEAR_IDLE: begin
        if (~wr_rst_clocked_n & ~rd_running_seen & ~overlap_served & ~clear_ack_seen) begin
          clear_state <= CLEAR_REQUEST;
        end
      end
      CLEAR_REQUEST: begin
        if (clear_ack_seen) begin
          clear_state <= CLEAR_LOWER;
        end
      end
      // The write pointer jumped to 0 on entry, one cycle before the request falls, so the jump has passed
      // the read side's synchronizer before that side reads again.
      CLEAR_LOWER: begin
        clear_state <= CLEAR_WAIT;
      end
      CLEAR_WAIT: begin
        if (~clear_ack_seen) begin
          clear_state <= CLEAR_IDLE;
        end
      end
      default: begin
        clear_state <= CLEAR_IDLE;
      end
    endcase
  end

  always_ff @(posedge wr_ungated_clk or negedge wr_acct_rst_n) begin
    if (!wr_acct_rst_n) begin
      overlap_served <= 1'b0;
    end else if (wr_rst_clocked_n | rd_running_seen) begin
      overlap_served <= 1'b0;
    end else if ((clear_state == CLEAR_LOWER) & clear_result_seen) begin
      overlap_served <= 1'b1;
    end
  end

  assign clear_request = clear_state[1];
  assign write_blocked = (clear_state == CLEAR_REQUEST);

  // WRITE SIDE
  // The slot pointer moves once per message, after its last word, so a core reset never shows part of a message.
  // Words and the commit come from scheduler registers that the core reset does not clear, and the word index is
  // cleared on a dsp_clk edge, so no word of a committed message can move under a reset.
  logic [2:0] word_index;
  logic       word_write;

  assign full = write_blocked | ((wr_pointer - rd_pointer_seen) == POINTER_BITS'(SLOTS));
  assign word_write = wr_valid & ~full;

  always_ff @(posedge wr_clk or negedge wr_rst_clocked_n) begin
    if (!wr_rst_clocked_n) begin
      word_index <= '0;
    end else if (commit | abandon) begin
      word_index <= '0;
    end else if (word_write) begin
      word_index <= word_index + 1'b1;
    end
  end

  always_ff @(posedge wr_ungated_clk) begin
    if ((clear_state == CLEAR_REQUEST) & clear_ack_seen & clear_result_seen) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (commit & ~abandon & ~full & wr_gate_open) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  // CLEAR HANDSHAKE, READ SIDE
  localparam logic [1:0] ANSWER_IDLE   = 2'b00;
  localparam logic [1:0] ANSWER_DECIDE = 2'b01;
  localparam logic [1:0] ANSWER_ACK    = 2'b11;

  logic [1:0] answer_state;
  logic       clear_request_seen;
  logic       clear_now;
  logic       clear_ack;
  logic       clear_result;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_clear_request_sync (
    .clk   (rd_ungated_clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_request_seen)
  );

  always_ff @(posedge rd_ungated_clk) begin
    case (answer_state)
      ANSWER_IDLE: begin
        if (clear_request_seen) begin
          answer_state <= ANSWER_DECIDE;
          clear_result <= ~rd_rst_clocked_n;
        end
      end
      // The read pointer is cleared one cycle before the acknowledge rises, for the same reason.
      ANSWER_DECIDE: begin
        answer_state <= ANSWER_ACK;
      end
      ANSWER_ACK: begin
        if (~clear_request_seen) begin
          answer_state <= ANSWER_IDLE;
        end
      end
      default: begin
        answer_state <= ANSWER_IDLE;
      end
    endcase
  end

  assign clear_now = (answer_state == ANSWER_IDLE) & clear_request_seen & ~rd_rst_clocked_n;
  assign clear_ack = answer_state[1];

  // The hold includes the edge that clears the read pointer. The stream leaves its reset two edges before the clocked
  // copy does, so without it a fetch started on that edge reads the cleared slot against the old write pointer.
  assign rd_cleared = clear_now | (clear_result & answer_state[0]);

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_clear_ack_sync (
    .clk   (wr_ungated_clk),
    .rst_n (1'b1),
    .d     (clear_ack),
    .q     (clear_ack_seen)
  );

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_clear_result_sync (
    .clk   (wr_ungated_clk),
    .rst_n (1'b1),
    .d     (clear_result),
    .q     (clear_result_seen)
  );

  // READ SIDE
  // The read pointer keeps its slot through a stream reset, so the stream starts the message again.
  always_ff @(posedge rd_ungated_clk) begin
    if (clear_now) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_done & rd_gate_open) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_gray <= to_gray(rd_pointer + 1'b1);
    end
  end

  // A done record still to be applied holds the head, so the stream never starts the message just sent.
  assign rd_avail = ~rd_cleared & ~rd_done & (wr_pointer_seen != rd_pointer);

  // POINTER CROSSINGS
  sync_bit #(
    .WIDTH     (POINTER_BITS),
    .HAS_RESET (1'b0)
  ) u_write_pointer_sync (
    .clk   (rd_ungated_clk),
    .rst_n (1'b1),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  sync_bit #(
    .WIDTH     (POINTER_BITS),
    .HAS_RESET (1'b0)
  ) u_read_pointer_sync (
    .clk   (wr_ungated_clk),
    .rst_n (1'b1),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign wr_pointer_seen = to_binary(wr_gray_seen);
  assign rd_pointer_seen = to_binary(rd_gray_seen);

  // MESSAGE MEMORY
  // A slot is written only while it is free and read only after its commit is seen, so the two ports never
  // meet on one address.
  sram_256x32 msg_ram (
    .test_mode  (test_mode),
    .write_clk  (wr_clk),
    .write      (word_write),
    .write_addr ({wr_pointer[4:0], word_index}),
    .write_data (wr_word),
    .read_clk   (rd_clk),
    .read       (rd_en),
    .read_addr  ({rd_pointer[4:0], rd_index}),
    .read_data  (rd_data)
  );

endmodule
