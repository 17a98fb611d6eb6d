const
  ENTRIES: 2;
  WAYS: 2;
  SETS: 3;
  STAGES: 4;
  -- bounds of one run
  MAX_REQUESTS: 4;
  MAX_SWAPS: 2;
  MAX_CANCELS: 1;
  MAX_TABLE_ERRORS: 1;
  MAX_CORE_RESETS: 1;

type
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;

  -- set 0 is the one swapped, sets 1 and 2 share its index and only
  -- bring misses, fills and evictions
  set_t: 0..SETS-1;
  stage_t: 0..STAGES-1;
  seg_t: enum {SegA, SegB};
  port_t: enum {Near, Far};
  cmd_t: enum {Read, Write};

  -- segment A data is even and segment B data is odd, and every write
  -- flips bit 1
  value_t: 0..3;

  -- mesh input at an accepting edge: nothing, set 0 read or write of A
  -- or B, or a read of set 1 or set 2
  choice_t: 0..6;

  entry_state_t: enum {Free, Pipe, WaitFill, WaitOlder, Parked, Replay,
                       NearWait, FarWait, BufWait, Reply};

  entry_rec: record
    state: entry_state_t;
    cmd: cmd_t;
    set: set_t;
    seg: seg_t;
    port: port_t;
    wdata: value_t;
    expect: value_t;
    rdata: value_t;
    senior: boolean;
    recorded: boolean;
  end;

  -- vector of set 0 is one bit, true once A and B have traded slots
  way_rec: record
    valid: boolean;
    tag: set_t;
    swapped: boolean;
    pin: boolean;
  end;

  -- what a request carries from its E1 read to E4
  stage_rec: record
    valid: boolean;
    entry: entry_t;
    hit: boolean;
    way: way_t;
    swapped: boolean;
  end;

  fetch_state_t: enum {FetchNone, FetchSent, FetchBack};

  fetch_rec: record
    state: fetch_state_t;
    swapped: boolean;
    behind: boolean;
  end;

  swap_state_t: enum {Idle, Hold, CopyIn, WriteOut, Commit, Cancel};
  through_t: enum {ThroughSent, ThroughDone};

  buffer_rec: record
    present: boolean;
    written: boolean;
    dirty: boolean;
    data: value_t;
  end;

  swap_rec: record
    state: swap_state_t;
    way: way_t;
    tag_written: boolean;
    through: through_t;
    table_errors: 0..MAX_TABLE_ERRORS;
    buffer: array [seg_t] of buffer_rec;
  end;

var
  read_edge: boolean;
  ways: array [way_t] of way_rec;
  round_robin: way_t;
  table_swapped: boolean;
  home_swapped: boolean;
  fetch: array [set_t] of fetch_rec;
  stage: array [stage_t] of stage_rec;
  entries: array [entry_t] of entry_rec;

  golden: array [seg_t] of value_t;
  near_mem: value_t;
  far_mem: value_t;

  swap: swap_rec;
  want: boolean;
  walking: boolean;
  reset_park: boolean;
  requests: 0..MAX_REQUESTS;
  swaps: 0..MAX_SWAPS;
  cancels: 0..MAX_CANCELS;
  core_resets: 0..MAX_CORE_RESETS;

-- locations

function far_seg_of(swapped: boolean): seg_t;
begin
  if swapped then return SegA; else return SegB; end;
end;

function port_of(s: seg_t; swapped: boolean): port_t;
begin
  if s = far_seg_of(swapped) then return Far; else return Near; end;
end;

function read_mem(p: port_t): value_t;
begin
  if p = Near then return near_mem; else return far_mem; end;
end;

procedure write_mem(p: port_t; v: value_t);
begin
  if p = Near then near_mem := v; else far_mem := v; end;
end;

function flip(v: value_t): value_t;
begin
  return (v + 2) % 4;
end;

function other_entry(e: entry_t): entry_t;
begin
  return 1 - e;
end;

function choice_set(m: choice_t): set_t;
begin
  if m = 5 then return 1; elsif m = 6 then return 2; else return 0; end;
end;

