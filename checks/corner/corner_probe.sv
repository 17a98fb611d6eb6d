`timescale 1ns/1ps

// Reads names inside the design, through the connections of the bench top,
// to count cases that the ports cannot show. It only counts and prints; the
// runs that need a case judge its counts.
module corner_probe
  import fmc_pkg::*;
(
  input logic                                  core_clk,
  input logic                                  core_rst_n,

  // admission
  input logic                                  lookup_slot,
  input logic                                  slot_go,
  input logic [5:0]                            near_work,
  input logic [5:0]                            far_work,
  input logic                                  swap_nudge,
  input logic                                  swap_starved,
  input logic [TRACKER_ENTRIES-1:0]            choosable,
  input logic                                  request_first,
  input logic [LINE_W-1:0]                     request_addr,
  input logic                                  replay_valid,
  input logic [ENTRY_W-1:0]                    replay_entry,

  // tracker entries
  input logic [TRACKER_ENTRIES-1:0]            entry_free,
  input logic [TRACKER_ENTRIES-1:0]            entry_lookup,
  input logic [TRACKER_ENTRIES-1:0]            entry_wait_line,
  input logic [TRACKER_ENTRIES-1:0]            entry_wait_fill,
  input logic [TRACKER_ENTRIES-1:0]            entry_wait_data,
  input logic [TRACKER_ENTRIES-1:0]            entry_parked,
  input logic [TRACKER_ENTRIES-1:0]            entry_replay,
  input logic [TRACKER_ENTRIES-1:0]            entry_issue,
  input logic [TRACKER_ENTRIES-1:0]            entry_outstanding,
  input logic [TRACKER_ENTRIES-1:0]            entry_answer,
  input logic [TRACKER_ENTRIES-1:0]            entry_to_buffer,
  input logic [TRACKER_ENTRIES-1:0][LINE_W-1:0] entry_addr,
  input logic [TRACKER_ENTRIES-1:0][ENTRY_W-1:0] entry_wait_for,

  // swap engine at the ports
  input logic [5:0]                            near_swap_wait,
  input logic [5:0]                            far_swap_wait,
  input logic                                  near_swap_valid,
  input logic                                  near_swap_write,
  input logic                                  near_swap_granted,
  input logic                                  near_swap_refused,
  input logic                                  far_swap_valid,
  input logic                                  far_swap_write,
  input logic                                  far_swap_granted,
  input logic                                  far_swap_refused,
  input logic                                  swap_cancel,
  input logic                                  near_rsp_valid,
  input logic                                  near_rsp_ready,
  input logic [ID_W-1:0]                       near_rsp_id,

  // far port
  input logic                                  link_up,
  input logic                                  link_flush,
  input logic                                  fifo_ready,
  input logic                                  room_read,
  input logic                                  room_write,
  input logic                                  far_offer,
  input logic                                  far_offer_write,
  input logic [TRACKER_ENTRIES-1:0]            far_entry,
  input logic [TRACKER_ENTRIES-1:0]            issue_far,
  input logic                                  far_tail,
  input logic                                  message_open,
  input logic                                  lookup_valid,
  input logic [ENTRY_W-1:0]                    lookup_entry,
  input logic                                  second_owed,
  input logic                                  far_hit_decided,
  input logic [ENTRY_W-1:0]                    result_entry,
  input logic [TRACKER_ENTRIES-1:0]            far_header_taken,

  // hit bound, strict count
  input logic                                  core_reset_n,
  input logic                                  mesh_valid,
  input logic                                  request_second,
  input logic                                  request_write,
  input logic [ENTRY_W-1:0]                    request_entry,
  input logic                                  result_valid,
  input logic                                  go_near,
  input logic                                  go_far,
  input logic                                  near_valid,
  input logic                                  near_ready,
  input logic                                  near_write,
  input logic                                  near_last,
  input logic [ID_W-1:0]                       near_id,
  input logic                                  near_offer,
  input logic                                  near_skid_full,
  input logic                                  far_ready,
  input logic                                  far_last,
  input logic [ID_W-1:0]                       far_tag,
  input logic                                  far_resend,
  input logic                                  fifo_write,
  input logic                                  send_flush
);

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic bit [SET_W-1:0] set_of(bit [LINE_W-1:0] line);
    return line[LINE_W-1 -: SET_W];
  endfunction

  // read slots: the decision two cycles ahead and what took the slot
  typedef enum {
    SLOT_MESH,
    SLOT_MESH_SWAP_SET,
    SLOT_REPLAY,
    SLOT_REPLAY_SWAP_SET,
    SLOT_SHUT_STARVED,
    SLOT_SHUT_NUDGE,
    SLOT_SHUT_NUDGE_AGAIN,
    SLOT_SHUT_NEAR_WORK,
    SLOT_SHUT_FAR_WORK,
    SLOT_NO_ENTRY_SWAP_SET,
    SLOT_NO_ENTRY,
    SLOT_MESH_IDLE,
    SLOT_KINDS
  } slot_kind_t;

  string slot_names[SLOT_KINDS] = '{"mesh request", "mesh request to the swap set", "replay", "replay to the swap set",
                                    "shut, guard at 32", "shut, guard nudge", "shut, guard nudge again",
                                    "shut, near work", "shut, far work", "no free entry, swap set held",
                                    "no free entry", "mesh sent nothing"};

  bit              slot_count_on = 1'b0;
  bit              trace_on = 1'b0;
  bit [SET_W-1:0]  watch_set = '0;
  int              slot_counts[SLOT_KINDS];
  int              slot_total = 0;
  int              near_swap_grants = 0;
  int              far_swap_grants = 0;
  int              near_swap_refusals = 0;
  int              far_swap_refusals = 0;
  int              near_wait_max = 0;
  int              far_wait_max = 0;
  int              swap_response_beats = 0;
  bit              near_nudged = 1'b0;
  bit              far_nudged = 1'b0;

  // decision of the read-slot cycle two cycles back
  slot_kind_t      decided_kind [2];

  function automatic void slot_clear();
    foreach (slot_counts[k]) slot_counts[k] = 0;
    slot_total = 0;
    near_swap_grants = 0;
    far_swap_grants = 0;
    near_swap_refusals = 0;
    far_swap_refusals = 0;
    near_wait_max = 0;
    far_wait_max = 0;
    swap_response_beats = 0;
  endfunction

  function automatic void slot_report(string name);
    $display("%0.3f ns %s: %0d read slots", $realtime, name, slot_total);
    foreach (slot_counts[k]) if (slot_counts[k] != 0) $display("    %s: %0d", slot_names[k], slot_counts[k]);
    $display("    swap near grants %0d, refusals %0d, longest wait %0d; far grants %0d, refusals %0d, longest wait %0d",
             near_swap_grants, near_swap_refusals, near_wait_max, far_swap_grants, far_swap_refusals, far_wait_max);
    $display("    near response beats to the swap engine %0d", swap_response_beats);
  endfunction

  function automatic int slots_nudged();
    return slot_counts[SLOT_SHUT_NUDGE];
  endfunction

  function automatic int slots_nudged_again();
    return slot_counts[SLOT_SHUT_NUDGE_AGAIN];
  endfunction

  // slots that no request took, requests to the swapped set counted as taken
  function automatic int slots_lost();
    return slot_total - slot_counts[SLOT_MESH] - slot_counts[SLOT_MESH_SWAP_SET] - slot_counts[SLOT_REPLAY]
           - slot_counts[SLOT_REPLAY_SWAP_SET];
  endfunction

  // one letter a tracker entry, entry 0 first
  function automatic string entry_letters();
    string letters;
    letters = "";
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      string letter;
      if (entry_free[e]) letter = ".";
      else if (entry_lookup[e]) letter = "L";
      else if (entry_wait_line[e]) letter = "W";
      else if (entry_wait_fill[e]) letter = "F";
      else if (entry_wait_data[e]) letter = "D";
      else if (entry_parked[e]) letter = "P";
      else if (entry_replay[e]) letter = "R";
      else if (entry_issue[e]) letter = "I";
      else if (entry_outstanding[e]) letter = entry_to_buffer[e] ? "B" : "O";
      else if (entry_answer[e]) letter = "A";
      else letter = "?";
      if (!entry_free[e] && set_of(entry_addr[e]) == watch_set) letter = letter.tolower();
      letters = {letters, letter};
    end
    return letters;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      slot_kind_t kind;
      string what;

      // the decision made now, for the slot two cycles on; a nudge is told apart when the
      // same wait at that port has shut a slot before
      if (lookup_slot) begin
        bit near_nudge, far_nudge, swap_set_held;
        near_nudge = near_swap_refused && (near_swap_wait == 6'd2 || near_swap_wait == 6'd3);
        far_nudge = far_swap_refused && (far_swap_wait == 6'd2 || far_swap_wait == 6'd3);
        swap_set_held = 1'b0;
        for (int e = 0; e < TRACKER_ENTRIES; e++)
          if (!entry_free[e] && set_of(entry_addr[e]) == watch_set) swap_set_held = 1'b1;
        if (swap_starved) kind = SLOT_SHUT_STARVED;
        else if (swap_nudge) kind = (near_nudge && near_nudged) || (far_nudge && far_nudged) ? SLOT_SHUT_NUDGE_AGAIN : SLOT_SHUT_NUDGE;
        else if (near_work > 6'd6) kind = SLOT_SHUT_NEAR_WORK;
        else if (far_work > 6'd6) kind = SLOT_SHUT_FAR_WORK;
        else if (choosable == '0) kind = swap_set_held ? SLOT_NO_ENTRY_SWAP_SET : SLOT_NO_ENTRY;
        else kind = SLOT_MESH_IDLE;
        if (near_nudge) near_nudged = 1'b1;
        if (far_nudge) far_nudged = 1'b1;
        decided_kind[0] <= kind;
      end
      decided_kind[1] <= decided_kind[0];

      // the slot itself
      if (lookup_slot && slot_count_on) begin
        if (request_first) kind = set_of(request_addr) == watch_set ? SLOT_MESH_SWAP_SET : SLOT_MESH;
        else if (replay_valid) kind = set_of(entry_addr[replay_entry]) == watch_set ? SLOT_REPLAY_SWAP_SET : SLOT_REPLAY;
        else kind = decided_kind[1];
        slot_counts[kind]++;
        slot_total++;
      end

      if (near_swap_wait == '0) near_nudged = 1'b0;
      if (far_swap_wait == '0) far_nudged = 1'b0;

      if (slot_count_on) begin
        swap_response_beats += int'(near_rsp_valid && near_rsp_ready && near_rsp_id[ID_W-1] == ID_SWAP);
        near_swap_grants += int'(near_swap_granted);
        far_swap_grants += int'(far_swap_granted);
        near_swap_refusals += int'(near_swap_refused);
        far_swap_refusals += int'(far_swap_refused);
        if (int'(near_swap_wait) > near_wait_max) near_wait_max = int'(near_swap_wait);
        if (int'(far_swap_wait) > far_wait_max) far_wait_max = int'(far_swap_wait);
      end

      // one line a cycle: slot, decision, work owed, guard counts, swap requests, entries
      if (trace_on) begin
        if (!lookup_slot) what = "  -        ";
        else if (request_first) what = set_of(request_addr) == watch_set ? "  mesh set " : "  mesh     ";
        else if (replay_valid) what = set_of(entry_addr[replay_entry]) == watch_set ? "  replay s " : "  replay   ";
        else what = "  empty    ";
        $display("TRACE %6d%s go %0d W %0d/%0d guard %2d/%2d near %s%s far %s%s entries %s",
                 cycle, what, lookup_slot ? int'(slot_go) : 0, near_work, far_work, near_swap_wait, far_swap_wait,
                 !near_swap_valid ? "--" : (near_swap_write ? "wr" : "rd"),
                 near_swap_granted ? "+" : (near_swap_refused ? "x" : " "),
                 !far_swap_valid ? "--" : (far_swap_write ? "wr" : "rd"),
                 far_swap_granted ? "+" : (far_swap_refused ? "x" : " "),
                 entry_letters());
      end
    end
  end

  // far hits against the transmit FIFO's room flags: the cycle of the
  // admission decision is c-2 and the hit's result is decided in c3
  localparam int FAR_HISTORY = 6;

  bit       far_count_on = 1'b0;
  bit       flags_short_history [FAR_HISTORY];
  bit [5:0] far_work_history [FAR_HISTORY];
  int       far_hits = 0;
  int       far_hits_short_before = 0;
  int       far_hits_short_both = 0;
  int       far_hits_short_both_at_limit = 0;
  int       far_work_seen [10];
  int       flags_short_cycles = 0;
  int       flags_short_far_waiting = 0;
  int       far_hits_timed = 0;
  int       far_hits_beyond_history = 0;
  int       far_hits_late = 0;
  int       far_hit_worst = 0;
  int       over_limit = 0;
  int       over_limit_late = 0;

  function automatic void far_clear();
    far_hits_timed = 0;
    far_hits_beyond_history = 0;
    far_hits_late = 0;
    far_hit_worst = 0;
    far_hits = 0;
    far_hits_short_before = 0;
    far_hits_short_both = 0;
    far_hits_short_both_at_limit = 0;
    over_limit = 0;
    over_limit_late = 0;
    foreach (far_work_seen[w]) far_work_seen[w] = 0;
    flags_short_cycles = 0;
    flags_short_far_waiting = 0;
  endfunction

  always @(posedge core_clk) begin
    bit flags_short;
    flags_short = link_up && !link_flush && fifo_ready && (!room_read || (far_offer && far_offer_write && !room_write));
    for (int i = FAR_HISTORY - 1; i > 0; i--) begin
      flags_short_history[i] = flags_short_history[i - 1];
      far_work_history[i] = far_work_history[i - 1];
    end
    flags_short_history[0] = flags_short && core_rst_n;
    far_work_history[0] = far_work;
    if (far_count_on && core_rst_n) begin
      if (flags_short) begin
        flags_short_cycles++;
        if (far_offer) flags_short_far_waiting++;
      end
      if (far_hit_decided) begin
        far_hits++;
        // c-2 is five cycles before c3, c-1 four
        if (flags_short_history[5] || flags_short_history[4]) far_hits_short_before++;
        if (flags_short_history[5] && flags_short_history[4]) begin
          far_hits_short_both++;
          if (far_work_history[5] <= 6'd9) far_work_seen[int'(far_work_history[5])]++;
          if (far_work_history[5] == 6'd5 || far_work_history[5] == 6'd6) far_hits_short_both_at_limit++;
        end
      end
    end
  end

  // Every far hit timed from its lookup to the cycle that takes its header, less
  // the cycles of far back-pressure between, without the assertions' limit of
  // history. The pressure is that of the room flags, the link and the FIFO reset;
  // this probe leaves out resent requests, so it holds only for runs without a
  // link reset.
  longint pressure_sum = 0;
  longint pressure_before [4];
  longint hit_lookup [TRACKER_ENTRIES];
  longint hit_pressure [TRACKER_ENTRIES];
  bit     hit_waiting [TRACKER_ENTRIES];

  always @(posedge core_clk) begin
    bit pressed;
    pressed = !link_up || link_flush || !fifo_ready || !room_read || (far_offer && far_offer_write && !room_write);
    for (int i = 3; i > 0; i--) pressure_before[i] = pressure_before[i - 1];
    pressure_before[0] = pressure_sum;
    pressure_sum += longint'(pressed);
    if (!core_rst_n) begin
      foreach (hit_waiting[e]) hit_waiting[e] = 1'b0;
    end else begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (far_header_taken[e] && hit_waiting[e]) begin
          int late;
          hit_waiting[e] = 1'b0;
          late = int'(cycle - hit_lookup[e] - (pressure_sum - hit_pressure[e]));
          if (far_count_on) begin
            far_hits_timed++;
            if (cycle - hit_lookup[e] > 24) far_hits_beyond_history++;
            if (late > far_hit_worst) far_hit_worst = late;
            if (late > 6) begin
              far_hits_late++;
              $display("%0.3f ns far hit of entry %0d taken %0d cycles after its lookup, %0d of them back-pressure",
                       $realtime, e, cycle - hit_lookup[e], pressure_sum - hit_pressure[e]);
            end
          end
        end
      end
      if (far_hit_decided) begin
        hit_waiting[result_entry] = 1'b1;
        hit_lookup[result_entry] = cycle - 3;
        hit_pressure[result_entry] = pressure_before[3];
      end
    end
  end

  // Read slots decided one unit over the work limit at the far port, with the room flags short in
  // c-2 and c-1 and nothing else shutting the slot. Each is followed, counting as far_hit_bound does,
  // to the cycle in which a far read hit accepted in it would have had its header taken: the first
  // cycle from c4 with the work owed at c-2 written, no message open and no back-pressure. A limit of
  // 7 admits such a hit, and the ones found late here are the ones that fail the bound.
  localparam int WORK_LIMIT = 6;
  localparam int HIT_BOUND = 7;

  typedef struct {
    longint                     decided;
    bit [TRACKER_ENTRIES-1:0]   older;
    int                         used;
  } limit_case_t;

  limit_case_t                limit_cases [$];
  bit                         lookup_before [2];
  bit [ENTRY_W-1:0]           lookup_entry_before [2];

  function automatic bit [TRACKER_ENTRIES-1:0] onehot(bit valid, bit [ENTRY_W-1:0] entry);
    onehot = '0;
    if (valid) onehot[entry] = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    bit flags_short;
    flags_short = link_up && !link_flush && fifo_ready && (!room_read || (far_offer && far_offer_write && !room_write));
    if (!core_rst_n) begin
      limit_cases.delete();
    end else begin
      for (int k = limit_cases.size() - 1; k >= 0; k--) begin
        longint age;
        bit pressed, taken;
        age = cycle - limit_cases[k].decided;
        if (age == 1) begin
          if (!flags_short) limit_cases.delete(k);
          continue;
        end
        limit_cases[k].older &= entry_lookup | issue_far | (far_offer ? far_entry : '0);
        pressed = !link_up || link_flush || !fifo_ready || !room_read
                  || (far_offer && far_offer_write && (far_entry & limit_cases[k].older) != '0 && !room_write);
        limit_cases[k].used += int'(!pressed);
        taken = age >= 6 && !pressed && limit_cases[k].older == '0 && !message_open && !far_tail;
        if (taken) begin
          if (far_count_on) begin
            over_limit++;
            if (limit_cases[k].used > HIT_BOUND) over_limit_late++;
          end
          limit_cases.delete(k);
        end
      end

      if (lookup_slot && flags_short && int'(far_work) == WORK_LIMIT + 1 && int'(near_work) <= WORK_LIMIT && !swap_nudge
          && !swap_starved && !(second_owed && !request_first) && choosable != '0 && entry_replay == '0) begin
        limit_case_t found;
        found.decided = cycle;
        found.older = (far_offer ? far_entry : '0) | issue_far | onehot(lookup_valid, lookup_entry)
                      | onehot(lookup_before[1], lookup_entry_before[1]);
        found.used = 0;
        limit_cases.push_back(found);
      end
    end
    lookup_before[1] = lookup_before[0];
    lookup_entry_before[1] = lookup_entry_before[0];
    lookup_before[0] = lookup_valid && core_rst_n;
    lookup_entry_before[0] = lookup_entry;
  end

  function automatic void far_report(string name);
    $display("%0.3f ns %s: %0d far hits, %0d with the room flags short in c-2 or c-1, %0d in both, %0d of those with far work 5 or 6 at c-2",
             $realtime, name, far_hits, far_hits_short_before, far_hits_short_both, far_hits_short_both_at_limit);
    begin
      string counts;
      counts = "";
      foreach (far_work_seen[w]) counts = {counts, $sformatf(" %0d:%0d", w, far_work_seen[w])};
      $display("    far work at c-2 of the hits with both cycles short (work:hits):%s", counts);
    end
    $display("    %0d cycles with the flags short, %0d of them with a tracker far request offered", flags_short_cycles,
             flags_short_far_waiting);
    $display("    %0d far hits timed, %0d taken more than 24 cycles after their lookup, %0d late; at most c%0d less back-pressure",
             far_hits_timed, far_hits_beyond_history, far_hits_late, far_hit_worst);
    $display("    %0d read slots decided at far work %0d with the flags short in c-2 and c-1, %0d of them with a far hit late at a limit of %0d",
             over_limit, WORK_LIMIT + 1, over_limit_late, WORK_LIMIT + 1);
  endfunction

  // Every tag hit counted three ways, each like the hit-bound assertions but
  // for the cycles counted out at its port. The strict count, the only one
  // judged, counts a far cycle out only when no message entry is written.
  // The queued count also needs a tracker request waiting at the port.
  localparam int COUNTS = 3;
  localparam int COUNT_STRICT = 1;

  string count_names[COUNTS] = '{"specification", "strict", "queued"};

  int     count_lookup [2][COUNTS][TRACKER_ENTRIES];
  int     count_used [2][COUNTS][TRACKER_ENTRIES];
  bit     count_owed [2][TRACKER_ENTRIES];
  bit     count_beat_owed [TRACKER_ENTRIES];
  bit     count_near_free = 1'b1;
  bit     count_resend = 1'b0;
  int     count_hits [2];
  int     count_worst [2][COUNTS];
  int     count_late [2][COUNTS];
  int     count_lenient [2];
  longint strict_decided [2][TRACKER_ENTRIES];

  always @(posedge core_clk) begin
    bit out [2][COUNTS];
    bit far_conditions, message_entry;

    // cycles counted out: specification, strict, queued
    out[0][0] = near_valid && !near_ready;
    out[0][1] = out[0][0];
    out[0][2] = out[0][0] && (near_offer || near_skid_full);
    far_conditions = !link_up || link_flush || !fifo_ready || !room_read || (far_offer && far_offer_write && !room_write);
    message_entry = fifo_write && !send_flush;
    out[1][0] = far_conditions || (far_offer && far_resend) || (far_tail && count_resend);
    out[1][1] = (far_conditions && !message_entry) || (far_offer && far_resend) || (far_tail && count_resend);
    out[1][2] = (far_conditions && !message_entry && far_offer) || (far_offer && far_resend) || (far_tail && count_resend);

    if (!core_reset_n) begin
      foreach (count_owed[p, e]) count_owed[p][e] = 1'b0;
      foreach (count_beat_owed[e]) count_beat_owed[e] = 1'b0;
    end else begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        bit second, beat_owed;
        second = request_second && request_entry == ENTRY_W'(e);
        beat_owed = count_beat_owed[e];
        if (request_first && request_entry == ENTRY_W'(e)) count_beat_owed[e] = request_write;
        else if (second) count_beat_owed[e] = 1'b0;

        for (int p = 0; p < 2; p++) begin
          bit arrived, hit, was_owed;
          if (p == 0) arrived = near_valid && count_near_free && near_id == ID_W'(e) && !(near_write && near_last);
          else arrived = far_offer && far_ready && far_tag == ID_W'(e) && !(far_offer_write && far_last);
          hit = result_valid && result_entry == ENTRY_W'(e) && (p == 0 ? go_near : go_far);
          was_owed = count_owed[p][e];

          for (int k = 0; k < COUNTS; k++) begin
            int step;
            step = int'(!out[p][k] && !(beat_owed && !second && !mesh_valid));
            if (lookup_valid && lookup_entry == ENTRY_W'(e)) count_lookup[p][k][e] = int'(!out[p][k]);
            else count_lookup[p][k][e] += step;
            if (was_owed) begin
              // the near register is seen a cycle after it loads
              if (arrived) begin
                int used;
                used = p == 0 ? count_used[p][k][e] : count_used[p][k][e] + step;
                if (used > count_worst[p][k]) count_worst[p][k] = used;
                if (used > HIT_BOUND) begin
                  count_late[p][k]++;
                  if (k == COUNT_STRICT)
                    $display("%0.3f ns %s tag hit of entry %0d, decided in cycle %0d and arrived in cycle %0d, %s count %0d, over the bound of %0d",
                             $realtime, p == 0 ? "near" : "far", e, strict_decided[p][e], cycle, count_names[k], used, HIT_BOUND);
                end
              end
              count_used[p][k][e] += step;
            end
          end

          if (was_owed && arrived) begin
            count_owed[p][e] = 1'b0;
            count_hits[p]++;
            count_lenient[p] += int'(count_used[p][COUNT_STRICT][e] != count_used[p][0][e]);
          end
          if (result_valid && result_entry == ENTRY_W'(e)) begin
            if (!hit) begin
              count_owed[p][e] = 1'b0;
            end else if (!was_owed || arrived) begin
              count_owed[p][e] = 1'b1;
              strict_decided[p][e] = cycle;
              for (int k = 0; k < COUNTS; k++) count_used[p][k][e] = count_lookup[p][k][e];
            end
          end
        end
      end
    end
    count_near_free = !near_valid || near_ready;
    count_resend = far_offer && far_resend;
  end

  function automatic int strict_late();
    return count_late[0][COUNT_STRICT] + count_late[1][COUNT_STRICT];
  endfunction

  function automatic int hits_owed();
    int owed;
    owed = 0;
    foreach (count_owed[p, e]) owed += int'(count_owed[p][e]);
    return owed;
  endfunction

  function automatic void strict_report();
    for (int p = 0; p < 2; p++)
      $display("FIGURE strict_%0s_hit_count %0d hits, largest %0d (specification %0d, queued %0d), %0d over %0d (specification %0d, queued %0d), %0d counted higher than by the specification",
               p == 0 ? "near" : "far", count_hits[p], count_worst[p][1], count_worst[p][0], count_worst[p][2],
               count_late[p][1], HIT_BOUND, count_late[p][0], count_late[p][2], count_lenient[p]);
  endfunction

  // swap cancels with a request waiting behind a parked one
  int cancels = 0;
  int cancels_with_waiter = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && swap_cancel) begin
      bit waiter;
      waiter = 1'b0;
      for (int e = 0; e < TRACKER_ENTRIES; e++)
        if (entry_wait_line[e] && entry_parked[entry_wait_for[e]]) waiter = 1'b1;
      cancels++;
      if (waiter) begin
        cancels_with_waiter++;
        $display("%0.3f ns swap cancelled with entries %s (W waits behind P)", $realtime, entry_letters());
      end
    end
  end

endmodule
