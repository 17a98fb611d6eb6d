class fmc_request;

  bit write;
  bit [29:0] address;
  bit [511:0] data;
  bit [7:0] id;

  // filled in by the mesh agent
  bit presented;
  longint offer_cycle;
  bit first_taken;
  bit accepted;
  bit done;
  bit dropped;
  longint first_beat_cycle;
  real first_beat_time;
  longint accept_cycle;
  longint done_cycle;
  bit late_second;
  longint second_beat_cycle;
  int second_held;

  // filled in by the reference model
  bit [511:0] expected;
  bit data_known;
  bit error_expected;
  bit error_seen;
  bit no_port;
  bit reissue_allowed;
  bit follows_older;
  int port_requests;
  longint port_cycle;
  int latency;

  // filled in by the hit judgement
  bit follows_first;
  bit swap_at_first;
  int near_latency;
  real far_pin_time;
  real far_entry_floor;
  real far_prev_flit_time;

  function new(bit write, bit [29:0] address, bit [511:0] data);
    this.write = write;
    this.address = address;
    this.data = data;
    latency = -1;
    far_pin_time = -1.0;
  endfunction

endclass
