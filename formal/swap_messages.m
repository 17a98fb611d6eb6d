const
  LINES: 2;
  ENTRIES: 2;
  SWAP_ID: 2;
  NEAR_QUEUE: 3;

  -- bounds of one run
  MAX_REQUESTS: 2;
  MAX_SWAPS: 1;
  MAX_LINK_RESETS: 1;
  MAX_CORE_RESETS: 1;
  MAX_RESETS: 1;
  MAX_ERRORS: 1;
  FLUSHES: MAX_RESETS;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  id_t: 0..SWAP_ID;
  slot_t: 0..NEAR_QUEUE-1;
  count_t: 0..NEAR_QUEUE;
  seg_t: enum {SegA, SegB};
  port_t: enum {Near, Far};
  cmd_t: enum {Read, Write};

  -- segment A data is even and segment B data is odd, and every write
  -- flips bit 1, so a lost write or a misrouted read changes the value
  value_t: 0..3;

  entry_state_t: enum {Free, Decide, WaitOlder, Parked, NearWait, FarWait, BufWait};

  entry_rec: record
    state: entry_state_t;
    cmd: cmd_t;
    seg: seg_t;
    line: line_t;
    wdata: value_t;
    expect: value_t;
    swapped: boolean;
    senior: boolean;
    recorded: boolean;
  end;

  -- near port: the HBM controller keeps one line's requests in order
  -- and answers each request once
  near_op_t: enum {NearRead, NearWrite, NearVector};

  near_req_rec: record
    id: id_t;
    op: near_op_t;
    line: line_t;
    data: value_t;
    vector: boolean;
  end;

  -- far link, one outstanding request per requester id
  far_state_t: enum {FarNone, FarHeld, FarAtFar};

  far_rec: record
    state: far_state_t;
    write: boolean;
    line: line_t;
    data: value_t;
    orphan: boolean;
  end;

  -- flush number carried by the marker and echoed by the acknowledgement
  flush_t: 0..FLUSHES;

  ack_queue_t: record
    count: 0..FLUSHES;
    seq: array [0..FLUSHES-1] of flush_t;
  end;

  -- swap engine
  swap_state_t: enum {Idle, Hold, CopyIn, WriteOut, Commit, Cancel};
  out_state_t: enum {OutPending, OutSent, OutDone};
  -- the table write is pending after a core reset cut it, and the tag
  -- cache write waits for the initialization walk
  vector_state_t: enum {VectorPending, VectorSent, VectorTable, VectorDone};

  buffer_line: record
    asked: boolean;
    present: boolean;
    written: boolean;
    data: value_t;
    out: out_state_t;
    again: boolean;
  end;

  swap_rec: record
    state: swap_state_t;
    near_seg: seg_t;
    buffer: array [seg_t] of array [line_t] of buffer_line;
    vector: vector_state_t;
    table_errors: 0..MAX_ERRORS;
  end;

var
  entries: array [entry_t] of entry_rec;
  golden: array [seg_t] of array [line_t] of value_t;

  near_mem: array [line_t] of value_t;
  far_mem: array [line_t] of value_t;
  table_swapped: boolean;
  tag_swapped: boolean;
  tag_held: boolean;

  near_queue: array [slot_t] of near_req_rec;
  near_count: count_t;

  far: array [id_t] of far_rec;
  link_waiting: boolean;
  flush_seq: flush_t;
  marker_wire: boolean;
  marker_seq: flush_t;
  acks: ack_queue_t;

  swap: swap_rec;

  core_ready: boolean;
  swap_park: boolean;
  unsure: array [seg_t] of array [line_t] of boolean;

  requests: 0..MAX_REQUESTS;
  swaps_named: 0..MAX_SWAPS;
  link_resets: 0..MAX_LINK_RESETS;
  core_resets: 0..MAX_CORE_RESETS;
  resets: 0..MAX_RESETS;
  errors: 0..MAX_ERRORS;

-- locations

function other_seg(s: seg_t): seg_t;
begin
  if s = SegA then return SegB; else return SegA; end;
end;

function near_seg_of(swapped: boolean): seg_t;
begin
  if swapped then return SegB; else return SegA; end;
end;

function port_of(s: seg_t; swapped: boolean): port_t;
begin
  if s = near_seg_of(swapped) then return Near; else return Far; end;