function choice_seg(m: choice_t): seg_t;
begin
  if m = 1 | m = 2 then return SegA; else return SegB; end;
end;

function choice_cmd(m: choice_t): cmd_t;
begin
  if m = 2 | m = 4 then return Write; else return Read; end;
end;

function same_line(e: entry_t; o: entry_t): boolean;
begin
  if entries[o].state = Free | entries[e].set != entries[o].set then return false; end;
  if entries[e].set != 0 then return true; end;
  return entries[e].seg = entries[o].seg;
end;

function redirected(s: seg_t): boolean;
begin
  return swap.state = CopyIn | swap.state = WriteOut | swap.state = Commit
         | (swap.state = Cancel & swap.buffer[s].written);
end;

-- entries

procedure free_entry(e: entry_t);
begin
  entries[e].state := Free;
  undefine entries[e].cmd;
  undefine entries[e].set;
  undefine entries[e].seg;
  undefine entries[e].port;
  undefine entries[e].wdata;
  undefine entries[e].expect;
  undefine entries[e].rdata;
  undefine entries[e].senior;
  undefine entries[e].recorded;
end;

procedure clear_stage(k: stage_t);
begin
  stage[k].valid := false;
  undefine stage[k].entry;
  undefine stage[k].hit;
  undefine stage[k].way;
  undefine stage[k].swapped;
end;

procedure reply(e: entry_t; d: value_t);
begin
  entries[e].state := Reply;
  if entries[e].cmd = Read then entries[e].rdata := d; end;
end;

-- swap engine

procedure clear_buffer();
begin
  for s: seg_t do
    undefine swap.buffer[s];
  end;
end;

function no_buffer_reader(): boolean;
begin
  return !(exists e: entry_t do entries[e].state = BufWait end);
end;

procedure go_idle();
begin
  for e: entry_t do
    assert entries[e].state != BufWait "request left waiting in the buffer";
  end;
  ways[swap.way].pin := false;
  swap.state := Idle;
  reset_park := false;
  undefine swap.way;
  undefine swap.tag_written;
  undefine swap.through;
  undefine swap.table_errors;
  clear_buffer();
end;

procedure enter_cancel();
begin
  swap.state := Cancel;
  for s: seg_t do
    swap.buffer[s].dirty := swap.buffer[s].written;
  end;

  -- a read waiting for a line that will never arrive is replayed
  for e: entry_t do
    if entries[e].state = BufWait then
      if !swap.buffer[entries[e].seg].written then
        entries[e].state := Replay;
      end;
    end;
  end;
end;

-- E4

procedure decide(k: stage_t; filling: boolean; fill_set: set_t; victim: way_t);
var
  e: entry_t;
  o: entry_t;
  s: set_t;
  g: seg_t;
  p: port_t;
begin
  e := stage[k].entry;
  o := other_entry(e);
  s := entries[e].set;
  if s = 0 then g := entries[e].seg; end;

  if same_line(e, o) & !entries[e].senior then
    entries[e].state := WaitOlder;

  -- after a core reset the swap's set parks on a miss too, so no fetch
  -- can bring the old vector back into the tag cache
  elsif s = 0 & reset_park then
    entries[e].state := Parked;

  elsif !stage[k].hit then
    -- a miss whose fill is written at this very edge would miss the
    -- fill's wake-up, so it replays at once
    if filling & fill_set = s then
      entries[e].state := Replay;
    else
      if fetch[s].state = FetchNone then
        fetch[s].state := FetchSent;
        fetch[s].behind := s = 0 & swap.state = Commit & swap.through = ThroughSent;
      end;
      entries[e].state := WaitFill;
    end;

  elsif s = 0 & swap.state = Hold then
    entries[e].state := Parked;

  elsif s = 0 & redirected(g) then
    if entries[e].cmd = Write then
      swap.buffer[g].data := entries[e].wdata;
      swap.buffer[g].written := true;
      swap.buffer[g].present := true;
      if swap.state != CopyIn then swap.buffer[g].dirty := true; end;
      reply(e, 0);
    elsif swap.buffer[g].present then
      reply(e, swap.buffer[g].data);
    else
      entries[e].state := BufWait;
    end;

  elsif s = 0 then
    -- ownership: only a slot that holds the segment's current data
    p := port_of(g, stage[k].swapped);
    assert p = port_of(g, home_swapped) "request sent to a slot that lost its segment";
    assert swap.state = Idle | swap.state = Hold | swap.state = Cancel "request sent to a slot under swap";
    entries[e].port := p;
    if p = Near then entries[e].state := NearWait; else entries[e].state := FarWait; end;

    -- candidate named by a hit on the far segment, unless a fill has
    -- written its way since the E1 read or writes it at this edge
    if want & swap.state = Idle & g = far_seg_of(stage[k].swapped)
       & ways[stage[k].way].valid & ways[stage[k].way].tag = 0
       & !(filling & victim = stage[k].way) then
      want := false;
      swaps := swaps + 1;
      swap.state := Hold;
      swap.way := stage[k].way;
      ways[stage[k].way].pin := true;
      for x: entry_t do
        if entries[x].state != Free then entries[x].recorded := true; end;
      end;
    end;

  else
    entries[e].port := Near;
    entries[e].state := NearWait;
  end;
