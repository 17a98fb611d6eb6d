`timescale 1ns/1ps

module tb_far_memory (
  input  logic         link_clk,
  input  logic [3:0]   far_in_valid,
  input  logic [127:0] far_in_flit,
  output logic         far_out_valid,
  output logic [127:0] far_out_flit
);
  import fmc_tb_pkg::*;
  import fmc_pkg::OP_READ_REQ;
  import fmc_pkg::OP_WRITE_REQ;
  import fmc_pkg::OP_READ_RSP;
  import fmc_pkg::OP_WRITE_RSP;
  import fmc_pkg::FLUSH_WORD;
  import fmc_pkg::FLUSH_ACK_WORD;
  import fmc_pkg::FLUSH_PREFIX;
  import fmc_pkg::FLUSH_ACK_PREFIX;
  import fmc_pkg::FLUSH_GAP;

  // settings
  bit monitor_on = 1'b0;
  int latency_min = 20;
  int latency_max = 20;
  int error_percent = 0;
  bit hold_answers = 1'b0;
  bit hold_read_answers = 1'b0;
  bit noise_after_flush = 1'b0;
  int ack_delay = 0;
  // acknowledgements that may still be sent, or -1 for no limit
  int acks_allowed = -1;
  longint reset_cycle = -1000;
  // set at a core reset: requests that complete before the next flush were sent before the reset
  bit stale = 1'b0;
  int stale_requests = 0;
  // with no reset and no bad flit sent, the block has no cause to flush
  bit flush_fails = 1'b0;
  int stray_percent = 0;
  int strays = 0;
  int forced_idle = 0;

  // flits sent between answers to start a flush without a reset, valid in bit 128
  bit [128:0] inject_flits[$];
  int injected = 0;

  // writes to one line answered late
  bit [29:0] late_line = '1;
  int late_cycles = 0;

  // one error on the next answer to a request in a line range
  bit arm_active = 1'b0;
  bit arm_write = 1'b0;
  bit [29:0] arm_first = '0;
  bit [29:0] arm_last = '0;
  int arm_fired = 0;

  typedef struct {
    bit [5:0] tag;
    bit write;
    bit error;
    bit [29:0] line;
    bit [511:0] data;
    longint due;
  } answer_t;

  answer_t waiting[$];
  bit [127:0] out_flits[$];
  bit [127:0] noise_flits[$];
  bit sending_write = 1'b0;
  bit [29:0] sending_line = '0;
  longint link_cycle = 0;

  // receive side
  int idle_run = 0;
  bit in_message = 1'b0;
  bit broken = 1'b0;
  int expected_flits = 0;
  int flit_index = 0;
  bit [127:0] flits[6];
  bit marker_pending = 1'b0;
  bit tag_open[64];

  // acknowledgements owed, by flush number, oldest first
  int acks_due[$];
  int ack_countdown = 0;
  bit ack_second = 1'b0;
  // the block's flush numbers start again only while its core and link resets are both low,
  // so the bench clears the last one then
  int last_number = -1;

  // launch time of each request header at the transmit pins, by its flit, kept by the bench top
  real header_pin_time[bit [127:0]];
  // with it, the transmit edge four before the launch and the last flit on the lanes before the header
  real header_pin_floor[bit [127:0]];
  real header_prev_flit[bit [127:0]];

  // what the tests read
  real header_time = 0.0;
  real header_pin = -1.0;
  real header_floor = -1.0;
  real header_prev = -1.0;
  int flushes = 0;
  int acks_sent = 0;
  int cut_messages = 0;
  int marker_gap = 0;
  longint messages = 0;
  longint answers_started = 0;
  int reads[bit [29:0]];
  int writes[bit [29:0]];
  bit in_write_message = 1'b0;

  initial begin
    far_out_valid = 1'b0;
    far_out_flit = '0;
    foreach (tag_open[i]) tag_open[i] = 1'b0;
  end

  function automatic int count(ref int table_[bit [29:0]], input bit [29:0] first, input bit [29:0] last);
    int total;
    total = 0;
    foreach (table_[line]) if (line >= first && line <= last) total += table_[line];
    return total;
  endfunction

  function automatic int count_reads(bit [29:0] first, bit [29:0] last);
    return count(reads, first, last);
  endfunction

  function automatic int count_writes(bit [29:0] first, bit [29:0] last);
    return count(writes, first, last);
  endfunction

  function automatic void clear_counts();
    reads.delete();
    writes.delete();
  endfunction

  function automatic void arm_error(bit write, bit [29:0] first, bit [29:0] last);
    arm_active = 1'b1;
    arm_write = write;
    arm_first = first;
    arm_last = last;
  endfunction

  function automatic int answers_waiting();
    return waiting.size();
  endfunction

  // write answers in a line range that the block cannot have received yet
  function automatic int writes_unanswered(bit [29:0] first, bit [29:0] last);
    int total;
    total = 0;
    foreach (waiting[i]) if (waiting[i].write && waiting[i].line >= first && waiting[i].line <= last) total++;
    if (out_flits.size() > 0 && sending_write && sending_line >= first && sending_line <= last) total++;
    return total;
  endfunction

  function automatic bit [127:0] noise();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit is_marker(bit [127:0] flit, bit [31:0] word);
    return flit == {4{word}};
  endfunction

  function automatic void flush(int number);
    int open_tag;
    int owed;
    owed = 0;
    foreach (acks_due[i]) if (acks_due[i] == number) owed++;
    if (owed > 0) fail($sformatf("flush number %0d sent again while its acknowledgement is owed", number));
    else if (number == last_number) fail($sformatf("flush number %0d sent twice in a row", number));
    last_number = number;
    flushes++;
    if (flush_fails) fail($sformatf("link flush %0d with no reset and no bad flit from the far side before it", number));
    model.judge.link_event($realtime);
    stale = 1'b0;
    if (in_message) cut_messages++;
    in_message = 1'b0;
    broken = 1'b0;
    in_write_message = 1'b0;
    waiting.delete();
    out_flits.delete();

    // an answer already on its way: a read answer of noise for a tag that will be sent again
    open_tag = -1;
    foreach (tag_open[i]) if (tag_open[i]) open_tag = i;
    if (noise_after_flush && open_tag >= 0) begin
      bit [127:0] header;
      header = '0;
      header[3:0] = OP_READ_RSP;
      header[10:5] = 6'(open_tag);
      noise_flits.push_back(header);
      repeat (4) noise_flits.push_back(noise());
      noise_flits.push_back('0);
    end
    foreach (tag_open[i]) tag_open[i] = 1'b0;
    if (acks_due.size() == 0) ack_countdown = FLUSH_GAP + ack_delay + $urandom_range(3);
    acks_due.push_back(number);
  endfunction

  // a marker cut short is expected only next to a reset
  function automatic void cut_marker();
    if (link_cycle - reset_cycle > 200) fail("flush marker without its second flit");
    else note("flush marker cut short by a reset");
  endfunction

  function automatic void complete();
    answer_t answer;
    bit write;
    write = flits[0][3:0] == OP_WRITE_REQ;
    answer.tag = flits[0][10:5];
    answer.write = write;
    answer.line = flits[0][61:32];
    answer.error = 1'b0;
    answer.due = link_cycle + $urandom_range(latency_max, latency_min);
    if (write && answer.line == late_line) answer.due += late_cycles;
    in_message = 1'b0;
    in_write_message = 1'b0;
    messages++;
    if (flits[expected_flits - 1] != '0) fail($sformatf("far %s request has a pad flit that is not zero", write ? "write" : "read"));
    if (answer.line >= fmc_address_map::FAR_LINES) begin
      fail($sformatf("far request at line %h, beyond the far slots of mapped sets", answer.line));
      return;
    end
    if (tag_open[answer.tag]) fail($sformatf("far tag %0d used again before its answer", answer.tag));
    tag_open[answer.tag] = 1'b1;
    if (write) writes[answer.line] = writes.exists(answer.line) ? writes[answer.line] + 1 : 1;
    else reads[answer.line] = reads.exists(answer.line) ? reads[answer.line] + 1 : 1;
    model.far_header_time = header_time;
    model.far_pin_time = header_pin;
    model.far_pin_floor = header_floor;
    model.far_prev_flit_time = header_prev;
    if (answer.tag[5] == fmc_pkg::ID_SWAP) model.swap_request(1'b1, answer.line);
    if (stale) stale_requests++;
    else model.port_request(1'b1, answer.line, write);
    if (!stale && error_percent > 0 && $urandom_range(99) < error_percent) begin
      answer.error = 1'b1;
      model.port_error(1'b1, answer.line, write);
    end
    if (write) begin
      bit [511:0] data;
      for (int d = 0; d < 4; d++) data[128*d +: 128] = flits[1 + d];
      if (!answer.error) far_memory.write(answer.line, data);
    end else begin
      answer.data = far_memory.read(answer.line);
    end
    waiting.push_back(answer);
  endfunction

  function automatic void take(bit [127:0] flit);
    if (!in_message) begin
      bit [3:0] opcode;
      opcode = flit[3:0];
      if (opcode != OP_READ_REQ && opcode != OP_WRITE_REQ) begin
        fail($sformatf("far side got a flit %h that starts no request", flit));
        return;
      end
      if (flit[4] || flit[31:11] != '0 || flit[127:62] != '0) fail($sformatf("far request header %h has bits set outside its fields", flit));
      if (acks_due.size() > 0) fail("far request sent after a flush, before its acknowledgement");
      in_message = 1'b1;
      header_time = $realtime;
      header_pin = header_pin_time.exists(flit) ? header_pin_time[flit] : -1.0;
      header_floor = header_pin_floor.exists(flit) ? header_pin_floor[flit] : -1.0;
      header_prev = header_prev_flit.exists(flit) ? header_prev_flit[flit] : -1.0;
      expected_flits = opcode == OP_READ_REQ ? 2 : 6;
      flit_index = 0;
      in_write_message = opcode == OP_WRITE_REQ;
    end
    flits[flit_index] = flit;
    flit_index++;
    if (flit_index == expected_flits) complete();
  endfunction

  function automatic void queue_answer(answer_t answer);
    bit [127:0] header;
    header = '0;
    header[3:0] = answer.write ? OP_WRITE_RSP : OP_READ_RSP;
    header[4] = answer.error;
    header[10:5] = answer.tag;
    out_flits.push_back(header);
    if (!answer.write)
      for (int d = 0; d < 4; d++) out_flits.push_back(answer.error ? noise() : answer.data[128*d +: 128]);
    out_flits.push_back('0);
    tag_open[answer.tag] = 1'b0;
    answers_started++;
    sending_write = answer.write;
    sending_line = answer.line;
  endfunction

  // a header whose opcode no message has, with its pad flit
  function automatic void inject_bad_opcode();
    bit [127:0] header;
    header = '0;
    header[3:0] = 4'hB;
    inject_flits.push_back({1'b1, header});
    inject_flits.push_back({1'b1, 128'b0});
    injected++;
  endfunction

  // the acknowledgement of the last flush sent once more, after its idle gap
  function automatic void inject_old_ack();
    repeat (FLUSH_GAP + 2) inject_flits.push_back('0);
    inject_flits.push_back({1'b1, {4{FLUSH_ACK_WORD}}});
    inject_flits.push_back({1'b1, {4{FLUSH_ACK_PREFIX, 8'(last_number)}}});
    injected++;
  endfunction

  function automatic int choose();
    int best;
    best = -1;
    foreach (waiting[i])
      if (waiting[i].due <= link_cycle && !(hold_read_answers && !waiting[i].write) &&
          (best < 0 || waiting[i].due < waiting[best].due)) best = i;
    return best;
  endfunction

  always @(posedge link_clk) begin
    link_cycle++;

    // flits from the block
    if (monitor_on) begin
      if (far_in_valid === 4'b0000) begin
        idle_run++;
        if (in_message) broken = 1'b1;
        if (marker_pending) begin
          cut_marker();
          marker_pending = 1'b0;
        end
      end else begin
        if (far_in_valid !== 4'b1111) fail($sformatf("transmit lanes disagree on valid (%b)", far_in_valid));
        if ($isunknown(far_in_flit)) fail("transmit lanes carry unknown data in a flit");
        if (marker_pending) begin
          marker_pending = 1'b0;
          if (far_in_flit[31:8] == FLUSH_PREFIX && far_in_flit == {4{far_in_flit[31:0]}}) flush(int'(far_in_flit[7:0]));
          else cut_marker();
        end else if (is_marker(far_in_flit, FLUSH_WORD)) begin
          if (idle_run < FLUSH_GAP) fail($sformatf("flush marker after only %0d idle cycles", idle_run));
          marker_gap = idle_run;
          marker_pending = 1'b1;
        end else begin
          if (broken) begin
            fail("far request message broken by idle cycles");
            in_message = 1'b0;
            broken = 1'b0;
          end
          take(far_in_flit);
        end
        idle_run = 0;
      end
    end

    // flits to the block
    if (noise_flits.size() > 0) begin
      far_out_valid <= 1'b1;
      far_out_flit <= noise_flits.pop_front();
    end else if (acks_due.size() > 0 && (ack_countdown > 0 || (acks_allowed == 0 && !ack_second))) begin
      if (ack_countdown > 0) ack_countdown--;
      far_out_valid <= 1'b0;
      far_out_flit <= '0;
    end else if (acks_due.size() > 0) begin
      far_out_valid <= 1'b1;
      if (!ack_second) begin
        far_out_flit <= {4{FLUSH_ACK_WORD}};
        ack_second = 1'b1;
      end else begin
        far_out_flit <= {4{FLUSH_ACK_PREFIX, 8'(acks_due[0])}};
        ack_second = 1'b0;
        void'(acks_due.pop_front());
        acks_sent++;
        model.judge.link_event($realtime);
        if (acks_allowed > 0) acks_allowed--;
        if (acks_due.size() > 0) ack_countdown = FLUSH_GAP + ack_delay + $urandom_range(3);
      end
    end else if (forced_idle > 0) begin
      forced_idle--;
      far_out_valid <= 1'b0;
      far_out_flit <= '0;
    end else if (inject_flits.size() > 0 && out_flits.size() == 0) begin
      bit [128:0] next;
      next = inject_flits.pop_front();
      far_out_valid <= next[128];
      far_out_flit <= next[127:0];
    end else begin
      bit stray;
      stray = 1'b0;
      if (out_flits.size() == 0 && !hold_answers) begin
        int pick;
        pick = choose();
        // a lone flit and an idle cycle between messages: the block drops the half pair
        if (pick >= 0 && stray_percent > 0 && $urandom_range(99) < stray_percent) begin
          stray = 1'b1;
          strays++;
          forced_idle = 1;
        end else if (pick >= 0) begin
          answer_t answer;
          answer = waiting[pick];
          waiting.delete(pick);
          if (arm_active && answer.write == arm_write && answer.line >= arm_first && answer.line <= arm_last) begin
            arm_active = 1'b0;
            arm_fired++;
            answer.error = 1'b1;
            note($sformatf("far %s of line %h answered with an error", answer.write ? "write" : "read", answer.line));
          end
          queue_answer(answer);
        end
      end
      if (stray) begin
        far_out_valid <= 1'b1;
        far_out_flit <= noise();
      end else if (out_flits.size() > 0) begin
        far_out_valid <= 1'b1;
        far_out_flit <= out_flits.pop_front();
      end else begin
        far_out_valid <= 1'b0;
        far_out_flit <= '0;
      end
    end
  end

endmodule
