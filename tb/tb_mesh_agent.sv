`timescale 1ns/1ps

module tb_mesh_agent (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         mesh_req_valid,
  input  logic         mesh_req_ready,
  output logic         mesh_req_write,
  output logic [29:0]  mesh_req_addr,
  output logic [7:0]   mesh_req_id,
  output logic [255:0] mesh_req_data,
  output logic         mesh_req_last,
  input  logic         mesh_rsp_valid,
  output logic         mesh_rsp_ready,
  input  logic         mesh_rsp_write,
  input  logic [7:0]   mesh_rsp_id,
  input  logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_last,
  input  logic         mesh_rsp_error
);
  import fmc_tb_pkg::*;

  // settings
  int response_ready_percent = 100;
  int gap_cycles = 0;
  bit hold = 1'b0;
  int late_second_percent = 0;
  int late_second_max = 0;
  int late_second_fixed = 0;
  bit hold_second = 1'b0;
  int late_seconds = 0;

  fmc_request queue[$];
  fmc_request current;
  int beat = 0;
  int idle_cycles = 0;
  int second_wait = 0;
  bit second_on_hold = 1'b0;
  bit id_busy[256];
  int next_id = 0;

  // what the tests read
  longint accepted_total = 0;
  longint ready_rise_cycle = 0;
  bit reset_seen = 1'b0;
  int reset_cycles = 0;
  longint cycles_since_release = 0;
  bit waiting_for_ready = 1'b0;
  int minimum_init_cycles = 256;
  int cut_writes = 0;

  // first beats are taken only before a read slot, so on cycles of one parity after each reset
  longint slot_parity = -1;

  // response beats by id
  bit [255:0] first_beat[256];
  bit first_error[256];
  bit have_first[256];

  // stalled response beat, held for the stability check
  bit response_stalled = 1'b0;
  logic [7:0] stalled_id;
  logic [255:0] stalled_data;
  logic stalled_write, stalled_last, stalled_error;

  initial begin
    mesh_req_valid = 1'b0;
    mesh_req_write = 1'b0;
    mesh_req_addr = '0;
    mesh_req_id = '0;
    mesh_req_data = '0;
    mesh_req_last = 1'b0;
    mesh_rsp_ready = 1'b1;
    current = null;
    foreach (id_busy[i]) begin
      id_busy[i] = 1'b0;
      have_first[i] = 1'b0;
    end
  end

  function automatic fmc_request issue(bit write, bit [29:0] address, bit [511:0] data = '0);
    fmc_request request;
    request = new(write, address, write ? data : 512'b0);
    queue.push_back(request);
    return request;
  endfunction

  function automatic int pending();
    return queue.size() + (current != null);
  endfunction

  function automatic int free_id();
    for (int n = 0; n < 256; n++) begin
      int id;
      id = (next_id + n) % 256;
      if (!id_busy[id]) begin
        next_id = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  task automatic present(int which);
    mesh_req_valid <= 1'b1;
    mesh_req_write <= current.write;
    mesh_req_addr <= current.address;
    mesh_req_id <= current.id;
    mesh_req_data <= which == 0 ? current.data[255:0] : current.data[511:256];
    mesh_req_last <= !current.write || which == 1;
  endtask

  function automatic void finish_request();
    model.accept(current);
    accepted_total++;
    current = null;
    beat = 0;
  endfunction

  // requests
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen = 1'b1;
      reset_cycles++;
      cycles_since_release = 0;
      waiting_for_ready = 1'b1;
      if (reset_cycles > 3 && mesh_req_ready === 1'b1) fail("mesh_req_ready high during core reset");
      // a request not yet taken is presented again after the reset; a write whose second beat is
      // owed is dropped, because the mesh side is reset with the core domain
      if (current != null) begin
        id_busy[current.id] = 1'b0;
        if (beat == 1) begin
          current.dropped = 1'b1;
          cut_writes++;
        end else begin
          current.presented = 1'b0;
          queue.push_front(current);
        end
        current = null;
      end
      beat = 0;
      second_wait = 0;
      second_on_hold = 1'b0;
      mesh_req_valid <= 1'b0;
      mesh_req_last <= 1'b0;
    end else if (reset_seen) begin
      if (reset_cycles > 0) begin
        reset_cycles = 0;
        slot_parity = -1;
      end
      cycles_since_release++;

      // cycles after the first one in which the second beat was owed and not offered
      if (beat == 1 && !mesh_req_valid && core_cycle >= current.first_beat_cycle + 2) current.second_held++;

      if (waiting_for_ready && mesh_req_ready === 1'b1) begin
        waiting_for_ready = 1'b0;
        ready_rise_cycle = core_cycle;
        if (cycles_since_release < minimum_init_cycles)
          fail($sformatf("mesh_req_ready rose %0d cycles after core reset, before the tag cache can be initialized",
                         cycles_since_release));
      end
      if (mesh_req_valid && mesh_req_ready) begin
        if (beat == 0) begin
          current.first_beat_cycle = core_cycle;
          current.first_beat_time = $realtime;
          current.second_held = 0;
          current.first_taken = 1'b1;
          model.first_beat(current);
          if (slot_parity < 0) slot_parity = core_cycle % 2;
          else if (core_cycle % 2 != slot_parity) fail("a first beat taken in a cycle that is not before a read slot");
          if (current.write) begin
            beat = 1;
            if (hold_second) begin
              second_on_hold = 1'b1;
              current.late_second = 1'b1;
              late_seconds++;
              mesh_req_valid <= 1'b0;
            end else if (late_second_fixed > 0) begin
              second_wait = late_second_fixed;
              current.late_second = 1'b1;
              late_seconds++;
              mesh_req_valid <= 1'b0;
            end else if (late_second_max > 0 && $urandom_range(99) < late_second_percent) begin
              second_wait = $urandom_range(late_second_max, 1);
              current.late_second = 1'b1;
              late_seconds++;
              mesh_req_valid <= 1'b0;
            end else begin
              present(1);
            end
          end else begin
            finish_request();
          end
        end else begin
          current.second_beat_cycle = core_cycle;
          finish_request();
        end
      end else if (mesh_req_valid && beat == 1) begin
        fail($sformatf("second beat of write id %0d not taken in the cycle it was offered", current.id));
      end else if (beat == 1 && second_wait > 0) begin
        second_wait--;
        if (second_wait == 0) present(1);
      end else if (beat == 1 && second_on_hold && !hold_second) begin
        second_on_hold = 1'b0;
        present(1);
      end
      if (current == null) begin
        mesh_req_valid <= 1'b0;
        mesh_req_last <= 1'b0;
        if (idle_cycles < gap_cycles) idle_cycles++;
        else if (!hold && queue.size() > 0) begin
          int id;
          id = free_id();
          if (id >= 0) begin
            current = queue.pop_front();
            current.id = 8'(id);
            current.presented = 1'b1;
            current.offer_cycle = core_cycle + 1;
            id_busy[id] = 1'b1;
            beat = 0;
            idle_cycles = 0;
            present(0);
          end
        end
      end
    end
  end

  // responses
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_cycles > 3 && mesh_rsp_valid === 1'b1) fail("mesh_rsp_valid high during core reset");
      foreach (have_first[i]) have_first[i] = 1'b0;
      foreach (id_busy[i]) id_busy[i] = 1'b0;
      response_stalled = 1'b0;
    end else if (reset_seen) begin
      if (response_stalled) begin
        if (mesh_rsp_valid !== 1'b1) fail("mesh_rsp_valid fell before its beat was taken");
        else if (mesh_rsp_id !== stalled_id || mesh_rsp_data !== stalled_data || mesh_rsp_write !== stalled_write ||
                 mesh_rsp_last !== stalled_last || mesh_rsp_error !== stalled_error)
          fail("mesh response beat changed before it was taken");
      end
      response_stalled = 1'b0;
      if (mesh_rsp_valid === 1'b1 && $isunknown({mesh_rsp_write, mesh_rsp_id, mesh_rsp_last, mesh_rsp_error, mesh_rsp_data}))
        fail($sformatf("mesh response with unknown fields (id %b)", mesh_rsp_id));
      if (mesh_rsp_valid === 1'b1 && mesh_rsp_ready) begin
        int id;
        id = int'(mesh_rsp_id);
        if (mesh_rsp_write) begin
          if (have_first[id]) fail($sformatf("write response for id %0d inside a read response", id));
          if (!mesh_rsp_last) fail($sformatf("write response for id %0d without last", id));
          model.response(8'(id), 1'b1, mesh_rsp_error, {256'b0, mesh_rsp_data});
          id_busy[id] = 1'b0;
        end else if (!have_first[id]) begin
          if (mesh_rsp_last) begin
            fail($sformatf("read response for id %0d has one beat", id));
            model.response(8'(id), 1'b0, mesh_rsp_error, {256'b0, mesh_rsp_data});
            id_busy[id] = 1'b0;
          end else begin
            have_first[id] = 1'b1;
            first_beat[id] = mesh_rsp_data;
            first_error[id] = mesh_rsp_error;
          end
        end else begin
          if (!mesh_rsp_last) fail($sformatf("read response for id %0d has a third beat", id));
          if (mesh_rsp_error != first_error[id]) fail($sformatf("read response for id %0d changes error between beats", id));
          have_first[id] = 1'b0;
          model.response(8'(id), 1'b0, mesh_rsp_error, {mesh_rsp_data, first_beat[id]});
          id_busy[id] = 1'b0;
        end
      end else if (mesh_rsp_valid === 1'b1) begin
        response_stalled = 1'b1;
        stalled_id = mesh_rsp_id;
        stalled_data = mesh_rsp_data;
        stalled_write = mesh_rsp_write;
        stalled_last = mesh_rsp_last;
        stalled_error = mesh_rsp_error;
      end
    end
    mesh_rsp_ready <= $urandom_range(99) < response_ready_percent;
  end

endmodule
