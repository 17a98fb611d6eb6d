class fmc_hit_judge;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int HIT_BOUND = 7;

  // a commit releases its set once the tag cache write and four cycles have passed; the near
  // write round trip is not bounded, so the set is left alone for this long after it
  localparam int SWAP_RELEASE_CYCLES = 400;

  // the transmit FIFO is taken as empty, with its room flags caught up, when the lanes were idle
  // for this many core periods before the first beat
  localparam int IDLE_LINK_CYCLES = 10;

  // a fill that a vector answer may write: the fetch as seen at the near port, its answer, and
  // the latest cycle by which a hit of its tag proves it written
  typedef struct {
    bit [13:0] tag;
    bit first;
    longint fetched;
    longint answered;
    longint written_by;
  } fill_t;

  // a hit of the set seen at a port: its lookup lies between these cycles
  typedef struct {
    longint low;
    longint high;
  } sighting_t;

  // a vector fetch, and the request that alone could have needed it
  typedef struct {
    longint cycle;
    fmc_request only;
  } fetch_t;

  longint reset_cycle;
  fill_t fills[bit [7:0]][$];
  sighting_t sightings[bit [21:0]][$];
  longint table_init[bit [21:0]];
  longint swap_seen[bit [21:0]][$];
  longint swap_commit[bit [21:0]];
  fetch_t fetches[bit [27:0]][$];
  real link_events[$];
  fmc_request live[$];

  real core_period;

  // verdicts
  int near_held;
  int near_longest;
  int far_held;
  int far_busy;
  int fill_racing;
  int swap_racing;
  int eviction_unknown;
  int init_racing;
  int misses;
  int behind_older;
  int errors;

  function new();
    reset_cycle = -1;
    core_period = 1.1765;
  endfunction

  static function bit [7:0] index_of(bit [21:0] set);
    return set[7:0];
  endfunction

  static function bit [13:0] tag_of(bit [21:0] set);
    return set[21:8];
  endfunction

  // mesh side
  function void first_beat(fmc_request request, bit older_outstanding, bit under_swap);
    request.follows_first = older_outstanding;
    request.swap_at_first = under_swap;
    live.push_back(request);
  endfunction

  function void retire(fmc_request request);
    foreach (live[i])
      if (live[i] == request) begin
        live.delete(i);
        break;
      end
  endfunction

  function void core_reset(longint cycle);
    reset_cycle = cycle;
    live.delete();
    fills.delete();
    sightings.delete();
    fetches.delete();
  endfunction

  // near port: vector fetches and their answers, table writes, swap engine requests
  function void vector_fetch(bit [27:0] table_line, longint cycle);
    fetch_t fetch;
    int count;
    fetch.cycle = cycle;
    fetch.only = null;
    count = 0;
    foreach (live[i])
      if (fmc_address_map::table_line(live[i].address[29:8]) == table_line) begin
        count++;
        fetch.only = live[i];
      end
    if (count != 1) fetch.only = null;
    fetches[table_line].push_back(fetch);
  endfunction

  // every set of the line with a request in flight may be the one filled, unless its word is
  // uncorrectable or the answer an error
  function void vector_answer(bit [27:0] table_line, longint fetched, longint cycle, bit error, bit [511:0] data);
    bit [21:0] first_set;
    bit done[bit [21:0]];
    if (error) return;
    first_set = 22'((table_line - fmc_address_map::TABLE_LINE) << 3);
    foreach (live[i]) begin
      bit [21:0] set;
      bit [55:0] decoded;
      fill_t fill;
      set = live[i].address[29:8];
      if (set[21:3] != first_set[21:3] || done.exists(set)) continue;
      done[set] = 1'b1;
      if (fmc_remap_code::decode(data[64 * set[2:0] +: 64], set, decoded) == fmc_remap_code::UNCORRECTABLE) continue;
      fill.tag = tag_of(set);
      fill.first = 1'b1;
      if (fills.exists(index_of(set)))
        for (int k = 0; k < fills[index_of(set)].size(); k++) if (fills[index_of(set)][k].tag == fill.tag) fill.first = 1'b0;
      fill.fetched = fetched;
      fill.answered = cycle;
      fill.written_by = NEVER;
      fills[index_of(set)].push_back(fill);
    end
  endfunction

  function void table_line_write(bit [27:0] table_line, longint cycle);
    bit [21:0] first_set;
    first_set = 22'((table_line - fmc_address_map::TABLE_LINE) << 3);
    for (int w = 0; w < 8; w++) table_init[first_set + 22'(w)] = cycle;
  endfunction

  function void swap_request(bit [21:0] set, longint cycle);
    swap_seen[set].push_back(cycle);
  endfunction

  function void swap_table_word(bit [21:0] set, longint cycle);
    swap_seen[set].push_back(cycle);
    swap_commit[set] = cycle;
  endfunction

  function void link_event(real when);
    link_events.push_back(when);
    if (link_events.size() > 64) void'(link_events.pop_front());
  endfunction

  // A data request of a set at a port was a hit, so its tag was resident at its last lookup. That
  // lookup is no earlier than the edge after the first beat and no later than four cycles before
  // the port saw it. A fill of the tag is written by then if the tag cannot have been resident
  // before the fill: its first fill since the core reset, or a lookup after the fetch was seen.
  function void hit_seen(fmc_request request, longint cycle);
    bit [21:0] set;
    sighting_t sighting;
    set = request.address[29:8];
    if (request.first_beat_cycle <= reset_cycle) return;
    sighting.low = request.first_beat_cycle + 1;
    sighting.high = cycle - 5;
    sightings[set].push_back(sighting);
    if (sightings[set].size() > 16) void'(sightings[set].pop_front());
    if (!fills.exists(index_of(set))) return;
    for (int k = 0; k < fills[index_of(set)].size(); k++) begin
      fill_t fill;
      fill = fills[index_of(set)][k];
      if (fill.tag != tag_of(set) || fill.written_by <= sighting.high) continue;
      if ((fill.first && sighting.high >= fill.answered) || sighting.low > fill.fetched)
        fills[index_of(set)][k].written_by = sighting.high;
    end
  endfunction

  // Whether the set's tag is known resident at the lookup: a hit of the set proves it at some
  // edge before, and no fill of another tag that may evict it can fall in between. A fill can
  // evict only when the index has seen five tags or more since the core reset, because a fill
  // takes the way of its own tag or an invalid way first.
  typedef enum int {RESIDENT, MISS, FILL_RACING, EVICTION_UNKNOWN} residency_t;

  function residency_t residency(bit [21:0] set, longint lookup);
    longint low;
    bit tags[bit [13:0]];
    bit racing, unknown;
    low = -1;
    if (sightings.exists(set))
      for (int k = 0; k < sightings[set].size(); k++)
        if (sightings[set][k].high < lookup && sightings[set][k].low > low) low = sightings[set][k].low;
    if (table_init.exists(set) && low <= table_init[set]) low = -1;
    if (low < 0) begin
      if (fills.exists(index_of(set)))
        for (int k = 0; k < fills[index_of(set)].size(); k++)
          if (fills[index_of(set)][k].tag == tag_of(set) && fills[index_of(set)][k].answered <= lookup) return FILL_RACING;
      return MISS;
    end
    if (!fills.exists(index_of(set))) return RESIDENT;
    for (int k = 0; k < fills[index_of(set)].size(); k++) tags[fills[index_of(set)][k].tag] = 1'b1;
    if (tags.size() < 5) return RESIDENT;
    racing = 1'b0;
    unknown = 1'b0;
    for (int k = 0; k < fills[index_of(set)].size(); k++) begin
      fill_t fill;
      fill = fills[index_of(set)][k];
      if (fill.tag == tag_of(set) || fill.answered > lookup || fill.written_by < low) continue;
      if (fill.written_by >= lookup) racing = 1'b1;
      else unknown = 1'b1;
    end
    if (racing) return FILL_RACING;
    if (unknown) return EVICTION_UNKNOWN;
    return RESIDENT;
  endfunction

  function bit swap_near(fmc_request request, bit under_swap, longint now);
    bit [21:0] set;
    set = request.address[29:8];
    if (request.swap_at_first || under_swap) return 1'b1;
    if (!swap_seen.exists(set)) return 1'b0;
    for (int k = 0; k < swap_seen[set].size(); k++) if (swap_seen[set][k] >= request.first_beat_cycle && swap_seen[set][k] <= now) return 1'b1;
    if (!swap_commit.exists(set) || swap_commit[set] < swap_seen[set][swap_seen[set].size() - 1]) return 1'b1;
    return request.first_beat_cycle <= swap_commit[set] + SWAP_RELEASE_CYCLES;
  endfunction

  // The far bound is proven from the pins only where nothing else was on the lanes from
  // before the first beat to the header and the link neither reset nor flushed meanwhile. The
  // header then left from the fourth transmit edge after its last entry was written, so that
  // write was no earlier than the edge four before the launch, and a write's header entry two
  // core cycles before its last.
  function bit far_timed(fmc_request request);
    if (request.port_requests != 1 || request.reissue_allowed || request.far_pin_time < 0.0) return 1'b0;
    if (request.far_prev_flit_time >= request.first_beat_time - IDLE_LINK_CYCLES * core_period) return 1'b0;
    foreach (link_events[k])
      if (link_events[k] >= request.first_beat_time - 200.0 && link_events[k] <= request.far_pin_time) return 1'b0;
    return 1'b1;
  endfunction

  // the verdict, once the request has been answered
  function void judge(fmc_request request, bit [23:0] vector, bit under_swap, longint now);
    bit [21:0] set;
    bit [27:0] table_line;
    longint lookup;
    bit far;
    string what;
    retire(request);
    if (!request.first_taken || request.first_beat_cycle <= reset_cycle) return;
    set = request.address[29:8];
    table_line = fmc_address_map::table_line(set);
    lookup = request.first_beat_cycle + 1;
    what = $sformatf("must-hit %s of line %h (first beat in cycle %0d)", request.write ? "write" : "read",
                     request.address, request.first_beat_cycle);
    if (request.no_port || (request.error_expected && request.port_requests == 0)) begin
      errors++;
      return;
    end
    if (request.follows_first) begin
      behind_older++;
      return;
    end
    if (swap_near(request, under_swap, now)) begin
      swap_racing++;
      return;
    end
    if (table_init.exists(set) && table_init[set] >= request.first_beat_cycle && table_init[set] <= now) begin
      init_racing++;
      return;
    end
    case (residency(set, lookup))
      MISS: begin
        misses++;
        return;
      end
      FILL_RACING: begin
        fill_racing++;
        return;
      end
      EVICTION_UNKNOWN: begin
        eviction_unknown++;
        return;
      end
      default: ;
    endcase

    // a must-hit: no vector fetch that it alone could have needed, and its port within the bound
    if (fetches.exists(table_line))
      for (int k = 0; k < fetches[table_line].size(); k++)
        if (fetches[table_line][k].only == request && fetches[table_line][k].cycle > request.first_beat_cycle)
          fail($sformatf("%s: its set's tag was resident at its lookup, yet its vector was fetched in cycle %0d", what,
                         fetches[table_line][k].cycle));
    if (request.port_requests == 0) begin
      fail($sformatf("%s: its set's tag was resident at its lookup, yet it reached no port", what));
      return;
    end
    far = vector[3 * request.address[7:5] +: 3] != 3'd0;
    if (!far) begin
      near_held++;
      if (request.near_latency > near_longest) near_longest = request.near_latency;
      if (request.near_latency > HIT_BOUND)
        fail($sformatf("%s: loaded into the near output register %0d cycles after its first beat less back-pressure and held second beat, over the bound of %0d",
                       what, request.near_latency, HIT_BOUND));
    end else if (far_timed(request)) begin
      real entry_floor, bound;
      entry_floor = request.far_entry_floor - (request.write ? 2.0 * core_period : 0.0);
      bound = request.first_beat_time + (HIT_BOUND + request.second_held) * core_period;
      far_held++;
      // compared in whole picoseconds, since a transmit edge can fall exactly on a core edge
      if ($rtoi((entry_floor - request.first_beat_time) * 1000.0 + 0.5) > $rtoi((bound - request.first_beat_time) * 1000.0 + 0.5))
        fail($sformatf("%s: its header entry was written into the transmit FIFO %0.3f ns or later after its first beat, after E%0d (%0.3f ns), on an idle link",
                       what, entry_floor - request.first_beat_time, HIT_BOUND + request.second_held,
                       bound - request.first_beat_time));
    end else begin
      far_busy++;
    end
  endfunction

  function string summary();
    string held, not_hits, undecided;
    held = $sformatf("%0d near must-hits held to %0d (longest %0d), %0d far must-hits held at the pins", near_held, HIT_BOUND,
                     near_longest, far_held);
    not_hits = $sformatf("miss %0d, behind an older request %0d, error %0d", misses, behind_older, errors);
    undecided = $sformatf("fill racing %0d, swap racing %0d, far link busy %0d, eviction unknown %0d, table init %0d",
                          fill_racing, swap_racing, far_busy, eviction_unknown, init_racing);
    return $sformatf("hit judgement: %s, not hits: %s, undecided: %s", held, not_hits, undecided);
  endfunction

endclass
