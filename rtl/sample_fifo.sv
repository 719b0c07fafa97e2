// Sample FIFO from the capture domain to the core, 64 flop entries with Gray pointers.
module sample_fifo (
  input  logic        wr_clk,            // smp_gclk, write data record
  input  logic        wr_ungated_clk,    // smp_clk, entry array, write pointer and clear handshake
  input  logic        wr_gate_open,      // capture gate passes the next edge
  input  logic        wr_rst_n,          // smp_rst_sync_n, read as a level only
  input  logic        wr_rst_clocked_n,  // smp_rst_clocked_n, for the clear handshake
  input  logic        wr_acct_rst_n,     // presetn on smp_clk, arms the power-on clear
  input  logic        wr_en,             // ignored while full
  input  logic [24:0] wr_data,
  output logic        full,              // also 1 while the pointers are being cleared
  output logic        written,           // the sample offered in the cycle before was written
  input  logic        rd_ungated_clk,    // dsp_clk, read pointer and clear handshake
  input  logic        rd_gate_open,      // core gate passes the next edge
  input  logic        rd_rst_n,          // core region 0 reset, read as a level only
  input  logic        rd_rst_clocked_n,  // dsp_rst_clocked_n, for the clear handshake
  input  logic        rd_en,             // take the head entry this cycle, only with rd_valid
  output logic        rd_valid,
  output logic        read_taken,        // the head entry offered in the cycle before was taken
  output logic [24:0] rd_data,           // head entry, from the array through the read mux
  output logic [6:0]  fifo_count         // entries seen by the core, 0..64
);

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = 7;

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

  // Pointers and the clear handshake have no reset. They are cleared only when both domains are in reset,
  // through the handshake below, so a reset of one side alone keeps every entry. They move one cycle after the
  // transfer, from a record that no reset clears, because the write and read strobes come from registers that the
  // capture and core resets clear at once. Each record settles in a whole cycle and steers every bit of a pointer
  // alike, so a reset in a setup window keeps or takes the transfer whole.
  logic [24:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_pointer;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic [POINTER_BITS-1:0] rd_pointer_seen;
  logic [POINTER_BITS-1:0] wr_pointer_seen;

  // CLEAR HANDSHAKE, WRITE SIDE
  // The write side asks when both sides are seen in reset, the read side decides while it is still in reset,
  // and both pointers follow that one decision, so a short overlap clears both pointers or neither.
  localparam logic [1:0] CLEAR_IDLE    = 2'b00;
  localparam logic [1:0] CLEAR_REQUEST = 2'b10;
  localparam logic [1:0] CLEAR_LOWER   = 2'b11;
  localparam logic [1:0] CLEAR_WAIT    = 2'b01;

  logic [1:0] clear_state;
  logic       clear_request;
  logic       at_zero;
  logic       round_holds;
  logic       rd_running_seen;
  logic       clear_ack_seen;
  logic       clear_result_seen;
  logic       overlap_served;
  logic       write_blocked;
  logic       write;

  sync_bit #(
    .HAS_RESET (1'b0)
  ) u_read_reset_sync (
    .clk   (wr_ungated_clk),
    .rst_n (1'b1),
    .d     (rd_rst_n),
    .q     (rd_running_seen)
  );

  // A round that finds the FIFO empty at entry 0 has nothing to clear, so it neither holds writes nor moves the
  // write pointer. While presetn is low the rounds repeat, and the one still running when a power-on reset ends
  // must not drop the first samples. The choice is an if, so that unknown pointers in a four-state simulation
  // take the round that clears them.
  assign at_zero = (wr_pointer == '0) & (wr_gray == '0) & (rd_pointer_seen == '0);

  always_ff @(posedge wr_ungated_clk) begin
    case (clear_state)
      CLEAR_IDLE: begin
        if (~wr_rst_clocked_n & ~rd_running_seen & ~overlap_served & ~clear_ack_seen) begin
          clear_state <= CLEAR_REQUEST;
          if (at_zero) begin
            round_holds <= 1'b0;
          end else begin
            round_holds <= 1'b1;
          end
        end
      end
      CLEAR_REQUEST: begin
        if (clear_ack_seen) begin
          clear_state <= CLEAR_LOWER;
        end
      end
      // A clearing round moved the write pointer to 0 on entry, one cycle before the request falls, so the jump
      // has passed the read side's synchronizer before that side reads again.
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

  // One clear per overlap, so a long overlap does not block the first writes after the capture reset ends.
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
  assign write_blocked = (clear_state == CLEAR_REQUEST) & round_holds;

  // WRITE RECORD
  logic [POINTER_BITS-1:0] wr_count;
  logic [24:0]             written_data;

  assign wr_count = wr_pointer - rd_pointer_seen;
  assign full = write_blocked | (wr_count == POINTER_BITS'(DEPTH)) | (written & (wr_count == POINTER_BITS'(DEPTH - 1)));
  assign write = wr_en & ~full & wr_rst_n;

  always_ff @(posedge wr_ungated_clk) begin
    written <= write & wr_gate_open;
  end

  always_ff @(posedge wr_clk) begin
    written_data <= wr_data;
  end

  // WRITE POINTER
  always_ff @(posedge wr_ungated_clk) begin
    if ((clear_state == CLEAR_REQUEST) & clear_ack_seen & clear_result_seen & round_holds) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (written) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  // ENTRY ARRAY
  // The entries take the record on the ungated clock, as the pointer does, because a capture reset can close the
  // gate on the edge after a write.
  always_ff @(posedge wr_ungated_clk) begin
    if (written) begin
      entry[wr_pointer[5:0]] <= written_data;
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
  logic       read_blocked;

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

  // The block includes the edge that clears the read pointer. The core leaves its reset two edges before the clocked
  // copy does, so without it a read taken on that edge moves the cleared pointer against the old write pointer.
  assign read_blocked = clear_now | (clear_result & answer_state[0]);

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

  // READ RECORD
  always_ff @(posedge rd_ungated_clk) begin
    read_taken <= rd_en & rd_valid & rd_rst_n & rd_gate_open;
  end

  // READ POINTER
  // The next pointer is kept beside the pointer, so the head moves on in the cycle of a read without an
  // incrementer in front of the entry multiplexer.
  logic [POINTER_BITS-1:0] rd_next;
  logic [POINTER_BITS-1:0] rd_head;

  always_ff @(posedge rd_ungated_clk) begin
    if (clear_now) begin
      rd_pointer <= '0;
      rd_next <= POINTER_BITS'(1);
      rd_gray <= '0;
    end else if (read_taken) begin
      rd_pointer <= rd_next;
      rd_next <= rd_next + 1'b1;
      rd_gray <= to_gray(rd_next);
    end
  end

  assign rd_head = read_taken ? rd_next : rd_pointer;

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

  // READ PORT
  // Entries are read through the mux without a register, so the core's own register takes them with rd_en.
  // While a clear round holds the read side, writes may go on, so the count reads as full and a core in reset
  // is not idle for a stop until the round ends.
  assign fifo_count = read_blocked ? 7'(DEPTH) : (wr_pointer_seen - rd_head);
  assign rd_valid = ~read_blocked & (wr_pointer_seen != rd_head);
  assign rd_data = entry[rd_head[5:0]];

endmodule
