module fmc_mesh_ingress
  import fmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // north pins
  input  logic                 mesh_req_valid,
  output logic                 mesh_req_ready,
  input  logic                 mesh_req_write,
  input  logic [LINE_W-1:0]    mesh_req_addr,
  input  logic [MESH_ID_W-1:0] mesh_req_id,
  input  logic [255:0]         mesh_req_data,
  input  logic                 mesh_req_last,

  // admission, with slot_open from the tracker a cycle ahead
  input  logic                 core_ready,
  input  logic                 slot_open,
  input  logic [ENTRY_W-1:0]   alloc_entry,

  // ingress register
  output logic                 request_first,
  output logic                 request_second,
  output logic                 second_owed,
  output logic                 request_write,
  output logic [LINE_W-1:0]    request_addr,
  output logic [MESH_ID_W-1:0] request_id,
  output logic [ENTRY_W-1:0]   request_entry,
  output logic [255:0]         request_data
);

  logic beat_taken;
  logic first_taken;
  logic second_taken;
  logic expect_second;
  logic expect_second_next;

  assign beat_taken = mesh_req_valid & mesh_req_ready;
  assign first_taken = beat_taken & ~expect_second;
  assign second_taken = beat_taken & expect_second;

  // a write's second beat is expected in the next cycle, but ready stays
  // high until it arrives so that a sender may pause between the beats
  always_comb begin
    expect_second_next = expect_second;
    if (first_taken) begin
      expect_second_next = mesh_req_write;
    end else if (second_taken) begin
      expect_second_next = 1'b0;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      mesh_req_ready <= 1'b0;
      request_first <= 1'b0;
      request_second <= 1'b0;
    end else begin
      expect_second <= expect_second_next;
      mesh_req_ready <= expect_second_next | (slot_open & core_ready);
      request_first <= first_taken;
      request_second <= second_taken;
    end
  end

  assign second_owed = expect_second;

  // the fields load whenever ready is high, so that the wide enables come
  // from a flop, and request_first and request_second tell what they hold
  always_ff @(posedge clk) begin
    if (mesh_req_ready & ~expect_second) begin
      request_write <= mesh_req_write;
      request_addr <= mesh_req_addr;
      request_id <= mesh_req_id;
      request_entry <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_req_ready) begin
      request_data <= mesh_req_data;
    end
  end

  // a read is one beat, a write two
  property beat_count;
    @(posedge clk) disable iff (!rst_n)
    beat_taken |-> (mesh_req_last == (expect_second | ~mesh_req_write));
  endproperty

  assert property (beat_count)
    else $error("mesh request beat with a wrong last flag");

endmodule
