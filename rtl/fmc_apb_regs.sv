module fmc_apb_regs
  import fmc_pkg::*;
(
  // apb domain
  input  logic               apb_pclk,
  input  logic               apb_presetn,
  input  logic               test_mode,
  input  logic [11:0]        apb_paddr,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  // bits 31:24 hold no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // core domain
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               core_rst_in_n,

  // core copies, valid once reload_done is high
  output logic               reload_done,
  output logic               swap_enable,
  output logic [6:0]         swap_threshold,
  output logic [23:0]        epoch_cycles,
  output logic [SET_W-1:0]   init_first,
  output logic [SET_W:0]     init_count,
  output logic               init_start,

  // core status
  input  logic               init_busy,
  input  logic               link_up,
  input  logic               swap_active,
  input  logic               core_ready,
  input  logic               swap_done,
  input  logic               swap_cancelled,
  input  logic               ecc_corrected,
  input  logic               ecc_uncorrectable
);

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SWAP_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_EPOCH_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_INIT_FIRST = 12'h010;
  localparam logic [11:0] ADDR_INIT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_INIT_START = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_SWAPS_DONE = 12'h020;
  localparam logic [11:0] ADDR_SWAPS_CANCELLED = 12'h024;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h028;
  localparam logic [11:0] ADDR_ECC_UNCORRECTABLE = 12'h02C;
  localparam logic [11:0] ADDR_REVISION = 12'h030;

  localparam logic [31:0] BLOCK_ID = 32'hB0A5_F3C1;
  localparam logic [7:0]  RELEASE_MAJOR = 8'd1;
  localparam logic [7:0]  RELEASE_MINOR = 8'd3;
  localparam logic [3:0]  METAL_REVISION = 4'd0;

  // register reset values
  localparam logic             SWAP_ENABLE_RESET = 1'b1;
  localparam logic [6:0]       SWAP_THRESHOLD_RESET = 7'h10;
  localparam logic [23:0]      EPOCH_CYCLES_RESET = 24'h01_0000;
  localparam logic [SET_W-1:0] INIT_FIRST_RESET = '0;
  localparam logic [SET_W:0]   INIT_COUNT_RESET = 23'h40_0000;

  // resets and the core's state as seen from here
  logic apb_reset_n;
  logic core_reset_seen_n;
  logic core_up;

  fmc_reset_sync u_apb_reset_sync (
    .clk      (apb_pclk),
    .rst_in_n (apb_presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_n)
  );

  // a core reset pulse shorter than an apb cycle still clears this at once
  fmc_reset_sync u_core_reset_seen (
    .clk      (apb_pclk),
    .rst_in_n (core_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_seen_n)
  );

  // its output falls asynchronously, so it passes a second synchronizer
  fmc_sync u_core_up_sync (
    .clk     (apb_pclk),
    .rst_n   (apb_reset_n),
    .data_in (core_reset_seen_n),
    .data_out(core_up)
  );

  // handshake
  logic               request;
  logic               request_reload;
  logic               request_init;
  logic               request_status;
  logic [1:0]         request_counter;
  logic               request_swap_enable;
  logic [6:0]         request_swap_threshold;
  logic [23:0]        request_epoch_cycles;
  logic [SET_W-1:0]   request_init_first;
  logic [SET_W:0]     request_init_count;
  logic               acknowledge;
  logic               acknowledge_seen;
  logic [31:0]        core_read_data;

  fmc_reg_core u_reg_core (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .request               (request),
    .request_reload        (request_reload),
    .request_init          (request_init),
    .request_status        (request_status),
    .request_counter       (request_counter),
    .request_swap_enable   (request_swap_enable),
    .request_swap_threshold(request_swap_threshold),
    .request_epoch_cycles  (request_epoch_cycles),
    .request_init_first    (request_init_first),
    .request_init_count    (request_init_count),
    .acknowledge           (acknowledge),
    .read_data             (core_read_data),
    .reload_done           (reload_done),
    .swap_enable           (swap_enable),
    .swap_threshold        (swap_threshold),
    .epoch_cycles          (epoch_cycles),
    .init_first            (init_first),
    .init_count            (init_count),
    .init_start            (init_start),
    .init_busy             (init_busy),
    .link_up               (link_up),
    .swap_active           (swap_active),
    .core_ready            (core_ready),
    .swap_done             (swap_done),
    .swap_cancelled        (swap_cancelled),
    .ecc_corrected         (ecc_corrected),
    .ecc_uncorrectable     (ecc_uncorrectable)
  );

  fmc_sync u_acknowledge_sync (
    .clk     (apb_pclk),
    .rst_n   (apb_reset_n),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // register values on the apb side
  logic               setting_swap_enable;
  logic [6:0]         setting_swap_threshold;
  logic [23:0]        setting_epoch_cycles;
  logic [SET_W-1:0]   setting_init_first;
  logic [SET_W:0]     setting_init_count;

  // metal revision, one tie cell pair a bit
  logic [3:0] metal_revision;

  fmc_metal_bit #(.VALUE(METAL_REVISION[0])) u_metal_bit_0 (
    .level(metal_revision[0])
  );

  fmc_metal_bit #(.VALUE(METAL_REVISION[1])) u_metal_bit_1 (
    .level(metal_revision[1])
  );

  fmc_metal_bit #(.VALUE(METAL_REVISION[2])) u_metal_bit_2 (
    .level(metal_revision[2])
  );

  fmc_metal_bit #(.VALUE(METAL_REVISION[3])) u_metal_bit_3 (
    .level(metal_revision[3])
  );

  // access decode
  logic access_pending;
  logic start;
  logic transfer_end;
  logic hit_id;
  logic hit_core;
  logic hit_core_data;

  // a transfer starts in its setup phase, or in its access phase if the
  // setup phase fell in this side's reset
  assign start = apb_psel & ~apb_pready & ~access_pending;
  assign transfer_end = apb_psel & apb_penable & apb_pready;

  always_comb begin
    hit_id = 1'b0;
    hit_core = 1'b0;
    hit_core_data = 1'b0;
    case (apb_paddr)
      ADDR_ID,
      ADDR_REVISION: hit_id = 1'b1;
      ADDR_CTRL,
      ADDR_SWAP_THRESHOLD,
      ADDR_EPOCH_CYCLES,
      ADDR_INIT_FIRST,
      ADDR_INIT_COUNT,
      ADDR_INIT_START: hit_core = 1'b1;
      ADDR_STATUS,
      ADDR_SWAPS_DONE,
      ADDR_SWAPS_CANCELLED,
      ADDR_ECC_CORRECTED,
      ADDR_ECC_UNCORRECTABLE: begin
        hit_core = 1'b1;
        hit_core_data = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // values a write would send
  logic               write_swap_enable;
  logic [6:0]         write_swap_threshold;
  logic [23:0]        write_epoch_cycles;
  logic [SET_W-1:0]   write_init_first;
  logic [SET_W:0]     write_init_count;
  logic               write_init;

  always_comb begin
    write_swap_enable = setting_swap_enable;
    write_swap_threshold = setting_swap_threshold;
    write_epoch_cycles = setting_epoch_cycles;
    write_init_first = setting_init_first;
    write_init_count = setting_init_count;
    write_init = 1'b0;
    if (apb_pwrite) begin
      case (apb_paddr)
        ADDR_CTRL: write_swap_enable = apb_pwdata[0];
        ADDR_SWAP_THRESHOLD: write_swap_threshold = apb_pwdata[6:0];
        ADDR_EPOCH_CYCLES: write_epoch_cycles = apb_pwdata[23:0];
        ADDR_INIT_FIRST: write_init_first = apb_pwdata[SET_W-1:0];
        ADDR_INIT_COUNT: write_init_count = apb_pwdata[SET_W:0];
        ADDR_INIT_START: write_init = apb_pwdata[0];
        default: begin
        end
      endcase
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (apb_paddr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_REVISION: read_value = {8'd0, RELEASE_MAJOR, RELEASE_MINOR, 4'd0, metal_revision};
      ADDR_CTRL: read_value[0] = setting_swap_enable;
      ADDR_SWAP_THRESHOLD: read_value[6:0] = setting_swap_threshold;
      ADDR_EPOCH_CYCLES: read_value[23:0] = setting_epoch_cycles;
      ADDR_INIT_FIRST: read_value[SET_W-1:0] = setting_init_first;
      ADDR_INIT_COUNT: read_value[SET_W:0] = setting_init_count;
      default: begin
      end
    endcase
  end

  // handshake control
  logic       draining;
  logic [1:0] drain_count;
  logic       loaded;
  logic       idle;
  logic       core_access;
  logic       send_reload;
  logic       send_access;
  logic       refuse;
  logic       abort;
  logic       finish;
  logic       data_read;
  logic       capture;
  logic       confirming;
  logic       confirm_end;
  logic       complete;
  logic       complete_error;
  logic [31:0] complete_data;

  assign idle = ~request & ~draining;
  assign core_access = (start & hit_core) | access_pending;
  assign send_reload = idle & core_up & ~loaded;
  assign send_access = idle & core_up & loaded & core_access;
  assign refuse = idle & ~core_up & core_access;
  assign abort = request & ~core_up;
  assign finish = request & core_up & acknowledge_seen;

  // a core reset can clear the core's read data just before it is taken
  // here while core_up still shows the core running, so such a read ends
  // only after the two drain cycles and fails if core_up has fallen by then
  assign data_read = ~apb_pwrite & hit_core_data;
  assign capture = finish & ~request_reload & data_read;
  assign confirm_end = confirming & (~core_up | (drain_count == 2'd2));

  // ID, REVISION and unlisted addresses answer at once
  assign complete = (start & ~hit_core) | refuse | (request & ~request_reload & abort)
                  | (finish & ~request_reload & ~data_read) | confirm_end;
  assign complete_error = (start & ~hit_core & ~hit_id) | refuse | (request & ~request_reload & abort)
                        | (confirming & ~core_up);
  assign complete_data = (apb_pwrite | complete_error) ? '0 : (confirming ? apb_prdata : read_value);

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
    end else if (send_reload || send_access) begin
      request <= 1'b1;
    end else if (abort || finish) begin
      request <= 1'b0;
    end
  end

  // two drain cycles cover a late acknowledge from a core just out of reset
  // and the synchronizer delay after an apb reset
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      draining <= 1'b1;
      drain_count <= '0;
    end else if (abort || finish) begin
      draining <= 1'b1;
      drain_count <= '0;
    end else if (draining) begin
      if (drain_count != 2'd2) begin
        drain_count <= drain_count + 2'd1;
      end else if (!acknowledge_seen) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      loaded <= 1'b0;
    end else if (!core_up) begin
      loaded <= 1'b0;
    end else if (finish && request_reload) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      confirming <= 1'b0;
    end else if (capture) begin
      confirming <= 1'b1;
    end else if (confirm_end) begin
      confirming <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      access_pending <= 1'b0;
    end else if (complete) begin
      access_pending <= 1'b0;
    end else if (start && hit_core) begin
      access_pending <= 1'b1;
    end
  end

  // changed only while the handshake is idle
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      request_reload <= 1'b0;
      request_init <= 1'b0;
      request_status <= 1'b0;
      request_counter <= '0;
      request_swap_enable <= 1'b0;
      request_swap_threshold <= '0;
      request_epoch_cycles <= '0;
      request_init_first <= '0;
      request_init_count <= '0;
    end else if (send_reload) begin
      request_reload <= 1'b1;
      request_init <= 1'b0;
      request_swap_enable <= setting_swap_enable;
      request_swap_threshold <= setting_swap_threshold;
      request_epoch_cycles <= setting_epoch_cycles;
      request_init_first <= setting_init_first;
      request_init_count <= setting_init_count;
    end else if (send_access) begin
      request_reload <= 1'b0;
      request_init <= write_init;
      request_status <= apb_paddr == ADDR_STATUS;
      // counters sit at 0x020 to 0x02C in the core's event order
      request_counter <= apb_paddr[3:2];
      request_swap_enable <= write_swap_enable;
      request_swap_threshold <= write_swap_threshold;
      request_epoch_cycles <= write_epoch_cycles;
      request_init_first <= write_init_first;
      request_init_count <= write_init_count;
    end
  end

  // a write takes effect here only once the core has its copy
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      setting_swap_enable <= SWAP_ENABLE_RESET;
      setting_swap_threshold <= SWAP_THRESHOLD_RESET;
      setting_epoch_cycles <= EPOCH_CYCLES_RESET;
      setting_init_first <= INIT_FIRST_RESET;
      setting_init_count <= INIT_COUNT_RESET;
    end else if (finish) begin
      setting_swap_enable <= request_swap_enable;
      setting_swap_threshold <= request_swap_threshold;
      setting_epoch_cycles <= request_epoch_cycles;
      setting_init_first <= request_init_first;
      setting_init_count <= request_init_count;
    end
  end

  // apb response
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (transfer_end) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (complete) begin
      apb_pready <= 1'b1;
      apb_pslverr <= complete_error;
      apb_prdata <= complete_data;
    end else if (capture) begin
      apb_prdata <= core_read_data;
    end
  end

  // request data holds while the core may sample it
  assert property (@(posedge apb_pclk) disable iff (!apb_reset_n)
    request && $past(request) |-> $stable({request_reload, request_init, request_status, request_counter,
                                           request_swap_enable, request_swap_threshold, request_epoch_cycles,
                                           request_init_first, request_init_count}));

  assert property (@(posedge apb_pclk) disable iff (!apb_reset_n)
    $rose(request) |-> !acknowledge_seen);

  assert property (@(posedge apb_pclk) disable iff (!apb_reset_n)
    apb_pready |=> !apb_pready);

endmodule
