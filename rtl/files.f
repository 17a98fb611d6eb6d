rtl/fmc_pkg.sv
rtl/fmc_secded.sv
rtl/fmc_reset_sync.sv
rtl/fmc_sync.sv
rtl/fmc_clock_gate.sv
rtl/fmc_metal_bit.sv
rtl/fmc_tag_ram.sv
rtl/fmc_swap_ram.sv
rtl/fmc_feedthrough.sv
rtl/fmc_reg_core.sv
rtl/fmc_apb_regs.sv
rtl/fmc_counters.sv
rtl/fmc_tag_pipe.sv
rtl/fmc_swap_buffer.sv
rtl/fmc_swap_lines.sv
rtl/fmc_table_init.sv
rtl/fmc_swap_engine.sv
rtl/fmc_async_fifo.sv
rtl/fmc_clock_delay.sv
rtl/fmc_far_tx.sv
rtl/fmc_tx_framer.sv
rtl/fmc_tx_lane.sv
rtl/fmc_rx_lane.sv
rtl/fmc_far_rx.sv
rtl/fmc_link_flush.sv
rtl/fmc_far_port.sv
rtl/fmc_first_one.sv
rtl/fmc_round_robin.sv
rtl/fmc_issue_channel.sv
rtl/fmc_fill_slots.sv
rtl/fmc_line_buffer.sv
rtl/fmc_mesh_ingress.sv
rtl/fmc_mesh_egress.sv
rtl/fmc_near_port.sv
rtl/fmc_tracker.sv
rtl/boaster_fmc.sv
