module fmc_mesh_egress
  import fmc_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // entries that can answer, early ones with a near answer in the near response register
  input  logic [ENTRIES-1:0]                   answer_ready,
  input  logic [ENTRIES-1:0]                   answer_early,
  input  logic [ENTRIES-1:0]                   answer_complete,
  input  logic [ENTRIES-1:0]                   answer_write,
  input  logic [ENTRIES-1:0]                   answer_error,
  input  logic [ENTRIES-1:0][MESH_ID_W-1:0]    answer_id,

  // line buffer read port, shared with the tracker's far and buffer channels
  output logic [2*ENTRIES-1:0]                 response_select,
  input  logic [255:0]                         response_data,
  input  logic                                 response_free,

  // an entry's last beat leaves the selection on this edge
  output logic                                 release_valid,
  output logic [ENTRIES-1:0]                   release_entry,

  // north pins
  output logic                                 mesh_rsp_valid,
  input  logic                                 mesh_rsp_ready,
  output logic                                 mesh_rsp_write,
  output logic [MESH_ID_W-1:0]                 mesh_rsp_id,
  output logic [255:0]                         mesh_rsp_data,
  output logic                                 mesh_rsp_last,
  output logic                                 mesh_rsp_error
);

  // selected entry and beat
  logic                   select_valid;
  logic [ENTRIES-1:0]     select_entry;
  logic                   select_beat;
  logic                   select_write;
  logic                   select_error;
  logic                   select_complete;
  logic                   select_last;
  logic [MESH_ID_W-1:0]   select_id;
  logic [255:0]           select_data;
  logic                   select_move;
  logic                   select_free;
  logic [ENTRIES-1:0]     request;
  logic [ENTRIES-1:0]     above;
  logic [ENTRIES-1:0]     masked_grant;
  logic [ENTRIES-1:0]     plain_grant;
  logic [ENTRIES-1:0]     grant;

  // round robin from the entry selected last
  assign request = (answer_ready | answer_early) & ~(select_valid ? select_entry : '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_above
    if (e == 0) begin : g_first
      assign above[e] = 1'b0;
    end else begin : g_rest
      assign above[e] = |select_entry[e-1:0];
    end
  end

  fmc_first_one #(
    .WIDTH(ENTRIES)
  ) u_masked (
    .bits (request & above),
    .first(masked_grant)
  );

  fmc_first_one #(
    .WIDTH(ENTRIES)
  ) u_plain (
    .bits (request),
    .first(plain_grant)
  );

  assign grant = ((request & above) != '0) ? masked_grant : plain_grant;

  // fields of the selected entry
  always_comb begin
    select_write = 1'b0;
    select_error = 1'b0;
    select_complete = 1'b0;
    select_id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      select_write = select_write | (select_entry[e] & answer_write[e]);
      select_error = select_error | (select_entry[e] & answer_error[e]);
      select_complete = select_complete | (select_entry[e] & answer_complete[e]);
      select_id = select_id | ({MESH_ID_W{select_entry[e]}} & answer_id[e]);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_select
    assign response_select[2*e] = select_entry[e] & ~select_beat;
    assign response_select[2*e+1] = select_entry[e] & select_beat;
  end

  // writes and errors carry zero data
  assign select_data = (select_write | select_error) ? '0 : response_data;

  // the selection moves into the output register, or into the skid register
  // while mesh_rsp_ready holds the output. Only a free skid register lets it
  // move, which keeps the pin out of the selection and the entry release.
  logic skid_valid;

  assign select_last = select_write | select_beat;
  assign select_move = ~skid_valid & select_valid & (~select_beat | select_complete)
                       & (response_free | select_write | select_error);
  assign select_free = ~select_valid | (select_move & select_last);

  assign release_valid = select_move & select_last;
  assign release_entry = select_entry;

  // selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_beat <= 1'b0;
    end else if (select_free) begin
      select_valid <= request != '0;
      select_beat <= 1'b0;
    end else if (select_move) begin
      select_beat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_entry <= '0;
    end else if (select_free & (request != '0)) begin
      select_entry <= grant;
    end
  end

  // skid register
  logic                 output_load;
  logic                 skid_write;
  logic [MESH_ID_W-1:0] skid_id;
  logic [255:0]         skid_data;
  logic                 skid_last;
  logic                 skid_error;

  assign output_load = ~mesh_rsp_valid | mesh_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (select_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (select_move & ~output_load) begin
      skid_write <= select_write;
      skid_id <= select_id;
      skid_data <= select_data;
      skid_last <= select_last;
      skid_error <= select_error;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_rsp_valid <= 1'b0;
      mesh_rsp_write <= 1'b0;
      mesh_rsp_id <= '0;
      mesh_rsp_last <= 1'b0;
      mesh_rsp_error <= 1'b0;
    end else if (output_load) begin
      mesh_rsp_valid <= skid_valid | select_move;
      if (skid_valid) begin
        mesh_rsp_write <= skid_write;
        mesh_rsp_id <= skid_id;
        mesh_rsp_last <= skid_last;
        mesh_rsp_error <= skid_error;
      end else if (select_move) begin
        mesh_rsp_write <= select_write;
        mesh_rsp_id <= select_id;
        mesh_rsp_last <= select_last;
        mesh_rsp_error <= select_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        mesh_rsp_data <= skid_data;
      end else if (select_move) begin
        mesh_rsp_data <= select_data;
      end
    end
  end

endmodule