end;

function mem_value(s: seg_t; l: line_t; swapped: boolean): value_t;
begin
  if port_of(s, swapped) = Near then return near_mem[l]; else return far_mem[l]; end;
end;

-- vector after the swap: the segment that was far is in slot 0
function committed_vector(): boolean;
begin
  return swap.near_seg = SegA;
end;

function flip(v: value_t): value_t;
begin
  return (v + 2) % 4;
end;

function other_entry(e: entry_t): entry_t;
begin
  return 1 - e;
end;

-- near port

function near_busy(id: id_t): boolean;
begin
  for i: slot_t do
    if i < near_count & near_queue[i].id = id then return true; end;
  end;
  return false;
end;

procedure near_send(id: id_t; op: near_op_t; l: line_t; d: value_t; v: boolean);
begin
  assert near_count < NEAR_QUEUE "near queue overflow";
  assert !near_busy(id) "second near request on one id";
  near_queue[near_count].id := id;
  near_queue[near_count].op := op;
  if op = NearVector then
    near_queue[near_count].vector := v;
  else
    near_queue[near_count].line := l;
    if op = NearWrite then near_queue[near_count].data := d; end;
  end;
  near_count := near_count + 1;
end;

procedure near_pop(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < near_count then
      near_queue[j] := near_queue[j + 1];
    end;
  end;
  near_count := near_count - 1;
  undefine near_queue[near_count];
end;

-- far link

procedure far_send(id: id_t; write: boolean; l: line_t; d: value_t);
begin
  assert far[id].state = FarNone "second far request on one id";
  far[id].write := write;
  far[id].line := l;
  if write then far[id].data := d; end;
  far[id].orphan := false;

  -- the transmit FIFO shows full until the flush is acknowledged
  if link_waiting then
    far[id].state := FarHeld;
  else
    far[id].state := FarAtFar;
  end;
end;

procedure far_clear(id: id_t);
begin
  far[id].state := FarNone;
  undefine far[id].write;
  undefine far[id].line;
  undefine far[id].data;
  undefine far[id].orphan;
end;

-- entries

procedure free_entry(e: entry_t);
begin
  entries[e].state := Free;
  undefine entries[e].cmd;
  undefine entries[e].seg;
  undefine entries[e].line;
  undefine entries[e].wdata;
  undefine entries[e].expect;
  undefine entries[e].swapped;
  undefine entries[e].senior;
  undefine entries[e].recorded;
end;

-- the mesh response frees the entry
procedure reply(e: entry_t; d: value_t);
begin
  if entries[e].cmd = Read then
    assert d = entries[e].expect "read did not return the last write";
  end;
  free_entry(e);
end;

-- a replay reads the vector again on its way to E4, and misses while
-- the tag cache does not hold the set
procedure replay(e: entry_t);
begin
  entries[e].state := Decide;
  if tag_held then
    entries[e].swapped := tag_swapped;
  else
    undefine entries[e].swapped;
  end;
end;

procedure wait(e: entry_t; st: entry_state_t);
begin
  entries[e].state := st;
  undefine entries[e].swapped;
end;

-- swap engine

procedure clear_buffer();
begin
  for s: seg_t do
    for l: line_t do
      undefine swap.buffer[s][l];
    end;
  end;
end;

procedure go_idle();
begin
  swap.state := Idle;
  swap_park := false;
  undefine swap.near_seg;
  undefine swap.vector;
  undefine swap.table_errors;
  clear_buffer();

  -- the first miss to the set after the swap fetches the table's vector
  if core_ready & !tag_held then
    tag_held := true;
    tag_swapped := table_swapped;
  end;
end;

procedure send_table_write();
begin
  swap.vector := VectorSent;
  near_send(SWAP_ID, NearVector, 0, 0, committed_vector());
end;

procedure tag_write();
begin
  tag_held := true;
  tag_swapped := committed_vector();
  swap.vector := VectorDone;
end;

-- segment whose lines leave through each port: write-out sends B near
-- and A far, a cancel sends each back to its own slot
function near_port_seg(): seg_t;
begin
  if swap.state = Cancel then return swap.near_seg; else return other_seg(swap.near_seg); end;
end;

function far_port_seg(): seg_t;
begin
  if swap.state = Cancel then return other_seg(swap.near_seg); else return swap.near_seg; end;
end;

function credits_free(): boolean;
begin
  return !near_busy(SWAP_ID) & far[SWAP_ID].state = FarNone;
end;

function no_buffer_reader(): boolean;
begin
  return !(exists e: entry_t do entries[e].state = BufWait end);
end;

function all_out_done(): boolean;
begin
  for s: seg_t do
    for l: line_t do
      if swap.buffer[s][l].out != OutDone then return false; end;
    end;
  end;
  return true;
end;

function copied_in(): boolean;
begin
  for s: seg_t do
    for l: line_t do
      if !swap.buffer[s][l].asked | !swap.buffer[s][l].present then return false; end;
    end;
  end;
  return true;
end;

-- a buffered write merges and marks the line, and a line whose
-- write-out or write-back is under way or done is written again
procedure buffer_write(s: seg_t; l: line_t; d: value_t);
begin
  swap.buffer[s][l].data := d;
  swap.buffer[s][l].written := true;
  swap.buffer[s][l].present := true;
  if swap.state != CopyIn then
    if swap.buffer[s][l].out = OutSent then
      swap.buffer[s][l].again := true;
    elsif swap.buffer[s][l].out = OutDone then
      swap.buffer[s][l].out := OutPending;
    end;
  end;
end;

procedure enter_cancel();
begin
  assert swap.state = CopyIn "swap cancelled after copy-in";
  swap.state := Cancel;
  for s: seg_t do
    for l: line_t do
      swap.buffer[s][l].again := false;
      if swap.buffer[s][l].written then
        swap.buffer[s][l].out := OutPending;
      else
        swap.buffer[s][l].out := OutDone;
      end;
    end;
  end;

  -- a read waiting for a line that will now never arrive goes back
  -- through the pipeline to the line's original slot
  for e: entry_t do
    if entries[e].state = BufWait then
      if !swap.buffer[entries[e].seg][entries[e].line].written then
        replay(e);
      end;
    end;
  end;
end;

-- write-out, rewrite or write-back of one line acknowledged
procedure line_acknowledged(s: seg_t; l: line_t; err: boolean);
begin
  if swap.buffer[s][l].out != OutSent then
    error "write response for a line not sent";
  end;
  if err | swap.buffer[s][l].again then
    swap.buffer[s][l].out := OutPending;
  else
    swap.buffer[s][l].out := OutDone;
  end;
  swap.buffer[s][l].again := false;
end;

-- copy-in data of a written line, or of a cancelled swap, is dropped
procedure copy_in_arrives(s: seg_t; l: line_t; d: value_t; err: boolean);
begin
  if swap.state = CopyIn then
    if !swap.buffer[s][l].asked then
      error "copy-in response for a line not asked";
    end;
    if err then
      enter_cancel();
    elsif !swap.buffer[s][l].written then
      swap.buffer[s][l].present := true;
      swap.buffer[s][l].data := d;
    end;
  elsif swap.state != Cancel then
    error "copy-in response that the swap engine does not expect";
  end;
end;

procedure near_response_to_swap(op: near_op_t; l: line_t; d: value_t; err: boolean);
begin
  switch op
  case NearRead:
    copy_in_arrives(swap.near_seg, l, d, err);
  case NearWrite:
    if swap.state = WriteOut | swap.state = Commit | swap.state = Cancel then
      line_acknowledged(near_port_seg(), l, err);
    else
      error "near write response that the swap engine does not expect";
    end;
  case NearVector:
    if swap.state = Commit & swap.vector = VectorSent then
      if err then
        swap.table_errors := swap.table_errors + 1;
        near_send(SWAP_ID, NearVector, 0, 0, committed_vector());
      elsif core_ready then
        -- the tag cache takes the new vector only once the table holds it
        tag_write();
      else
        swap.vector := VectorTable;
      end;
    else
      error "vector write response that the swap engine does not expect";
    end;
  end;
end;

procedure far_response_to_swap(write: boolean; l: line_t; d: value_t; err: boolean);
begin
  if !write then
    copy_in_arrives(other_seg(swap.near_seg), l, d, err);
  elsif swap.state = WriteOut | swap.state = Commit | swap.state = Cancel then
    line_acknowledged(far_port_seg(), l, err);
  else
    error "far write response that the swap engine does not expect";
  end;
end;

-- link flush

procedure start_flush();
begin
  link_waiting := true;
  flush_seq := (flush_seq + 1) % (FLUSHES + 1);
  marker_wire := true;
  marker_seq := flush_seq;
end;

-- An entry recorded at the hold holds off the admission until it is
-- freed, unless it is parked or waits behind an older request to its
-- line. Neither has sent anything, and an entry behind a parked one
-- would otherwise wait for the swap that waits for it.
function blocks_admission(e: entry_t): boolean;
begin
  return entries[e].state != Free & entries[e].recorded
         & entries[e].state != Parked
         & entries[e].state != WaitOlder;
end;

-- start

startstate
begin
  for e: entry_t do
    free_entry(e);
  end;
  for s: seg_t do
    for l: line_t do
      if s = SegA then golden[s][l] := 0; else golden[s][l] := 1; end;
    end;
  end;
  for l: line_t do
    near_mem[l] := 0;
    far_mem[l] := 1;
  end;
  table_swapped := false;
  tag_swapped := false;
  tag_held := true;
  near_count := 0;
  for id: id_t do
    far_clear(id);
  end;
  link_waiting := false;
  flush_seq := 0;
  marker_wire := false;
  acks.count := 0;
  core_ready := true;
  go_idle();
  requests := 0;
  swaps_named := 0;
  link_resets := 0;
  core_resets := 0;
  resets := 0;
  errors := 0;
end;

-- mesh requests, the vector read at E1 and the decision at E4

ruleset e: entry_t; c: cmd_t; s: seg_t; l: line_t do
  rule "mesh request accepted"
    core_ready & entries[e].state = Free & requests < MAX_REQUESTS
  ==>
  begin
    requests := requests + 1;
    entries[e].cmd := c;
    entries[e].seg := s;
    entries[e].line := l;
    entries[e].senior := entries[other_entry(e)].state = Free;
    if entries[other_entry(e)].state != Free then
      entries[other_entry(e)].senior := true;
    end;
    entries[e].recorded := false;
    if c = Write then
      golden[s][l] := flip(golden[s][l]);
      entries[e].wdata := golden[s][l];
    else
      entries[e].expect := golden[s][l];
    end;
    replay(e);
  end;
end;

ruleset e: entry_t do
  rule "E4 decision"
    entries[e].state = Decide
  ==>
  var
    s: seg_t;
    l: line_t;
    o: entry_t;
    p: port_t;
  begin
    s := entries[e].seg;
    l := entries[e].line;
    o := other_entry(e);

    if entries[o].state != Free & entries[o].seg = s & entries[o].line = l & !entries[e].senior then
      wait(e, WaitOlder);

    elsif swap.state = Hold | swap_park then
      wait(e, Parked);

    -- the lookup missed while a core reset had emptied the tag cache, and
    -- the set is cached again now
    elsif isundefined(entries[e].swapped) then
      replay(e);

    elsif swap.state = CopyIn | swap.state = WriteOut | swap.state = Commit
          | (swap.state = Cancel & swap.buffer[s][l].written) then
      if entries[e].cmd = Write then
        buffer_write(s, l, entries[e].wdata);
        reply(e, 0);
      elsif swap.buffer[s][l].present then
        reply(e, swap.buffer[s][l].data);
      else
        wait(e, BufWait);
      end;

    else
      -- ownership: only a slot that holds the segment's current data
      p := port_of(s, entries[e].swapped);
      assert p = port_of(s, tag_swapped) "request sent to a slot that lost its segment";
      assert swap.state = Idle | swap.state = Hold | swap.state = Cancel "request sent to a slot under swap";
      if p = Near then
        if entries[e].cmd = Write then
          near_send(e, NearWrite, l, entries[e].wdata, false);
        else
          near_send(e, NearRead, l, 0, false);
        end;
        wait(e, NearWait);
      else
        far_send(e, entries[e].cmd = Write, l, entries[e].wdata);
        wait(e, FarWait);
      end;
    end;
  end;

  -- the wait is for the older entry only, so a younger entry to the
  -- same line allocated meanwhile does not hold it
  rule "older entry freed"
    entries[e].state = WaitOlder
    & (entries[e].senior
       | entries[other_entry(e)].state = Free
       | entries[other_entry(e)].seg != entries[e].seg
       | entries[other_entry(e)].line != entries[e].line)
  ==>
  begin
    replay(e);
  end;

  -- a request parked at one hold and still parked when the next
  -- candidate is named is recorded by that hold, and replays at its
  -- admission like the others
  rule "parked request replays"
    entries[e].state = Parked & swap.state != Hold & !swap_park
  ==>
  begin
    replay(e);
  end;

  rule "buffered read gets its line"
    entries[e].state = BufWait & swap.buffer[entries[e].seg][entries[e].line].present
  ==>
  begin
    reply(e, swap.buffer[entries[e].seg][entries[e].line].data);
  end;
end;

-- near memory carries out a request and answers it

function near_in_order(i: slot_t): boolean;
begin
  return !(exists j: slot_t do
             j < i & near_queue[j].op != NearVector & near_queue[i].op != NearVector
             & near_queue[j].line = near_queue[i].line
           end);
end;

ruleset i: slot_t do
  rule "near memory answers"
    i < near_count & near_in_order(i)
  ==>
  var
    id: id_t;
    op: near_op_t;
    l: line_t;
    d: value_t;
  begin
    id := near_queue[i].id;
    op := near_queue[i].op;
    d := 0;
    l := 0;
    if op != NearVector then l := near_queue[i].line; end;
    switch op
    case NearRead:
      d := near_mem[l];
    case NearWrite:
      near_mem[l] := near_queue[i].data;
    case NearVector:
      table_swapped := near_queue[i].vector;
    end;
    near_pop(i);

    if id = SWAP_ID then
      near_response_to_swap(op, l, d, false);
    else
      if entries[id].state != NearWait then
        error "near response that no entry expects";
      end;
      reply(id, d);
    end;
  end;
end;

-- a write answered with an error may have been carried out or not
ruleset i: slot_t; done: boolean do
  rule "near memory answers the swap engine with an error"
    i < near_count & near_queue[i].id = SWAP_ID & errors < MAX_ERRORS
    & (!done | (near_queue[i].op != NearRead & near_in_order(i)))
  ==>
  var
    op: near_op_t;
    l: line_t;
  begin
    errors := errors + 1;
    op := near_queue[i].op;
    l := 0;
    if op != NearVector then l := near_queue[i].line; end;
    if done then
      if op = NearWrite then
        near_mem[l] := near_queue[i].data;
      else
        table_swapped := near_queue[i].vector;
      end;
    end;
    near_pop(i);
    near_response_to_swap(op, l, 0, true);
  end;
end;

-- a far response sent while the block waits for the flush
-- acknowledgement is discarded, so the request stays outstanding there

ruleset id: id_t do
  rule "far side answers"
    far[id].state = FarAtFar
  ==>
  var
    write: boolean;
    l: line_t;
    d: value_t;
  begin
    write := far[id].write;
    l := far[id].line;
    d := 0;
    if write then
      far_mem[l] := far[id].data;
    else
      d := far_mem[l];
    end;

    if far[id].orphan then
      far_clear(id);
    elsif link_waiting then
      far[id].state := FarHeld;
    else
      far_clear(id);
      if id = SWAP_ID then
        far_response_to_swap(write, l, d, false);
      else
        if entries[id].state != FarWait then
          error "far response that no entry expects";
        end;
        reply(id, d);
      end;
    end;
  end;
end;

ruleset id: id_t; done: boolean do
  rule "far side answers the swap engine with an error"
    id = SWAP_ID & far[id].state = FarAtFar & !far[id].orphan & !link_waiting
    & errors < MAX_ERRORS & (!done | far[id].write)
  ==>
  var
    write: boolean;
    l: line_t;
  begin
    errors := errors + 1;
    write := far[id].write;
    l := far[id].line;
    if done then far_mem[l] := far[id].data; end;
    far_clear(id);
    far_response_to_swap(write, l, 0, true);
  end;
end;

-- the far side drops every request it has not carried out and every
-- response it has not sent, then acknowledges
rule "far side receives the flush marker"
  marker_wire
==>
begin
  marker_wire := false;
  for id: id_t do
    if far[id].state = FarAtFar then
      if far[id].orphan then
        far_clear(id);
      else
        far[id].state := FarHeld;
      end;
    end;
  end;
  assert acks.count < FLUSHES "acknowledgement queue overflow";
  acks.seq[acks.count] := marker_seq;
  acks.count := acks.count + 1;
  undefine marker_seq;
end;

rule "block receives an acknowledgement"
  acks.count > 0
==>
var
  seq: flush_t;
begin
  seq := acks.seq[0];
  for i: 0..FLUSHES-1 do
    if i + 1 < acks.count then acks.seq[i] := acks.seq[i + 1]; end;
  end;
  acks.count := acks.count - 1;
  undefine acks.seq[acks.count];

  if !link_waiting then
    error "acknowledgement while the link is up";
  end;

  -- an acknowledgement of an earlier flush is dropped
  if seq = flush_seq then
    link_waiting := false;
    for id: id_t do
      if far[id].state = FarHeld then
        if id = SWAP_ID & !far[id].write & swap.state = Cancel then
          -- copy-in read of a cancelled swap, not sent again
          far_clear(id);
        else
          far[id].state := FarAtFar;
        end;
      end;
    end;
  end;
end;

-- swap engine

rule "candidate named"
  swap.state = Idle & core_ready & swaps_named < MAX_SWAPS
==>
begin
  swaps_named := swaps_named + 1;
  swap.state := Hold;
  swap.near_seg := near_seg_of(tag_swapped);
  for e: entry_t do
    if entries[e].state != Free then entries[e].recorded := true; end;
  end;
end;

rule "swap admitted"
  swap.state = Hold
  & !(exists e: entry_t do blocks_admission(e) end)
  & credits_free()
==>
begin
  swap.state := CopyIn;
  swap.table_errors := 0;
  for s: seg_t do
    for l: line_t do
      swap.buffer[s][l].asked := false;
      swap.buffer[s][l].present := false;
      swap.buffer[s][l].written := false;
    end;
  end;
end;

rule "copy-in near read"
  swap.state = CopyIn & !near_busy(SWAP_ID)
  & exists l: line_t do !swap.buffer[swap.near_seg][l].asked end
==>
var
  done: boolean;
begin
  done := false;
  for l: line_t do
    if !done & !swap.buffer[swap.near_seg][l].asked then
      done := true;
      swap.buffer[swap.near_seg][l].asked := true;
      near_send(SWAP_ID, NearRead, l, 0, false);
    end;
  end;
end;

rule "copy-in far read"
  swap.state = CopyIn & far[SWAP_ID].state = FarNone
  & exists l: line_t do !swap.buffer[other_seg(swap.near_seg)][l].asked end
==>
var
  done: boolean;
begin
  done := false;
  for l: line_t do
    if !done & !swap.buffer[other_seg(swap.near_seg)][l].asked then
      done := true;
      swap.buffer[other_seg(swap.near_seg)][l].asked := true;
      far_send(SWAP_ID, false, l, 0);
    end;
  end;
end;

-- the commit read of the vector is made here, before the first
-- write-out, because a cancel after it could not restore the slots
rule "copy-in done, vector correct"
  swap.state = CopyIn & credits_free() & copied_in()
==>
begin
  swap.state := WriteOut;
  for s: seg_t do
    for l: line_t do
      -- write-out overwrites the slots that the lines came from, so from
      -- here on every line counts as written
      swap.buffer[s][l].written := true;
      swap.buffer[s][l].out := OutPending;
      swap.buffer[s][l].again := false;
    end;
  end;
end;

rule "copy-in done, vector uncorrectable"
  swap.state = CopyIn & credits_free() & copied_in() & errors < MAX_ERRORS
==>
begin
  errors := errors + 1;
  enter_cancel();
end;

rule "near write of a buffer line"
  (swap.state = WriteOut | swap.state = Commit | swap.state = Cancel)
  & !near_busy(SWAP_ID)
  & exists l: line_t do swap.buffer[near_port_seg()][l].out = OutPending end
==>
var
  s: seg_t;
  done: boolean;
begin
  s := near_port_seg();
  done := false;
  for l: line_t do
    if !done & swap.buffer[s][l].out = OutPending then
      done := true;
      swap.buffer[s][l].out := OutSent;
      near_send(SWAP_ID, NearWrite, l, swap.buffer[s][l].data, false);
    end;
  end;
end;

rule "far write of a buffer line"
  (swap.state = WriteOut | swap.state = Commit | swap.state = Cancel)
  & far[SWAP_ID].state = FarNone
  & exists l: line_t do swap.buffer[far_port_seg()][l].out = OutPending end
==>
var
  s: seg_t;
  done: boolean;
begin
  s := far_port_seg();
  done := false;
  for l: line_t do
    if !done & swap.buffer[s][l].out = OutPending then
      done := true;
      swap.buffer[s][l].out := OutSent;
      far_send(SWAP_ID, true, l, swap.buffer[s][l].data);
    end;
  end;
end;

rule "write-out acknowledged, commit"
  swap.state = WriteOut & all_out_done() & credits_free()
==>
begin
  swap.state := Commit;
  send_table_write();
end;

rule "remap table write sent again after a core reset"
  swap.state = Commit & swap.vector = VectorPending & !near_busy(SWAP_ID)
==>
begin
  send_table_write();
end;

function old_vector_reader(): boolean;
begin
  return tag_held
         & exists e: entry_t do
             entries[e].state = Decide & !isundefined(entries[e].swapped)
             & entries[e].swapped != tag_swapped
           end;
end;

-- requests that read the old vector must leave E4 before the release
rule "swap released"
  swap.state = Commit & swap.vector = VectorDone & all_out_done() & credits_free()
  & no_buffer_reader()
  & !old_vector_reader()
==>
begin
  go_idle();
end;

rule "cancel write-back done"
  swap.state = Cancel & all_out_done() & credits_free() & no_buffer_reader()
==>
begin
  go_idle();
end;

-- resets

rule "link reset"
  link_resets < MAX_LINK_RESETS & resets < MAX_RESETS
==>
begin
  link_resets := link_resets + 1;
  resets := resets + 1;
  start_flush();
  if swap.state = CopyIn then
    enter_cancel();
  end;
end;

rule "core reset"
  core_resets < MAX_CORE_RESETS & resets < MAX_RESETS
==>
begin
  core_resets := core_resets + 1;
  resets := resets + 1;

  -- mesh requests are dropped without an answer, so a write that never
  -- reached memory is taken back, and a far write that the far side may
  -- still carry out leaves its line with either value
  if core_ready then
    for s: seg_t do
      for l: line_t do
        unsure[s][l] := false;
      end;
    end;
  end;
  for e: entry_t do
    if entries[e].state != Free & entries[e].cmd = Write then
      if entries[e].state = FarWait then
        unsure[entries[e].seg][entries[e].line] := true;
      else
        golden[entries[e].seg][entries[e].line] := flip(golden[entries[e].seg][entries[e].line]);
      end;
    end;
    free_entry(e);
  end;

  -- the HBM controller drops this port's requests and responses
  for i: slot_t do
    undefine near_queue[i];
  end;
  near_count := 0;

  -- requests already at the far side have no owner now
  for id: id_t do
    if far[id].state = FarAtFar then
      far[id].orphan := true;
    else
      far_clear(id);
    end;
  end;

  -- the tag cache is initialized
  core_ready := false;
  tag_held := false;
  undefine tag_swapped;

  -- the engine's record survives, a swap in hold is dropped and one in
  -- copy-in is cancelled
  if swap.state = Hold then
    go_idle();
  elsif swap.state = CopyIn then
    enter_cancel();
  end;

  -- every write that the engine had sent is lost with its answer
  if swap.state != Idle then
    swap_park := true;
    for l: line_t do
      if swap.buffer[near_port_seg()][l].out = OutSent then
        swap.buffer[near_port_seg()][l].out := OutPending;
        swap.buffer[near_port_seg()][l].again := false;
      end;
      if swap.buffer[far_port_seg()][l].out = OutSent then
        swap.buffer[far_port_seg()][l].out := OutPending;
        swap.buffer[far_port_seg()][l].again := false;
      end;
    end;
    if swap.state = Commit & swap.vector = VectorSent then
      swap.vector := VectorPending;
    end;
  end;

  start_flush();
end;

-- where a line's data is while the engine holds a swap
function line_value(s: seg_t; l: line_t): value_t;
begin
  if swap.state = WriteOut | swap.state = Commit
     | (swap.state = Cancel & swap.buffer[s][l].written) then
    return swap.buffer[s][l].data;
  end;
  return mem_value(s, l, table_swapped);
end;

-- the initialization walk ends, taken here with the flush
rule "core ready after reset"
  !core_ready & !link_waiting
==>
var
  v: value_t;
begin
  for id: id_t do
    assert far[id].state = FarNone | !far[id].orphan "far request outlived the flush";
  end;

  -- every line holds the last write answered before the reset, or a
  -- write outstanding at it
  for s: seg_t do
    for l: line_t do
      v := line_value(s, l);
      if unsure[s][l] then
        assert v % 2 = golden[s][l] % 2 "line holds the other segment's data after a core reset";
      else
        assert v = golden[s][l] "line lost across a core reset";
      end;
      golden[s][l] := v;
      undefine unsure[s][l];
    end;
  end;

  core_ready := true;
  if swap.state = Idle then
    tag_held := true;
    tag_swapped := table_swapped;
  elsif swap.state = Commit & swap.vector = VectorTable then
    tag_write();
  end;
end;

-- every path ends here, so a state with nothing to do that is not
-- quiescent is reported as a deadlock
function quiescent(): boolean;
begin
  return core_ready & swap.state = Idle & !link_waiting & near_count = 0
         & forall e: entry_t do entries[e].state = Free end
         & forall id: id_t do far[id].state = FarNone end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- checks

invariant "tag cache matches the remap table outside a swap"
  (core_ready & swap.state = Idle & near_count = 0) -> (tag_held & tag_swapped = table_swapped);

invariant "data never lost"
  quiescent()
  -> forall s: seg_t do forall l: line_t do
       mem_value(s, l, table_swapped) = golden[s][l]
     end end;

-- requests are sent to the far side only after the newest marker
invariant "no marker on the wire while the link is up"
  !link_waiting -> !marker_wire;

invariant "request waits in the buffer only while a swap holds it"
  (exists e: entry_t do entries[e].state = BufWait end)
  -> (swap.state = CopyIn | swap.state = WriteOut | swap.state = Commit | swap.state = Cancel);

invariant "tag cache keeps the old vector until the table write is answered without error"
  (tag_held
   & (swap.state = Hold | swap.state = CopyIn | swap.state = WriteOut | swap.state = Cancel
      | (swap.state = Commit & (swap.vector = VectorPending | swap.vector = VectorSent))))
  -> near_seg_of(tag_swapped) = swap.near_seg;

invariant "committed vector is in the remap table"
  (swap.state = Commit & (swap.vector = VectorTable | swap.vector = VectorDone))
  -> (table_swapped = committed_vector() & (tag_held -> tag_swapped = table_swapped));

-- no request to the set leaves E4 between a core reset and the swap's end
invariant "swap's set parked after a core reset"
  swap_park
  -> forall e: entry_t do
       entries[e].state = Free | entries[e].state = Decide
       | entries[e].state = WaitOlder | entries[e].state = Parked
     end;

liveness "quiescence stays reachable" quiescent();

-- a table write answered with an error, at the base bounds, or with two
-- in a row, at the bounds of messages_table
cover "table write answered without error after MAX_ERRORS error answers"
  swap.state = Commit & swap.vector = VectorDone & swap.table_errors = MAX_ERRORS;

-- requests behind a parked one, at the admission and at a cancel
cover "hold with a recorded request behind a parked one"
  swap.state = Hold
  & exists e: entry_t do
      entries[e].state = WaitOlder & !entries[e].senior & entries[e].recorded
      & entries[other_entry(e)].state = Parked
    end;

cover "cancel with a request behind a parked one"
  swap.state = Cancel
  & exists e: entry_t do
      entries[e].state = WaitOlder & !entries[e].senior & entries[other_entry(e)].state = Parked
    end;

-- a swap that a core reset cut, in each phase that it survives
cover "write-out sent again after a core reset"
  swap_park & swap.state = WriteOut & core_ready;

cover "remap table write sent again after a core reset"
  swap_park & swap.state = Commit & swap.vector = VectorPending;

cover "release after a core reset"
  swap_park & swap.state = Commit & swap.vector = VectorDone;

cover "copy-in cancelled by a core reset"
  swap_park & swap.state = Cancel & core_ready;

cover "request parked after a core reset"
  swap_park & exists e: entry_t do entries[e].state = Parked end;
