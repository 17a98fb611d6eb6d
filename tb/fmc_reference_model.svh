class fmc_reference_model;

  fmc_memory near_memory;
  fmc_memory far_memory;
  fmc_hit_judge judge;

  // logical contents and what is no longer known
  bit [511:0] image[bit [29:0]];
  bit unknown[bit [29:0]];

  // vectors as last written to the remap table
  bit [23:0] vectors[bit [21:0]];

  // sets whose requests the swap buffer may serve, and sets whose remap word is bad
  bit swap_sets[bit [21:0]];
  bit uncorrectable_sets[bit [21:0]];

  fmc_request outstanding[int];
  fmc_request by_line[bit [29:0]][$];

  // statistics
  longint accepted;
  longint completed;
  longint error_responses;
  int fetches[bit [27:0]];
  int table_word_writes;
  int table_line_writes;
  bit [21:0] last_table_set;
  bit [63:0] last_table_word;

  // longest time from a request's first beat to its response, since the last clear
  longint wait_max;
  bit [29:0] wait_max_line;

  // far hits: from the first beat taken to the request header at the far side, in ns
  real far_latency_max;
  real far_latency_min;
  int far_latency_count;
  real far_header_time;
  real far_pin_floor;
  real far_prev_flit_time;

  // far hits at the transmit pins, from the first beat to the d2d_tx_clk edge that launches the header, in ns
  real far_pin_time;
  real pin_read_max;
  real pin_read_min;
  int pin_read_count;
  real pin_write_max;
  real pin_write_min;
  int pin_write_count;

  // near hits over the whole run, less the cycles of near back-pressure
  int hit_latency_max;
  int hit_latency_count;
  bit near_pressure_cycles[longint];
  longint fetch_seen[bit [27:0]];
  longint fetch_answered[bit [27:0]];

  bit latency_on;
  int latency_min;
  int latency_max;
  longint latency_sum;
  int latency_count;

  function new(fmc_memory near_memory, fmc_memory far_memory);
    this.near_memory = near_memory;
    this.far_memory = far_memory;
    judge = new();
  endfunction

  function bit [23:0] vector(bit [21:0] set);
    if (vectors.exists(set)) return vectors[set];
    return fmc_remap_code::identity_vector();
  endfunction

  function bit [511:0] current(bit [29:0] line);
    if (image.exists(line)) return image[line];
    return fmc_address_map::pattern(line);
  endfunction

  static function string describe(bit [511:0] data);
    bit [31:0] first;
    first = data[31:0] ^ 32'h9E37_79B9;
    if (data == fmc_address_map::pattern(first[31:2])) return $sformatf("the initial data of line %h", first[31:2]);
    return $sformatf("%h..%h", data[511:480], data[31:0]);
  endfunction

  function void forget(bit [29:0] line, fmc_request after);
    bit later;
    unknown[line] = 1'b1;
    later = after == null;
    if (by_line.exists(line)) begin
      fmc_request list[$];
      list = by_line[line];
      foreach (list[i]) begin
        if (later && !list[i].write) list[i].data_known = 1'b0;
        if (list[i] == after) later = 1'b1;
      end
    end
  endfunction

  // a mesh request whose first beat was taken; an older request to its line found now is the one
  // that its E4 finds, even if it retires before a late second beat
  function void first_beat(fmc_request request);
    request.follows_older = by_line.exists(request.address);
    judge.first_beat(request, by_line.exists(request.address), swap_sets.exists(request.address[29:8]));
  endfunction

  // a mesh request whose last beat was taken
  function void accept(fmc_request request);
    bit [29:0] line;
    line = request.address;
    request.accepted = 1'b1;
    request.accept_cycle = core_cycle;
    accepted++;
    if (outstanding.exists(int'(request.id))) fail($sformatf("mesh id %0d taken again while its request is outstanding", request.id));
    outstanding[int'(request.id)] = request;
    request.follows_older |= by_line.exists(line);
    by_line[line].push_back(request);
    if (!fmc_address_map::mapped(line) || uncorrectable_sets.exists(line[29:8])) begin
      request.error_expected = 1'b1;
      request.no_port = 1'b1;
      return;
    end
    if (request.write) begin
      image[line] = request.data;
      unknown.delete(line);
    end else begin
      request.expected = current(line);
      request.data_known = !unknown.exists(line);
    end
  endfunction

  function void retire(fmc_request request);
    bit [29:0] line;
    line = request.address;
    outstanding.delete(int'(request.id));
    if (!by_line.exists(line)) return;
    for (int i = 0; i < by_line[line].size(); i++)
      if (by_line[line][i] == request) begin
        by_line[line].delete(i);
        break;
      end
    if (by_line[line].size() == 0) by_line.delete(line);
  endfunction

  // a whole mesh response
  function void response(bit [7:0] id, bit write, bit error, bit [511:0] data);
    fmc_request request;
    string what;
    if (!outstanding.exists(int'(id))) begin
      fail($sformatf("mesh response for id %0d, which has no request outstanding", id));
      return;
    end
    request = outstanding[int'(id)];
    what = $sformatf("mesh %s id %0d line %h", request.write ? "write" : "read", id, request.address);
    if (write != request.write) fail($sformatf("%s: response has write = %0d", what, write));
    if (error && !request.error_expected) fail($sformatf("%s: error response not expected", what));
    if (!error && request.error_expected) fail($sformatf("%s: error response expected, none given", what));
    if ((error || write) && data != '0) fail($sformatf("%s: response data not zero", what));
    if (!error && !write && request.data_known && data != request.expected)
      fail($sformatf("%s: read %s, expected %s", what, describe(data), describe(request.expected)));
    if (!swap_sets.exists(request.address[29:8])) begin
      if (request.no_port && request.port_requests != 0)
        fail($sformatf("%s: reached a port %0d times, should reach none", what, request.port_requests));
      if (!request.no_port && !request.reissue_allowed && request.port_requests != 1)
        fail($sformatf("%s: reached a port %0d times, not once", what, request.port_requests));
      if (!request.no_port && request.reissue_allowed && request.port_requests < 1)
        fail($sformatf("%s: never reached a port", what));
    end
    request.error_seen = error;
    request.done = 1'b1;
    request.done_cycle = core_cycle;
    if (core_cycle - request.first_beat_cycle > wait_max) begin
      wait_max = core_cycle - request.first_beat_cycle;
      wait_max_line = request.address;
    end
    completed++;
    if (error) error_responses++;
    judge.judge(request, vector(request.address[29:8]), swap_sets.exists(request.address[29:8]), core_cycle);
    retire(request);
  endfunction

  // a data request seen at a port: near when far is 0
  function void port_request(bit far, bit [29:0] physical, bit write);
    bit [21:0] set;
    bit [2:0] slot;
    bit [4:0] line_in_segment;
    bit [29:0] line;
    fmc_request found;
    fmc_address_map::locate(far, physical, set, slot, line_in_segment);
    if (swap_sets.exists(set)) return;
    line = fmc_address_map::logical_of(far, physical, vector(set));
    if (by_line.exists(line)) begin
      fmc_request list[$];
      list = by_line[line];
      foreach (list[i]) begin
        fmc_request candidate;
        candidate = list[i];
        if (candidate.write == write && !candidate.no_port && (candidate.port_requests == 0 || candidate.reissue_allowed)) begin
          found = candidate;
          if (i != 0) fail($sformatf("%s %s of line %h sent while an older request to the line is outstanding",
                                     far ? "far" : "near", write ? "write" : "read", line));
          break;
        end
      end
    end
    if (found == null) begin
      fail($sformatf("%s %s of physical line %h (logical %h) that no outstanding request asked for",
                     far ? "far" : "near", write ? "write" : "read", physical, line));
      return;
    end
    found.port_requests++;
    if (found.port_requests == 1) found.port_cycle = core_cycle;
    judge.hit_seen(found, core_cycle);
    if (found.port_requests == 1 && !far) begin
      int pressure;
      pressure = 0;
      for (longint c = found.first_beat_cycle + 1; c < core_cycle; c++) if (near_pressure_cycles.exists(c)) pressure++;
      found.near_latency = int'(core_cycle - 1 - found.first_beat_cycle) - pressure - found.second_held;
    end
    if (found.port_requests == 1 && far) begin
      found.far_pin_time = far_pin_time;
      found.far_entry_floor = far_pin_floor;
      found.far_prev_flit_time = far_prev_flit_time;
    end
    if (found.port_requests == 1 && !far) near_hit_latency(found);
    if (found.port_requests == 1 && far && latency_on) begin
      if (far_header_time - found.first_beat_time > far_latency_max) far_latency_max = far_header_time - found.first_beat_time;
      if (far_header_time - found.first_beat_time < far_latency_min) far_latency_min = far_header_time - found.first_beat_time;
      far_latency_count++;
      if (far_pin_time < 0.0) fail($sformatf("far %s of line %h was not seen at the transmit pins", write ? "write" : "read", line));
      else if (write) begin
        if (far_pin_time - found.first_beat_time > pin_write_max) pin_write_max = far_pin_time - found.first_beat_time;
        if (far_pin_time - found.first_beat_time < pin_write_min) pin_write_min = far_pin_time - found.first_beat_time;
        pin_write_count++;
      end else begin
        if (far_pin_time - found.first_beat_time > pin_read_max) pin_read_max = far_pin_time - found.first_beat_time;
        if (far_pin_time - found.first_beat_time < pin_read_min) pin_read_min = far_pin_time - found.first_beat_time;
        pin_read_count++;
      end
    end
    if (found.port_requests == 1 && far) found.latency = int'(core_cycle - 1 - found.first_beat_cycle);
    if (found.port_requests == 1 && found.latency >= 0) begin
      if (latency_on && !far) begin
        if (found.latency > latency_max) latency_max = found.latency;
        if (found.latency < latency_min) latency_min = found.latency;
        latency_sum += found.latency;
        latency_count++;
      end
    end
  endfunction

  // A near hit's latency runs from the edge that took its first beat to the
  // edge that loads it into the near output register, less every cycle of near
  // back-pressure in between and every cycle after the first in which the mesh
  // held back the write's second beat. Requests behind an older one to their
  // line, and requests to a set under swap, are left out with latency -1. So is
  // every request whose vector line was being fetched, or was answered less
  // than 16 cycles before its first beat, because it may have missed.
  function void near_hit_latency(fmc_request request);
    bit [27:0] table_line;
    longint first;
    int pressure;
    first = request.first_beat_cycle;
    if (request.follows_older) return;
    table_line = fmc_address_map::table_line(request.address[29:8]);
    if (fetch_seen.exists(table_line)) begin
      if (!fetch_answered.exists(table_line) || fetch_answered[table_line] < fetch_seen[table_line]) return;
      if (fetch_answered[table_line] + 16 >= first) return;
    end
    pressure = 0;
    for (longint c = first + 1; c < core_cycle; c++) if (near_pressure_cycles.exists(c)) pressure++;
    request.latency = int'(core_cycle - 1 - first) - pressure - request.second_held;
    if (request.latency > hit_latency_max) hit_latency_max = request.latency;
    hit_latency_count++;
  endfunction

  function void near_back_pressure(longint cycle);
    near_pressure_cycles[cycle] = 1'b1;
  endfunction

  function void vector_answer(bit [27:0] table_line, longint fetched, bit error, bit [511:0] data);
    fetch_answered[table_line] = core_cycle;
    judge.vector_answer(table_line, fetched, core_cycle, error, data);
  endfunction

  // a request of the swap engine, known by its id or tag
  function void swap_request(bit far, bit [29:0] physical);
    bit [21:0] set;
    bit [2:0] slot;
    bit [4:0] line_in_segment;
    fmc_address_map::locate(far, physical, set, slot, line_in_segment);
    judge.swap_request(set, core_cycle);
  endfunction

  // an error answer that a memory model chose for a data request
  function void port_error(bit far, bit [29:0] physical, bit write);
    bit [21:0] set;
    bit [2:0] slot;
    bit [4:0] line_in_segment;
    bit [29:0] line;
    fmc_address_map::locate(far, physical, set, slot, line_in_segment);
    if (swap_sets.exists(set)) return;
    line = fmc_address_map::logical_of(far, physical, vector(set));
    if (by_line.exists(line)) begin
      fmc_request list[$];
      list = by_line[line];
      foreach (list[i])
        if (list[i].write == write && list[i].port_requests > 0) begin
          list[i].error_expected = 1'b1;
          if (write) forget(line, list[i]);
          return;
        end
    end
    fail($sformatf("error injected on %s line %h, which no request asked for", far ? "far" : "near", physical));
  endfunction

  // a read of the remap table
  function void vector_fetch(bit [27:0] table_line);
    bit [21:0] group;
    bit needed;
    if (table_line < fmc_address_map::TABLE_LINE ||
        table_line >= fmc_address_map::TABLE_LINE + 28'(fmc_address_map::MAPPED_SETS / 8)) begin
      fail($sformatf("vector fetch at near line %h, outside the table of mapped sets", table_line));
      return;
    end
    group = 22'(table_line - fmc_address_map::TABLE_LINE);
    fetch_seen[table_line] = core_cycle;
    judge.vector_fetch(table_line, core_cycle);
    if (fetches.exists(table_line)) fetches[table_line]++;
    else fetches[table_line] = 1;
    foreach (outstanding[id]) if (outstanding[id].address[29:11] == group[18:0]) needed = 1'b1;
    foreach (swap_sets[set]) if (set[21:3] == group[18:0]) needed = 1'b1;
    if (!needed) fail($sformatf("vector fetch at near line %h, for sets that no request needs", table_line));
  endfunction

  function int fetch_count(bit [21:0] set);
    bit [27:0] table_line;
    table_line = fmc_address_map::table_line(set);
    return fetches.exists(table_line) ? fetches[table_line] : 0;
  endfunction

  // a write into the remap table: whole identity lines, or one word of a committed swap
  function void table_write(bit [27:0] table_line, bit [511:0] data, bit [63:0] mask);
    bit [21:0] first;
    first = 22'((table_line - fmc_address_map::TABLE_LINE) << 3);
    if (mask == '1) begin
      for (int w = 0; w < 8; w++) begin
        if (data[64*w +: 64] != fmc_remap_code::identity_word(first + 22'(w)))
          fail($sformatf("table line %h word %0d is %h, not the identity word", table_line, w, data[64*w +: 64]));
        vectors.delete(first + 22'(w));
      end
      judge.table_line_write(table_line, core_cycle);
      table_line_writes++;
      return;
    end
    for (int w = 0; w < 8; w++)
      if (mask == 64'hFF << (8 * w)) begin
        bit [21:0] set;
        bit [55:0] decoded;
        bit [7:0] slots;
        bit [23:0] written;
        set = first + 22'(w);
        if (fmc_remap_code::decode(data[64*w +: 64], set, decoded) != fmc_remap_code::CLEAN || data[63 + 64*w] != 1'b0)
          fail($sformatf("remap word %h written for set %h is not a clean word of that set", data[64*w +: 64], set));
        written = fmc_remap_code::vector_of(decoded);
        slots = '0;
        for (int s = 0; s < 8; s++) slots[written[3*s +: 3]] = 1'b1;
        if (slots != 8'hFF) fail($sformatf("vector %h written for set %h is not a permutation", written, set));
        if (decoded[16:0] != '0) fail($sformatf("remap word for set %h has spare bits set", set));
        vectors[set] = written;
        judge.swap_table_word(set, core_cycle);
        last_table_set = set;
        last_table_word = data[64*w +: 64];
        table_word_writes++;
        return;
      end
    fail($sformatf("table line %h written with mask %h", table_line, mask));
  endfunction

  // outstanding requests lose their responses; their writes may or may not have landed
  function void core_reset();
    foreach (outstanding[id]) begin
      outstanding[id].dropped = 1'b1;
      if (outstanding[id].write && !outstanding[id].error_expected) unknown[outstanding[id].address] = 1'b1;
    end
    outstanding.delete();
    by_line.delete();
    judge.core_reset(core_cycle);
  endfunction

  function void link_reset();
    foreach (outstanding[id]) outstanding[id].reissue_allowed = 1'b1;
  endfunction

  function int outstanding_count();
    return outstanding.size();
  endfunction

  function void latency_window(bit on);
    latency_on = on;
    if (on) begin
      far_latency_max = 0.0;
      far_latency_min = 1.0e9;
      far_latency_count = 0;
      pin_read_max = 0.0;
      pin_read_min = 1.0e9;
      pin_read_count = 0;
      pin_write_max = 0.0;
      pin_write_min = 1.0e9;
      pin_write_count = 0;
      latency_min = 1 << 30;
      latency_max = 0;
      latency_sum = 0;
      latency_count = 0;
    end
  endfunction

  // compare the memories against the image under the table's vectors
  function int check_line(bit [29:0] line);
    bit far;
    bit [29:0] physical;
    bit [511:0] held;
    if (!fmc_address_map::mapped(line) || unknown.exists(line)) return 0;
    fmc_address_map::place(line, vector(line[29:8]), far, physical);
    held = far ? far_memory.read(physical) : near_memory.read(physical);
    if (held != current(line)) begin
      fail($sformatf("%s line %h holds %s, logical line %h should be %s", far ? "far" : "near", physical,
                     describe(held), line, describe(current(line))));
      return 1;
    end
    return 0;
  endfunction

  function void check_memories(bit [21:0] sets[$]);
    int checked;
    foreach (image[line]) begin
      void'(check_line(line));
      checked++;
    end
    foreach (sets[i])
      for (int l = 0; l < 256; l++) begin
        void'(check_line({sets[i], 8'(l)}));
        checked++;
      end
    note($sformatf("memory check: %0d lines compared", checked));
  endfunction

endclass