end;

-- An entry recorded at the hold holds off the admission until it is
-- freed, unless it is parked or waits behind an older request to its
-- line, which has sent nothing.
function blocks_admission(e: entry_t): boolean;
begin
  return entries[e].state != Free & entries[e].recorded
         & entries[e].state != Parked
         & entries[e].state != WaitOlder;
end;

-- start

startstate
begin
  read_edge := false;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].swapped;
    ways[w].pin := false;
  end;
  round_robin := 0;
  table_swapped := false;
  home_swapped := false;
  for s: set_t do
    fetch[s].state := FetchNone;
    undefine fetch[s].swapped;
    undefine fetch[s].behind;
  end;
  for k: stage_t do
    clear_stage(k);
  end;
  for e: entry_t do
    free_entry(e);
  end;
  golden[SegA] := 0;
  golden[SegB] := 1;
  near_mem := 0;
  far_mem := 1;
  swap.state := Idle;
  undefine swap.way;
  undefine swap.tag_written;
  undefine swap.through;
  undefine swap.table_errors;
  clear_buffer();
  want := false;
  walking := false;
  reset_park := false;
  requests := 0;
  swaps := 0;
  cancels := 0;
  core_resets := 0;
end;

-- clock

-- the commit's tag write waits for the table write's answer without error
function commit_tag_write_due(): boolean;
begin
  return swap.state = Commit & !swap.tag_written & swap.through = ThroughDone & !walking;
end;

-- edges on which nothing changes but the slot are left out, except the
-- one that brings the next accepting edge
function pipeline_busy(): boolean;
begin
  return (exists k: stage_t do stage[k].valid end)
         | (exists e: entry_t do entries[e].state = Replay end)
         | (exists s: set_t do fetch[s].state = FetchBack end)
         | commit_tag_write_due();
end;

function can_accept(): boolean;
begin
  return !read_edge & !walking & requests < MAX_REQUESTS
         & !(exists e: entry_t do entries[e].state = Replay end)
         & (exists e: entry_t do entries[e].state = Free end);
end;

