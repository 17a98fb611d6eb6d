module fmc_far_rx
  import fmc_pkg::*;
#(
  parameter int LEVEL_W = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // lane FIFO read sides, bit 64 marks an acknowledgement pair
  input  logic [3:0][64:0]        lane_entry,
  input  logic [3:0][LEVEL_W-1:0] lane_level,
  output logic [3:0]              lane_pop,

  // flush state
  input  logic                    running,
  input  logic                    awaiting_ack,
  input  logic [7:0]              flush_number,
  output logic                    ack_seen,
  output logic                    link_error,
  output logic                    response_pending,
  output logic                    receiving,

  // responses
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [ID_W-1:0]         rsp_tag,
  output logic                    rsp_write,
  output logic                    rsp_error,
  output logic [255:0]            rsp_data,
  output logic                    rsp_last
);

  typedef enum logic [1:0] {
    HEAD,
    FIRST,
    SECOND
  } state_t;

  state_t          state;
  logic [127:0]    held;
  logic [ID_W-1:0] held_tag;
  logic            held_error;
  logic [3:0]      lane_filled;
  logic [3:0]      lane_mark;
  logic [3:0]      lane_ack;
  logic            all_filled;
  logic            all_acked;
  logic            any_marked;
  logic [127:0]    flit0;
  logic [127:0]    flit1;
  logic [3:0]      opcode;
  logic            read_head;
  logic            write_head;
  logic            beat;
  logic            output_free;
  logic            take;
  logic            decode;

  // deskew: the four lane heads together make one entry of two flits
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_filled[k] = lane_level[k] != '0;
    assign lane_mark[k] = lane_entry[k][64];
    assign lane_ack[k] = lane_mark[k] && lane_entry[k][39:32] == flush_number;
    assign flit0[32 * k +: 32] = lane_entry[k][31:0];
    assign flit1[32 * k +: 32] = lane_entry[k][63:32];
  end

  assign all_filled = &lane_filled;
  assign all_acked = all_filled && &lane_ack;
  assign any_marked = |lane_mark;

  assign opcode = flit0[3:0];
  assign read_head = state == HEAD && opcode == OP_READ_RSP;
  assign write_head = state == HEAD && opcode == OP_WRITE_RSP;
  assign beat = write_head || state != HEAD;
  assign output_free = !rsp_valid || rsp_ready;

  // Running: whole entries, one a cycle while the response register can take
  // a beat. The pop and the wide loads follow the pointers alone, not the
  // entry, to keep the read multiplexer off their enables.
  assign take = running && all_filled && output_free;
  assign decode = take && !any_marked;

  // While the flush waits, each lane drops entries up to the acknowledgement
  // of the last flush and the four leave together. Outside both states every
  // entry is dropped.
  //
  // A marker with another number is dropped by its own lane. A reset during
  // a flush can leave an older acknowledgement on some lanes only, and
  // dropping four heads together would then drop the right one on the others.
  always_comb begin
    if (running) begin
      lane_pop = {4{take}};
    end else if (awaiting_ack) begin
      lane_pop = lane_filled & (~lane_ack | {4{all_acked}});
    end else begin
      lane_pop = lane_filled;
    end
  end

  assign ack_seen = awaiting_ack && all_acked;
  assign link_error = take && (any_marked || (state == HEAD && !read_head && !write_head));
  assign response_pending = rsp_valid;

  // idle: no beat offered and some lane FIFO empty, so the core has caught up
  // with the lanes
  assign receiving = rsp_valid || (running && all_filled);

  // message position
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      state <= HEAD;
    end else if (decode) begin
      case (state)
        HEAD: begin
          if (read_head) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          state <= SECOND;
        end
        default: begin
          state <= HEAD;
        end
      endcase
    end
  end

  // header fields and the flit that the next beat needs
  always_ff @(posedge clk) begin
    if (take) begin
      held <= flit1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_tag <= '0;
      held_error <= 1'b0;
    end else if (take && state == HEAD) begin
      held_tag <= flit0[10:5];
      held_error <= flit0[4];
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_write <= 1'b0;
      rsp_error <= 1'b0;
      rsp_last <= 1'b0;
    end else if (decode && beat) begin
      rsp_valid <= 1'b1;
      rsp_tag <= write_head ? flit0[10:5] : held_tag;
      rsp_write <= write_head;
      rsp_error <= write_head ? flit0[4] : held_error;
      rsp_last <= state != FIRST;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  // data beats: line bytes 0 to 31 are flits 1 and 2 of the message
  always_ff @(posedge clk) begin
    if (take && state != HEAD) begin
      rsp_data <= {flit0, held};
    end
  end

  // The lane FIFOs absorb STALL_LIMIT cycles of a held beat in all between
  // two idle cycles. The count lives only in the check.
  localparam int STALL_LIMIT = 4;

  int unsigned stall_cycles;

  rsp_stall_bounded: assert property (@(posedge clk)
    !rst_n || !(rsp_valid && !rsp_ready) || stall_cycles < STALL_LIMIT)
      stall_cycles = (!$sampled(rst_n) || !$sampled(receiving))
                     ? 0 : stall_cycles + ($sampled(rsp_valid) && !$sampled(rsp_ready));
    else begin
      stall_cycles = stall_cycles + 1;
      $error("far response beat held for more than %0d cycles since the receive path was idle", STALL_LIMIT);
    end

endmodule
