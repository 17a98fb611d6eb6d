module fmc_near_port
  import fmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // tracker requests, every byte enabled
  input  logic                   tracker_req_valid,
  output logic                   tracker_req_ready,
  input  logic                   tracker_req_write,
  input  logic [NEAR_LINE_W-1:0] tracker_req_addr,
  input  logic [ID_W-1:0]        tracker_req_id,
  input  logic [255:0]           tracker_req_data,
  input  logic                   tracker_req_last,

  // swap engine requests
  input  logic                   swap_req_valid,
  output logic                   swap_req_ready,
  input  logic                   swap_req_write,
  input  logic [NEAR_LINE_W-1:0] swap_req_addr,
  input  logic [ID_W-1:0]        swap_req_id,
  input  logic [255:0]           swap_req_data,
  input  logic [31:0]            swap_req_mask,
  input  logic                   swap_req_last,

  // the swap engine's turn, given by the tracker, and what became of it
  input  logic                   swap_read_free,
  input  logic                   swap_write_free,
  output logic                   swap_refused,
  output logic                   swap_granted,
  output logic                   skid_full,

  // response register, routed by id[5]
  output logic                   tracker_rsp_valid,
  output logic                   swap_rsp_valid,
  output logic [ID_W-1:0]        rsp_id,
  output logic [255:0]           rsp_data,
  output logic                   rsp_last,
  output logic                   rsp_error,

  // east pins
  output logic                   near_req_valid,
  input  logic                   near_req_ready,
  output logic                   near_req_write,
  output logic [NEAR_LINE_W-1:0] near_req_addr,
  output logic [ID_W-1:0]        near_req_id,
  output logic [255:0]           near_req_data,
  output logic [31:0]            near_req_mask,
  output logic                   near_req_last,
  input  logic                   near_rsp_valid,
  output logic                   near_rsp_ready,
  input  logic [ID_W-1:0]        near_rsp_id,
  input  logic [255:0]           near_rsp_data,
  input  logic                   near_rsp_last,
  input  logic                   near_rsp_error
);

  // Arbitration: the swap engine is granted a beat only in a cycle that the
  // tracker leaves free, and the two beats of its write back to back, so it
  // never stands between a tracker request and the port. The tracker's ready
  // does not depend on its valid, because the tracker reads write data out of
  // its line buffer only in a cycle that sends the beat.
  logic in_ready;
  logic grant_swap;
  logic swap_free;
  logic swap_start;
  logic locked;
  logic locked_swap;
  logic in_valid;
  logic in_taken;
  logic output_load;

  assign swap_free = swap_req_write ? swap_write_free : swap_read_free;
  assign grant_swap = locked ? locked_swap : (swap_req_valid & swap_free);

  // A swap request starts only when its first beat goes straight into the
  // output register. From the skid register it would hold the port one cycle
  // past the cycles that the tracker left free. The data select stays on
  // grant_swap, so near_req_ready reaches only the handshake.
  assign swap_start = locked | output_load;

  assign tracker_req_ready = in_ready & ~grant_swap;
  assign swap_req_ready = in_ready & grant_swap & swap_start;
  assign in_valid = grant_swap ? swap_req_valid : tracker_req_valid;
  assign in_taken = in_valid & in_ready & (~grant_swap | swap_start);

  assign swap_refused = swap_req_valid & ~locked & in_ready & ~swap_free;
  assign swap_granted = swap_req_valid & swap_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_swap <= 1'b0;
    end else if (in_taken) begin
      locked <= ~(grant_swap ? swap_req_last : tracker_req_last);
      locked_swap <= grant_swap;
    end
  end

  // incoming beat
  logic                   in_write;
  logic [NEAR_LINE_W-1:0] in_addr;
  logic [ID_W-1:0]        in_id;
  logic [255:0]           in_data;
  logic [31:0]            in_mask;
  logic                   in_last;

  assign in_write = grant_swap ? swap_req_write : tracker_req_write;
  assign in_addr = grant_swap ? swap_req_addr : tracker_req_addr;
  assign in_id = grant_swap ? swap_req_id : tracker_req_id;
  assign in_data = grant_swap ? swap_req_data : tracker_req_data;
  assign in_mask = grant_swap ? swap_req_mask : '1;
  assign in_last = grant_swap ? swap_req_last : tracker_req_last;

  // skid register, so that in_ready comes from a flop
  logic                   skid_valid;
  logic                   skid_write;
  logic [NEAR_LINE_W-1:0] skid_addr;
  logic [ID_W-1:0]        skid_id;
  logic [255:0]           skid_data;
  logic [31:0]            skid_mask;
  logic                   skid_last;

  assign in_ready = ~skid_valid;
  assign skid_full = skid_valid;
  assign output_load = ~near_req_valid | near_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (in_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_taken & ~output_load) begin
      skid_write <= in_write;
      skid_addr <= in_addr;
      skid_id <= in_id;
      skid_data <= in_data;
      skid_mask <= in_mask;
      skid_last <= in_last;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_req_valid <= 1'b0;
      near_req_write <= 1'b0;
      near_req_id <= '0;
      near_req_last <= 1'b0;
    end else if (output_load) begin
      near_req_valid <= skid_valid | in_taken;
      if (skid_valid) begin
        near_req_write <= skid_write;
        near_req_id <= skid_id;
        near_req_last <= skid_last;
      end else if (in_taken) begin
        near_req_write <= in_write;
        near_req_id <= in_id;
        near_req_last <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        near_req_addr <= skid_addr;
        near_req_data <= skid_data;
        near_req_mask <= skid_mask;
      end else if (in_taken) begin
        near_req_addr <= in_addr;
        near_req_data <= in_data;
        near_req_mask <= in_mask;
      end
    end
  end

  // response register, ready whenever out of reset
  logic rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_rsp_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      near_rsp_ready <= 1'b1;
      rsp_valid <= near_rsp_valid & near_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (near_rsp_valid & near_rsp_ready) begin
      rsp_id <= near_rsp_id;
      rsp_data <= near_rsp_data;
      rsp_last <= near_rsp_last;
      rsp_error <= near_rsp_error;
    end
  end

  assign tracker_rsp_valid = rsp_valid & (rsp_id[ID_W-1] != ID_SWAP);
  assign swap_rsp_valid = rsp_valid & (rsp_id[ID_W-1] == ID_SWAP);

  // the tracker's write data beat enters the output register as its first beat
  // leaves, so the port sees the two beats back to back
  property tracker_write_beats_together;
    @(posedge clk) disable iff (!rst_n)
    (near_req_valid & near_req_ready & near_req_write & ~near_req_last & (near_req_id[ID_W-1] != ID_SWAP))
    |-> (skid_valid ? (skid_last & (skid_id == near_req_id)) : (in_taken & in_last & (in_id == near_req_id)));
  endproperty

  assert property (tracker_write_beats_together)
    else $error("tracker write data beat not sent after its first beat");

  // a tracker beat offered to a port that can take it is taken
  property tracker_first;
    @(posedge clk) disable iff (!rst_n)
    (tracker_req_valid & in_ready) |-> ~grant_swap;
  endproperty

  assert property (tracker_first)
    else $error("swap engine beat taken ahead of a tracker beat");

  // the swap engine's write data beat follows its first beat
  property swap_write_beats_together;
    @(posedge clk) disable iff (!rst_n)
    (in_taken & grant_swap & swap_req_write & ~swap_req_last) |=> (swap_req_valid & swap_req_last);
  endproperty

  assert property (swap_write_beats_together)
    else $error("swap write data beat not offered after its first beat");

  // and the port takes it in that cycle, so the grant covers both beats
  property swap_write_beats_taken;
    @(posedge clk) disable iff (!rst_n)
    (in_taken & grant_swap & swap_req_write & ~swap_req_last) |=> swap_req_ready;
  endproperty

  assert property (swap_write_beats_taken)
    else $error("swap write data beat not taken in the cycle after its first beat");

  // a swap read leaves the port free for the tracker in the next cycle
  property swap_read_passes;
    @(posedge clk) disable iff (!rst_n)
    (in_taken & grant_swap & ~locked & swap_req_last) |=> in_ready;
  endproperty

  assert property (swap_read_passes)
    else $error("swap read held the port into the next cycle");

endmodule