ruleset m: choice_t do
  rule "clock edge"
    (m = 0 & (pipeline_busy() | read_edge)) | (m != 0 & can_accept())
  ==>
  var
    fill_set: set_t;
    filling: boolean;
    victim: way_t;
    wake: array [entry_t] of boolean;
    chosen: boolean;
    e: entry_t;
  begin
    if read_edge then
      -- E1 tag read and E3
      stage[3] := stage[2];
      clear_stage(2);
      if stage[0].valid then
        stage[1].valid := true;
        stage[1].entry := stage[0].entry;
        stage[1].hit := false;
        for w: way_t do
          if ways[w].valid & ways[w].tag = entries[stage[0].entry].set & !stage[1].hit then
            stage[1].hit := true;
            stage[1].way := w;
            if ways[w].tag = 0 then stage[1].swapped := ways[w].swapped; end;
          end;
        end;
      end;
      clear_stage(0);

    else
      -- fill waiting for this write slot, seen before the edge
      filling := false;
      fill_set := 0;
      victim := 0;
      for s: set_t do
        if !filling & fetch[s].state = FetchBack then
          filling := true;
          fill_set := s;
        end;
      end;
      if commit_tag_write_due() then filling := false; end;
      for x: entry_t do
        wake[x] := filling & entries[x].state = WaitFill & entries[x].set = fill_set;
      end;

      -- fill victim: the way holding the set, else an invalid way, else
      -- round-robin among the unpinned ones
      if filling then
        chosen := false;
        for w: way_t do
          if !chosen & ways[w].valid & ways[w].tag = fill_set then
            chosen := true;
            victim := w;
          end;
        end;
        for w: way_t do
          if !chosen & !ways[w].valid & !ways[w].pin then
            chosen := true;
            victim := w;
          end;
        end;
        if !chosen then
          if ways[round_robin].pin then
            victim := 1 - round_robin;
          else
            victim := round_robin;
          end;
          round_robin := 1 - victim;
        end;
      end;

      -- E4
      if stage[3].valid then
        decide(3, filling, fill_set, victim);
      end;
      clear_stage(3);

      -- tag write: the commit first, else one fill
      if commit_tag_write_due() then
        ways[swap.way].valid := true;
        ways[swap.way].tag := 0;
        ways[swap.way].swapped := home_swapped;
        swap.tag_written := true;
      elsif filling then
        ways[victim].valid := true;
        ways[victim].tag := fill_set;
        if fill_set = 0 then
          ways[victim].swapped := fetch[fill_set].swapped;
        else
          undefine ways[victim].swapped;
        end;
        fetch[fill_set].state := FetchNone;
        undefine fetch[fill_set].swapped;
        undefine fetch[fill_set].behind;
        for x: entry_t do
          if wake[x] then entries[x].state := Replay; end;
        end;
      end;

      -- E2
      stage[2] := stage[1];
      clear_stage(1);

      -- E0: a replay first, else a mesh request
      chosen := false;
      for x: entry_t do
        if !chosen & entries[x].state = Replay
           & (entries[x].senior | entries[other_entry(x)].state != Replay) then
          chosen := true;
          e := x;
        end;
      end;
      if !chosen & m != 0 then
        requests := requests + 1;
        for x: entry_t do
          if !chosen & entries[x].state = Free then
            chosen := true;
            e := x;
            entries[e].cmd := choice_cmd(m);
            entries[e].set := choice_set(m);
            entries[e].senior := entries[other_entry(e)].state = Free;
            if entries[other_entry(e)].state != Free then
              entries[other_entry(e)].senior := true;
            end;
            entries[e].recorded := false;
            if choice_set(m) = 0 then
              entries[e].seg := choice_seg(m);
              if choice_cmd(m) = Write then
                golden[choice_seg(m)] := flip(golden[choice_seg(m)]);
                entries[e].wdata := golden[choice_seg(m)];
              else
                entries[e].expect := golden[choice_seg(m)];
              end;
            end;
          end;
        end;
      end;
      if chosen then
        entries[e].state := Pipe;
        stage[0].valid := true;
        stage[0].entry := e;
      end;
    end;

    read_edge := !read_edge;
  end;
end;

-- tracker wake-ups

ruleset e: entry_t do
  rule "older entry freed"
    entries[e].state = WaitOlder
    & (entries[e].senior | !same_line(e, other_entry(e)))
  ==>
  begin
    entries[e].state := Replay;
  end;

  rule "parked request released"
    entries[e].state = Parked & swap.state != Hold & !reset_park
  ==>
  begin
    entries[e].state := Replay;
  end;

  rule "buffered read gets its line"
    entries[e].state = BufWait & swap.buffer[entries[e].seg].present
  ==>
  begin
    reply(e, swap.buffer[entries[e].seg].data);
  end;

  rule "port completes"
    entries[e].state = NearWait | entries[e].state = FarWait
  ==>
  begin
    if entries[e].set = 0 then
      if entries[e].cmd = Write then
        write_mem(entries[e].port, entries[e].wdata);
        reply(e, 0);
      else
        reply(e, read_mem(entries[e].port));
      end;
    else
      reply(e, 0);
    end;
  end;

  rule "mesh response"
    entries[e].state = Reply
  ==>
  begin
    if entries[e].set = 0 & entries[e].cmd = Read then
      assert entries[e].rdata = entries[e].expect "read did not return the last write";
    end;
    free_entry(e);
  end;
