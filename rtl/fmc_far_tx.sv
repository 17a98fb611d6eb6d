module fmc_far_tx
  import fmc_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int LEVEL_W = $clog2(DEPTH) + 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // requests, channel 0 tracker and channel 1 swap engine
  input  logic [1:0]                 req_valid,
  output logic [1:0]                 req_ready,
  input  logic [1:0]                 req_write,
  input  logic [1:0][ID_W-1:0]       req_tag,
  input  logic [1:0][FAR_LINE_W-1:0] req_line,
  input  logic [1:0][255:0]          req_data,
  input  logic [1:0]                 req_last,

  // the swap engine's turn at a message boundary, given by the tracker, and
  // what became of it
  input  logic                       swap_read_free,
  input  logic                       swap_write_free,
  output logic                       swap_refused,
  output logic                       swap_granted,
  output logic                       tracker_tail,

  // link state
  input  logic                       link_up,
  input  logic                       fifo_ready,
  input  logic                       send_flush,
  input  logic [7:0]                 flush_number,
  output logic                       message_open,
  output logic                       entry_room,

  // transmit FIFO write side, bit 256 marks the flush entry
  output logic                       fifo_write,
  output logic [256:0]               fifo_data,
  input  logic [LEVEL_W-1:0]         fifo_level
);

  typedef enum logic [1:0] {
    IDLE,
    SECOND,
    TAIL,
    DROP
  } state_t;

  state_t         state;
  logic           owner;
  logic [127:0]   held;
  logic           choice;
  logic           room;
  logic           swap_free;
  logic           start_ready;
  logic           room_read;
  logic           room_write;
  logic           take_first;
  logic           take_second;
  logic           write_tail;
  logic [127:0]   header;
  logic [127:0]   low_flit;
  logic [127:0]   high_flit;
  logic [255:0]   choice_data;
  logic [255:0]   owner_data;

  // Channel 0 first, at message boundaries only. The swap engine starts a
  // message only when no tracker request can be offered while it lasts.
  assign choice = !req_valid[0];
  assign swap_free = req_write[1] ? swap_write_free : swap_read_free;
  assign choice_data = req_data[choice];
  assign owner_data = req_data[owner];

  // Room for the whole message, so its later entries never wait. The flags
  // are registered from this cycle's level and write, which can only
  // understate the room, to keep the pointer arithmetic off the enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_read <= 1'b0;
      room_write <= 1'b0;
    end else if (fifo_write) begin
      room_read <= fifo_level < LEVEL_W'(DEPTH - 1);
      room_write <= fifo_level <= LEVEL_W'(DEPTH - 4);
    end else begin
      room_read <= fifo_level < LEVEL_W'(DEPTH);
      room_write <= fifo_level <= LEVEL_W'(DEPTH - 3);
    end
  end

  assign room = req_write[choice] ? room_write : room_read;
  assign entry_room = room_read;
  assign start_ready = link_up && fifo_ready && room && (!choice || swap_free);

  assign take_first = state == IDLE && req_valid[choice] && start_ready;
  assign take_second = (state == SECOND || state == DROP) && fifo_ready && req_valid[owner];
  assign write_tail = state == TAIL;
  assign tracker_tail = state == TAIL && !owner;
  assign swap_refused = state == IDLE && link_up && fifo_ready && req_valid[1] && (req_write[1] ? room_write : room_read) && !req_ready[1];
  assign swap_granted = take_first && choice;
  assign message_open = state == SECOND || state == TAIL;

  always_comb begin
    req_ready = '0;
    if (state == IDLE) begin
      req_ready[choice] = start_ready;
    end else if (state == SECOND || state == DROP) begin
      req_ready[owner] = fifo_ready;
    end
  end

  // message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      owner <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_first && req_write[choice]) begin
            state <= SECOND;
            owner <= choice;
          end
        end
        SECOND: begin
          if (!fifo_ready) begin
            state <= DROP;
          end else if (take_second) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          state <= IDLE;
        end
        default: begin
          if (take_second) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // upper half of the beat just taken
  always_ff @(posedge clk) begin
    if (take_first) begin
      held <= choice_data[255:128];
    end else if (take_second) begin
      held <= owner_data[255:128];
    end
  end

  // entry contents
  assign header = {66'd0, req_line[choice], 21'd0, req_tag[choice], 1'b0,
                   req_write[choice] ? OP_WRITE_REQ : OP_READ_REQ};

  always_comb begin
    if (send_flush) begin
      low_flit = {4{FLUSH_WORD}};
      high_flit = {4{FLUSH_PREFIX, flush_number}};
    end else if (state == IDLE) begin
      low_flit = header;
      high_flit = req_write[choice] ? choice_data[127:0] : 128'd0;
    end else if (state == TAIL) begin
      low_flit = held;
      high_flit = 128'd0;
    end else begin
      low_flit = held;
      high_flit = owner_data[127:0];
    end
  end

  assign fifo_write = take_first || (take_second && state == SECOND) || write_tail || send_flush;
  assign fifo_data = {send_flush, high_flit, low_flit};

  // beat shapes: a read is one beat, a write two, and a flush entry never meets a message
  assert property (@(posedge clk) disable iff (!rst_n)
    take_first |-> req_last[choice] == !req_write[choice]);

  assert property (@(posedge clk) disable iff (!rst_n)
    take_second |-> req_write[owner] && req_last[owner]);

  // a write message's entries go in consecutive cycles, unless the FIFO resets,
  // and a data entry always follows its header or the entry before it
  assert property (@(posedge clk) disable iff (!rst_n)
    (state == SECOND && fifo_ready) |-> take_second);

  assert property (@(posedge clk) disable iff (!rst_n)
    (take_second && state == SECOND) |-> $past(take_first));

  assert property (@(posedge clk) disable iff (!rst_n)
    write_tail |-> $past(take_second && state == SECOND));

  // no tracker request is offered while a swap message holds the channel
  assert property (@(posedge clk) disable iff (!rst_n)
    ((state == SECOND || state == TAIL) && owner && link_up) |-> !req_valid[0]);

  // a swap message cut by a FIFO reset drops its data beat before the link is up again
  assert property (@(posedge clk) disable iff (!rst_n)
    (state == DROP && owner) |-> !link_up);

  assert property (@(posedge clk) disable iff (!rst_n)
    send_flush |-> state != SECOND && state != TAIL && !take_first && fifo_level < LEVEL_W'(DEPTH));

endmodule
