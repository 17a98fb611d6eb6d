module fmc_link_flush (
  input  logic               clk,
  input  logic               rst_n,
  // link reset pin alone, synchronized to clk
  input  logic               link_rst_n,

  // every link FIFO out of reset, seen in the core domain
  input  logic               fifo_ready,

  // transmit side
  input  logic               message_open,
  input  logic               entry_room,
  output logic               send_flush,

  // receive side
  input  logic               response_pending,
  input  logic               ack_seen,
  input  logic               link_error,
  output logic               running,
  output logic               awaiting_ack,

  output logic               link_up,
  output logic               link_flush,
  output logic [7:0]         flush_number
);

  typedef enum logic [1:0] {
    CUT,
    SEND,
    ACK_WAIT,
    UP
  } state_t;

  state_t state;
  state_t state_next;

  // the decoder stops on the edge on which a lane FIFO takes its reset
  assign running = state == UP && fifo_ready;
  assign awaiting_ack = state == ACK_WAIT && fifo_ready;
  assign send_flush = state == SEND && fifo_ready && !message_open && entry_room;

  // A flush starts only once a response beat already offered has been taken,
  // so owners see no beat between link_flush and link_up. The flush entry
  // waits for the link FIFOs to leave reset and for an open message to end.
  always_comb begin
    state_next = state;
    case (state)
      CUT: begin
        if (!response_pending) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (send_flush) begin
          state_next = ACK_WAIT;
        end
      end
      ACK_WAIT: begin
        if (!fifo_ready) begin
          state_next = CUT;
        end else if (ack_seen) begin
          state_next = UP;
        end
      end
      default: begin
        if (!fifo_ready || link_error) begin
          state_next = CUT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CUT;
      link_up <= 1'b0;
      link_flush <= 1'b0;
    end else begin
      state <= state_next;
      link_up <= state_next == UP;
      link_flush <= state == CUT && state_next == SEND;
    end
  end

  // The number is cleared only while the link reset is low as well, as at
  // power-up. A core reset alone keeps it, so the next flush never repeats a
  // number whose acknowledgement may still be on its way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!link_rst_n) begin
        flush_number <= '0;
      end
    end else if (state == CUT && state_next == SEND) begin
      flush_number <= flush_number + 1'b1;
    end
  end

endmodule