end;

-- vector fetch from the remap table

ruleset s: set_t do
  rule "vector fetch returns"
    fetch[s].state = FetchSent & !(fetch[s].behind & swap.through = ThroughSent)
  ==>
  begin
    fetch[s].state := FetchBack;
    if s = 0 then fetch[s].swapped := table_swapped; end;
    undefine fetch[s].behind;
  end;
end;

-- swap engine

rule "counters name a candidate"
  !want & swaps < MAX_SWAPS & swap.state = Idle
==>
begin
  want := true;
end;

rule "swap admitted"
  swap.state = Hold
  & !(exists e: entry_t do blocks_admission(e) end)
==>
begin
  swap.state := CopyIn;
  for s: seg_t do
    swap.buffer[s].present := false;
    swap.buffer[s].written := false;
    swap.buffer[s].dirty := false;
    undefine swap.buffer[s].data;
  end;
end;

ruleset s: seg_t do
  rule "copy-in line arrives"
    swap.state = CopyIn & !swap.buffer[s].present
  ==>
  begin
    swap.buffer[s].present := true;
    swap.buffer[s].data := read_mem(port_of(s, home_swapped));
  end;

  rule "write-out line acknowledged"
    (swap.state = WriteOut | swap.state = Commit) & swap.buffer[s].dirty
  ==>
  begin
    -- to the segment's new slot, which becomes its home at the commit
    if swap.state = WriteOut then
      write_mem(port_of(s, !home_swapped), swap.buffer[s].data);
    else
      write_mem(port_of(s, home_swapped), swap.buffer[s].data);
    end;
    swap.buffer[s].dirty := false;
  end;

  rule "cancel write-back acknowledged"
    swap.state = Cancel & swap.buffer[s].dirty
  ==>
  begin
    write_mem(port_of(s, home_swapped), swap.buffer[s].data);
    swap.buffer[s].dirty := false;
  end;
end;

rule "copy-in done"
  swap.state = CopyIn & swap.buffer[SegA].present & swap.buffer[SegB].present
==>
begin
  swap.state := WriteOut;
  for s: seg_t do
    swap.buffer[s].dirty := true;
  end;
end;

rule "copy-in cancelled"
  swap.state = CopyIn & cancels < MAX_CANCELS
==>
begin
  cancels := cancels + 1;
  enter_cancel();
end;

rule "write-out done"
  swap.state = WriteOut & !swap.buffer[SegA].dirty & !swap.buffer[SegB].dirty
==>
begin
  swap.state := Commit;
  swap.tag_written := false;
  swap.through := ThroughSent;
  swap.table_errors := 0;
  home_swapped := !home_swapped;
end;

rule "remap table write-through acknowledged"
  swap.state = Commit & swap.through = ThroughSent
==>
begin
  table_swapped := home_swapped;
  swap.through := ThroughDone;
end;

-- the write is sent again, whether or not the failed one was carried out
ruleset done: boolean do
  rule "remap table write-through answered with an error"
    swap.state = Commit & swap.through = ThroughSent & swap.table_errors < MAX_TABLE_ERRORS
  ==>
  begin
    swap.table_errors := swap.table_errors + 1;
    if done then table_swapped := home_swapped; end;
  end;
end;

-- requests that read the old vector must leave E4 before the release
rule "swap released"
  swap.state = Commit & swap.tag_written
  & !swap.buffer[SegA].dirty & !swap.buffer[SegB].dirty & no_buffer_reader()
  & !(exists k: stage_t do
        k >= 1 & stage[k].valid & entries[stage[k].entry].set = 0
        & stage[k].hit & stage[k].swapped != home_swapped
      end)
==>
begin
  go_idle();
end;

rule "cancel done"
  swap.state = Cancel & !swap.buffer[SegA].dirty & !swap.buffer[SegB].dirty & no_buffer_reader()
