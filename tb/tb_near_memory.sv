`timescale 1ns/1ps

module tb_near_memory (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         near_req_valid,
  output logic         near_req_ready,
  input  logic         near_req_write,
  input  logic [27:0]  near_req_addr,
  input  logic [5:0]   near_req_id,
  input  logic [255:0] near_req_data,
  input  logic [31:0]  near_req_mask,
  input  logic         near_req_last,
  output logic         near_rsp_valid,
  input  logic         near_rsp_ready,
  output logic [5:0]   near_rsp_id,
  output logic [255:0] near_rsp_data,
  output logic         near_rsp_last,
  output logic         near_rsp_error
);
  import fmc_tb_pkg::*;

  // settings
  int read_round_trip = 20;
  int write_round_trip = 20;
  int jitter = 0;
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_max = 0;
  int stall_left = 0;
  int error_percent = 0;
  bit hold_answers = 1'b0;

  // one error on the next answer to a request in a line range
  bit arm_active = 1'b0;
  bit arm_write = 1'b0;
  bit [27:0] arm_first = '0;
  bit [27:0] arm_last = '0;
  int arm_fired = 0;

  typedef struct {
    bit [5:0] id;
    bit write;
    bit error;
    bit data_region;
    bit [27:0] line;
    bit [511:0] data;
    longint due;
    longint issued;
  } answer_t;

  answer_t waiting[$];
  answer_t sending;
  bit busy = 1'b0;
  int beat = 0;

  // request assembly
  bit have_first = 1'b0;
  bit [255:0] first_data;
  bit [31:0] first_mask;
  bit [27:0] first_addr;
  bit [5:0] first_id;
  bit announced = 1'b0;

  // stall check
  bit stalled = 1'b0;
  logic stalled_write, stalled_last;
  logic [27:0] stalled_addr;
  logic [5:0] stalled_id;
  logic [255:0] stalled_data;
  logic [31:0] stalled_mask;

  // statistics
  int reads[bit [27:0]];
  int writes[bit [27:0]];
  longint requests = 0;
  longint table_reads = 0;
  longint answers_started = 0;
  int open_ids[64];
  bit reset_seen = 1'b0;
  int reset_cycles = 0;

  initial begin
    near_req_ready = 1'b0;
    near_rsp_valid = 1'b0;
    near_rsp_id = '0;
    near_rsp_data = '0;
    near_rsp_last = 1'b0;
    near_rsp_error = 1'b0;
    foreach (open_ids[i]) open_ids[i] = 0;
  end

  function automatic int count(ref int table_[bit [27:0]], input bit [27:0] first, input bit [27:0] last);
    int total;
    total = 0;
    foreach (table_[line]) if (line >= first && line <= last) total += table_[line];
    return total;
  endfunction

  function automatic int count_reads(bit [27:0] first, bit [27:0] last);
    return count(reads, first, last);
  endfunction

  function automatic int count_writes(bit [27:0] first, bit [27:0] last);
    return count(writes, first, last);
  endfunction

  function automatic void clear_counts();
    reads.delete();
    writes.delete();
  endfunction

  // write answers in a line range that the block cannot have received yet
  function automatic int writes_unanswered(bit [27:0] first, bit [27:0] last);
    int total;
    total = 0;
    foreach (waiting[i]) if (waiting[i].write && waiting[i].line >= first && waiting[i].line <= last) total++;
    if (busy && sending.write && sending.line >= first && sending.line <= last) total++;
    return total;
  endfunction

  // answers not yet started, all of them or those of the swap engine
  function automatic int answers_waiting(bit swap_only = 1'b0);
    int total;
    total = 0;
    foreach (waiting[i]) if (!swap_only || waiting[i].id[5] == fmc_pkg::ID_SWAP) total++;
    return total;
  endfunction

  function automatic void arm_error(bit write, bit [27:0] first, bit [27:0] last);
    arm_active = 1'b1;
    arm_write = write;
    arm_first = first;
    arm_last = last;
  endfunction

  function automatic bit [511:0] noise();
    bit [511:0] value;
    for (int w = 0; w < 16; w++) value[32*w +: 32] = $urandom();
    return value;
  endfunction

  // a request whose last beat was taken
  function automatic void carry_out(bit write, bit [27:0] line, bit [5:0] id, bit [511:0] data, bit [63:0] mask);
    answer_t answer;
    answer.id = id;
    answer.write = write;
    answer.line = line;
    answer.error = 1'b0;
    answer.data_region = line < fmc_address_map::TABLE_LINE;
    answer.issued = core_cycle;
    answer.due = core_cycle + (write ? write_round_trip : read_round_trip) + (jitter > 0 ? $urandom_range(jitter) : 0);
    requests++;
    if (line[27]) fail($sformatf("near request at line %h, beyond the 8 GiB of near memory", line));
    if (!id[5] && open_ids[id] > 0) fail($sformatf("near id %0d used again before its response", id));
    open_ids[id]++;
    if (write) writes[line] = writes.exists(line) ? writes[line] + 1 : 1;
    else reads[line] = reads.exists(line) ? reads[line] + 1 : 1;
    // an armed write fails here, so that its data never lands
    if (write && arm_active && arm_write && line >= arm_first && line <= arm_last) begin
      arm_active = 1'b0;
      arm_fired++;
      answer.error = 1'b1;
      note($sformatf("near write of line %h answered with an error", line));
    end
    if (answer.data_region) begin
      if (id[5] == fmc_pkg::ID_SWAP) model.swap_request(1'b0, 30'(line));
      if (write && mask != '1) fail($sformatf("near write of data line %h with mask %h", line, mask));
      if (answer.error) model.port_error(1'b0, 30'(line), write);
      else if (error_percent > 0 && $urandom_range(99) < error_percent) begin
        answer.error = 1'b1;
        model.port_error(1'b0, 30'(line), write);
      end
    end else begin
      if (write) begin
        if (!answer.error) model.table_write(line, data, mask);
      end else begin
        table_reads++;
        model.vector_fetch(line);
      end
    end
    if (write && !answer.error) near_memory.write(30'(line), data, mask);
    answer.data = write || answer.error ? noise() : near_memory.read(30'(line));
    waiting.push_back(answer);
  endfunction

  // pick the earliest answer that is due, keeping answers of one id in order
  function automatic int choose();
    int best;
    best = -1;
    if (hold_answers) return best;
    foreach (waiting[i]) begin
      bit blocked;
      blocked = 1'b0;
      for (int j = 0; j < i; j++) if (waiting[j].id == waiting[i].id) blocked = 1'b1;
      if (!blocked && waiting[i].due <= core_cycle + 1 && (best < 0 || waiting[i].due < waiting[best].due)) best = i;
    end
    return best;
  endfunction

  task automatic drive_beat();
    near_rsp_valid <= 1'b1;
    near_rsp_id <= sending.id;
    near_rsp_data <= beat == 0 ? sending.data[255:0] : sending.data[511:256];
    near_rsp_last <= sending.write || beat == 1;
    near_rsp_error <= sending.error;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen = 1'b1;
      reset_cycles++;
      if (reset_cycles > 3 && near_req_valid === 1'b1) fail("near_req_valid high during core reset");
      waiting.delete();
      busy = 1'b0;
      beat = 0;
      have_first = 1'b0;
      announced = 1'b0;
      stalled = 1'b0;
      foreach (open_ids[i]) open_ids[i] = 0;
      near_rsp_valid <= 1'b0;
      near_req_ready <= 1'b0;
    end else if (reset_seen) begin
      reset_cycles = 0;

      // requests
      if (stalled) begin
        if (near_req_valid !== 1'b1) fail("near_req_valid fell before its beat was taken");
        else if (near_req_write !== stalled_write || near_req_addr !== stalled_addr || near_req_id !== stalled_id ||
                 near_req_data !== stalled_data || near_req_mask !== stalled_mask || near_req_last !== stalled_last)
          fail("near request beat changed before it was taken");
      end
      stalled = 1'b0;
      if (near_req_valid === 1'b1) begin
        if ($isunknown({near_req_write, near_req_addr, near_req_id, near_req_mask, near_req_last}))
          fail($sformatf("near request with unknown fields: write %b last %b id %b address %h mask %h", near_req_write,
                         near_req_last, near_req_id, near_req_addr, near_req_mask));
        if (!announced && !have_first) begin
          announced = 1'b1;
          if (near_req_addr < fmc_address_map::TABLE_LINE) model.port_request(1'b0, 30'(near_req_addr), near_req_write);
        end
        if (near_req_ready) begin
          if (near_req_write && !have_first) begin
            if (near_req_last) fail($sformatf("near write of line %h has one beat", near_req_addr));
            have_first = 1'b1;
            first_data = near_req_data;
            first_mask = near_req_mask;
            first_addr = near_req_addr;
            first_id = near_req_id;
          end else if (near_req_write) begin
            if (!near_req_last) fail($sformatf("near write of line %h has a third beat", near_req_addr));
            if (near_req_addr != first_addr || near_req_id != first_id) fail("near write beats differ in address or id");
            have_first = 1'b0;
            announced = 1'b0;
            carry_out(1'b1, near_req_addr, near_req_id, {near_req_data, first_data}, {near_req_mask, first_mask});
          end else begin
            if (have_first) fail("near read inside a write");
            if (!near_req_last) fail($sformatf("near read of line %h without last", near_req_addr));
            announced = 1'b0;
            carry_out(1'b0, near_req_addr, near_req_id, '0, '0);
          end
        end else begin
          model.near_back_pressure(core_cycle);
          stalled = 1'b1;
          stalled_write = near_req_write;
          stalled_addr = near_req_addr;
          stalled_id = near_req_id;
          stalled_data = near_req_data;
          stalled_mask = near_req_mask;
          stalled_last = near_req_last;
        end
      end

      // answers
      if (busy && near_rsp_valid) begin
        if (near_rsp_ready !== 1'b1) fail("near_rsp_ready low while the block is out of reset");
        else if (sending.write || beat == 1) begin
          busy = 1'b0;
          open_ids[sending.id]--;
          if (!sending.write && !sending.data_region) model.vector_answer(sending.line, sending.issued, sending.error, sending.data);
        end else begin
          beat = 1;
          drive_beat();
        end
      end
      if (!busy) begin
        int pick;
        pick = choose();
        if (pick >= 0) begin
          sending = waiting[pick];
          waiting.delete(pick);
          if (arm_active && !arm_write && !sending.write && sending.line >= arm_first && sending.line <= arm_last) begin
            arm_active = 1'b0;
            arm_fired++;
            sending.error = 1'b1;
            sending.data = noise();
            note($sformatf("near %s of line %h answered with an error", sending.write ? "write" : "read", sending.line));
          end
          busy = 1'b1;
          beat = 0;
          answers_started++;
          drive_beat();
        end else begin
          near_rsp_valid <= 1'b0;
        end
      end
      // ready low for runs of 1 to stall_max cycles
      if (stall_left > 0) stall_left--;
      else if (stall_max > 0 && $urandom_range(99) < stall_percent) stall_left = $urandom_range(stall_max, 1);
      near_req_ready <= stall_left == 0 && $urandom_range(99) < ready_percent;
    end
  end

endmodule
