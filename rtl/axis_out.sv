// Stream output: frames the head message of the message buffer into AXI4-Stream beats.
module axis_out
  import ais_pkg::*;
(
  input  logic        clk,            // bus_gclk
  input  logic        ungated_clk,    // bus_clk, packet open flag
  input  logic        gate_open,      // stream gate passes the next edge
  input  logic        rst_n,          // bus_rst_sync_n
  input  logic        rst_clocked_n,  // bus_rst_clocked_n, done records only
  input  logic        acct_rst_n,     // presetn on bus_clk, counters only
  input  logic        stop_seen,      // stop requested: start no new packet
  output logic        idle,           // no beat pending, between packets
  input  logic        rd_avail,       // message buffer read side
  output logic        rd_en,
  output logic [2:0]  rd_index,
  input  logic [31:0] rd_data,
  output logic        rd_done,        // last beat accepted in the cycle before
  input  logic        rd_cleared,     // message buffer pointers being cleared
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic [31:0] msg_sent,       // message packets whose last beat was accepted
  output logic [31:0] msg_aborted     // abort packets whose last beat was accepted
);

  typedef enum logic [1:0] {
    IDLE,
    ABORT,
    FETCH,
    SEND
  } state_t;

  state_t     state;
  logic       accepting;
  logic [2:0] word_index;
  logic [2:0] last_index;
  logic       read_wait;
  logic       read_ready;
  logic       accept;
  logic [5:0] rounded_bytes;
  logic [3:0] payload_words;
  logic       packet_open;
  logic       abort_done;
  logic       open_record;

  assign accept = m_axis_tvalid & m_axis_tready;

  // PACKET LENGTH
  // The payload words follow the two header words, so the last word index is 1 + ceil(bytes / 4), at most 7.
  assign rounded_bytes = 6'(rd_data[23:19]) + 6'd3;
  assign payload_words = rounded_bytes[5:2];

  // FRAMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      accepting <= 1'b0;
      word_index <= '0;
      last_index <= '0;
      rd_en <= 1'b0;
      read_wait <= 1'b0;
      read_ready <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      accepting <= 1'b1;
      rd_en <= 1'b0;
      read_wait <= rd_en;
      read_ready <= read_wait;
      case (state)
        IDLE: begin
          if (accepting & ~stop_seen & ~rd_cleared) begin
            if (packet_open & ~rd_done & ~abort_done) begin
              word_index <= '0;
              m_axis_tdata <= ABORT_WORD;
              m_axis_tlast <= 1'b0;
              m_axis_tvalid <= 1'b1;
              state <= ABORT;
            end else if (rd_avail) begin
              word_index <= '0;
              rd_en <= 1'b1;
              state <= FETCH;
            end
          end
        end
        // ABORT_WORDS beats of the abort word, tlast on the last one
        ABORT: begin
          if (m_axis_tready) begin
            if (m_axis_tlast) begin
              m_axis_tvalid <= 1'b0;
              m_axis_tlast <= 1'b0;
              state <= IDLE;
            end else begin
              word_index <= word_index + 1'b1;
              m_axis_tlast <= (word_index == 3'(ABORT_WORDS - 2));
            end
          end
        end
        FETCH: begin
          if (read_ready) begin
            m_axis_tdata <= rd_data;
            m_axis_tvalid <= 1'b1;
            if (word_index == 3'd0) begin
              last_index <= (payload_words >= 4'd6) ? 3'd7 : 3'(payload_words + 4'd1);
              m_axis_tlast <= 1'b0;
            end else begin
              m_axis_tlast <= (word_index == last_index);
            end
            state <= SEND;
          end
        end
        SEND: begin
          if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            if (m_axis_tlast) begin
              state <= IDLE;
            end else begin
              word_index <= word_index + 1'b1;
              rd_en <= 1'b1;
              state <= FETCH;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign rd_index = word_index;
  assign idle = (state == IDLE);

  // BEAT RECORDS
  // The slot is freed, the packet counted and the open flag moved one edge after the one that takes a beat, from
  // records that the stream reset clears only on a clock edge, because it clears the framing registers at once. One
  // record decides each beat, so a reset in a setup window cannot free a slot and leave the packet open.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      rd_done <= 1'b0;
      abort_done <= 1'b0;
      open_record <= 1'b0;
    end else begin
      rd_done <= (state == SEND) & accept & m_axis_tlast;
      abort_done <= (state == ABORT) & accept & m_axis_tlast;
      open_record <= accept & ~m_axis_tlast;
    end
  end

  // PACKET OPEN
  // A packet is open at the receiver from a beat accepted without tlast to the next beat with it. The flag has no
  // reset and runs on the ungated clock, so that a stream reset keeps it and a clear of the message buffer's pointers
  // sets it even while the stream is stopped. It takes each record at the next edge that the gate passes, as the
  // read pointer does. The stream starts nothing while that clear is under way.
  always_ff @(posedge ungated_clk) begin
    if (rd_cleared) begin
      packet_open <= 1'b1;
    end else if (gate_open & (rd_done | abort_done)) begin
      packet_open <= 1'b0;
    end else if (gate_open & open_record) begin
      packet_open <= 1'b1;
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge acct_rst_n) begin
    if (!acct_rst_n) begin
      msg_sent <= '0;
      msg_aborted <= '0;
    end else begin
      if (rd_done) begin
        msg_sent <= msg_sent + 32'd1;
      end
      if (abort_done) begin
        msg_aborted <= msg_aborted + 32'd1;
      end
    end
  end

endmodule