==>
begin
  go_idle();
end;

-- core reset

rule "core reset"
  core_resets < MAX_CORE_RESETS
==>
begin
  core_resets := core_resets + 1;

  -- mesh requests are dropped without an answer, and a write not yet
  -- carried out is taken back
  for e: entry_t do
    if entries[e].state != Free & entries[e].set = 0 & entries[e].cmd = Write
       & entries[e].state != Reply then
      golden[entries[e].seg] := flip(golden[entries[e].seg]);
    end;
    free_entry(e);
  end;
  for k: stage_t do
    clear_stage(k);
  end;

  -- the HBM controller drops the vector fetches and their answers
  for t: set_t do
    fetch[t].state := FetchNone;
    undefine fetch[t].swapped;
    undefine fetch[t].behind;
  end;

  -- the tag cache is initialized, and the counters name no candidate
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].swapped;
  end;
  round_robin := 0;
  read_edge := false;
  want := false;
  walking := true;

  -- the engine's record survives, a swap in hold is dropped and one in
  -- copy-in is cancelled
  if swap.state = Hold then
    go_idle();
  elsif swap.state = CopyIn then
    enter_cancel();
  end;
  reset_park := swap.state != Idle;
end;

rule "tag cache initialized"
  walking
==>
begin
  walking := false;
end;

-- every path ends here, so a state with nothing to do that is not
-- quiescent is reported as a deadlock
function quiescent(): boolean;
begin
  return swap.state = Idle & !walking & !pipeline_busy()
         & (forall e: entry_t do entries[e].state = Free end)
         & (forall s: set_t do fetch[s].state = FetchNone end);
end;

rule "quiescent"
  quiescent() & !read_edge
==>
begin
end;

-- checks

invariant "no index holds one tag in two ways"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].tag != ways[w].tag
  end end;

-- a core reset empties the pinned way until the commit's tag write
invariant "pinned way holds the swapped set"
  swap.state != Idle
  -> (ways[swap.way].pin
      & (ways[swap.way].valid -> ways[swap.way].tag = 0)
      & (ways[swap.way].valid | reset_park));

invariant "cached vector of set 0 is current outside a swap"
  swap.state = Idle
  -> forall w: way_t do (ways[w].valid & ways[w].tag = 0) -> ways[w].swapped = home_swapped end;

invariant "cached vector of set 0 stays old until the table write is answered without error"
  (swap.state = Commit & swap.through = ThroughSent)
  -> forall w: way_t do (ways[w].valid & ways[w].tag = 0) -> ways[w].swapped != home_swapped end;

invariant "cached vector of set 0 is new only once the table holds it"
  (swap.state = Commit & swap.tag_written)
  -> (table_swapped = home_swapped
      & (ways[swap.way].valid -> ways[swap.way].swapped = home_swapped));

invariant "data never lost"
  quiescent()
  -> (read_mem(port_of(SegA, home_swapped)) = golden[SegA]
      & read_mem(port_of(SegB, home_swapped)) = golden[SegB]);

liveness "quiescence stays reachable" quiescent();

cover "tag write after an error answer to the table write"
  swap.state = Commit & swap.tag_written & swap.table_errors = MAX_TABLE_ERRORS;

-- A request behind a parked one at a cancel. With two entries no recorded
-- request can wait behind a parked one at the hold, because the request
-- that names the candidate takes one of them, so the admission case is
-- left to the message model.
cover "cancel with a request behind a parked one"
  swap.state = Cancel
  & exists e: entry_t do
      entries[e].state = WaitOlder & !entries[e].senior & entries[other_entry(e)].state = Parked
    end;

-- a swap that a core reset cut, one line each so that runs without a
-- core reset can leave them out
cover "request parked after a core reset" reset_park & exists e: entry_t do entries[e].state = Parked end;
cover "fill beside the emptied pinned way" reset_park & !ways[swap.way].valid & exists w: way_t do ways[w].valid end;
cover "commit's tag write after a core reset" reset_park & swap.state = Commit & swap.tag_written & ways[swap.way].valid;
