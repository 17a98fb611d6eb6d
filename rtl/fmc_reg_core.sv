module fmc_reg_core
  import fmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // request held by the apb side
  input  logic               request,
  input  logic               request_reload,
  input  logic               request_init,
  input  logic               request_status,
  input  logic [1:0]         request_counter,
  input  logic               request_swap_enable,
  input  logic [6:0]         request_swap_threshold,
  input  logic [23:0]        request_epoch_cycles,
  input  logic [SET_W-1:0]   request_init_first,
  input  logic [SET_W:0]     request_init_count,
  output logic               acknowledge,
  output logic [31:0]        read_data,

  // core copies
  output logic               reload_done,
  output logic               swap_enable,
  output logic [6:0]         swap_threshold,
  output logic [23:0]        epoch_cycles,
  output logic [SET_W-1:0]   init_first,
  output logic [SET_W:0]     init_count,
  output logic               init_start,

  // status and events
  input  logic               init_busy,
  input  logic               link_up,
  input  logic               swap_active,
  input  logic               core_ready,
  input  logic               swap_done,
  input  logic               swap_cancelled,
  input  logic               ecc_corrected,
  input  logic               ecc_uncorrectable
);

  logic             request_seen;
  logic             accept;
  logic [3:0]       event_pulse;
  logic [3:0][31:0] event_count;
  logic [31:0]      status;

  fmc_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request),
    .data_out(request_seen)
  );

  // only a reload is taken until the first reload after reset, because a
  // request raised before a short core reset can still be up after it
  assign accept = request_seen & ~acknowledge & (reload_done | request_reload);

  // four-phase acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (accept) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_done <= 1'b0;
    end else if (accept && request_reload) begin
      reload_done <= 1'b1;
    end
  end

  // copies reset to zero to keep swaps and ageing off until the reload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_enable <= 1'b0;
      swap_threshold <= '0;
      epoch_cycles <= '0;
      init_first <= '0;
      init_count <= '0;
    end else if (accept) begin
      swap_enable <= request_swap_enable;
      swap_threshold <= request_swap_threshold;
      epoch_cycles <= request_epoch_cycles;
      init_first <= request_init_first;
      init_count <= request_init_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_start <= 1'b0;
    end else begin
      init_start <= accept & request_init;
    end
  end

  // event counters, in register order
  assign event_pulse = {ecc_uncorrectable, ecc_corrected, swap_cancelled, swap_done};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        event_count[i] <= '0;
      end else if (event_pulse[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  // read data, held until the next request
  assign status = {28'd0, core_ready, swap_active, link_up, init_busy};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (accept) begin
      read_data <= request_status ? status : event_count[request_counter];
    end
  end

  // handshake
  assert property (@(posedge clk) disable iff (!rst_n)
    acknowledge && $past(acknowledge) |-> $stable(read_data));

  assert property (@(posedge clk) disable iff (!rst_n)
    init_start |=> !init_start);

endmodule
