if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core
create_clock -name core_clk -period 1176.5 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# far port transmit and its forwarded clocks
create_clock -name d2d_tx_clk -period 1000 [get_ports d2d_tx_clk]
foreach lane {0 1 2 3} {
  create_generated_clock -name d2d_tx${lane}_fwd_clk -source [get_ports d2d_tx_clk] -divide_by 1 [get_ports d2d_tx${lane}_fwd_clk]
}

# far port receive lanes
foreach lane {0 1 2 3} {
  create_clock -name d2d_rx${lane}_clk -period 1000 [get_ports d2d_rx${lane}_clk]
}
set_clock_uncertainty -setup 30 [get_clocks {d2d_tx_clk d2d_tx*_fwd_clk d2d_rx*_clk}]
set_clock_uncertainty -hold 8 [get_clocks {d2d_tx_clk d2d_tx*_fwd_clk d2d_rx*_clk}]

# register access
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan and test bypasses are held off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# mesh
set mesh_inputs [get_ports {mesh_req_valid mesh_req_write mesh_req_addr[*] mesh_req_id[*] mesh_req_data[*] mesh_req_last mesh_rsp_ready}]
set mesh_outputs [get_ports {mesh_req_ready mesh_rsp_valid mesh_rsp_write mesh_rsp_id[*] mesh_rsp_data[*] mesh_rsp_last mesh_rsp_error}]
set_input_delay {*}$core -max 600 $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max 600 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# near port
set near_inputs [get_ports {near_req_ready near_rsp_valid near_rsp_id[*] near_rsp_data[*] near_rsp_last near_rsp_error}]
set near_outputs [get_ports {near_req_valid near_req_write near_req_addr[*] near_req_id[*] near_req_data[*] near_req_mask[*] near_req_last near_rsp_ready}]
set_input_delay {*}$core -max 450 $near_inputs
set_input_delay {*}$core -min 0 $near_inputs
set_output_delay {*}$core -max 450 $near_outputs
set_output_delay {*}$core -min 0 $near_outputs

# feed-through
set_input_delay {*}$core -max 530 [get_ports {ft_in_valid ft_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ft_in_valid ft_in_data[*]}]
set_output_delay {*}$core -max 530 [get_ports {ft_out_valid ft_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ft_out_valid ft_out_data[*]}]

# scan ports, idle in this mode
set_input_delay {*}$core -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# register access
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# receive lanes, at the pins against their own clock
foreach lane {0 1 2 3} {
  set_input_delay -clock d2d_rx${lane}_clk -max 550 [get_ports "d2d_rx${lane}_data[*] d2d_rx${lane}_valid"]
  set_input_delay -clock d2d_rx${lane}_clk -min 400 [get_ports "d2d_rx${lane}_data[*] d2d_rx${lane}_valid"]
}

# transmit lanes, at the pins within 50 ps of their forwarded clock
foreach lane {0 1 2 3} {
  set_output_delay -clock d2d_tx${lane}_fwd_clk -max -50 [get_ports "d2d_tx${lane}_data[*] d2d_tx${lane}_valid"]
  set_output_delay -clock d2d_tx${lane}_fwd_clk -min 50 [get_ports "d2d_tx${lane}_data[*] d2d_tx${lane}_valid"]
}

# Data and forwarded clock leave on the same edge of d2d_tx_clk, so setup
# compares that edge and hold the one before it. The bench asserts that
# same edge at every lane bit and forwarded clock (tb_lane_edges).
set_multicycle_path -setup 0 -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]
# hold on the edge before, as for the setup multicycle above
set_multicycle_path -hold -1 -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]

# Resets assert asynchronously and are released by each domain's synchronizer,
# so the pins are bounded to one link period and have no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n apb_presetn d2d_rst_n}]
# asynchronous reset pins, bounded above
set_false_path -hold -from [get_ports {core_rst_n apb_presetn d2d_rst_n}]

# Core and transmit are asynchronous: FIFO pointers are Gray coded and pass
# two-flop synchronizers, so their skew is held to one transmit period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks d2d_tx_clk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks d2d_tx_clk]
# transmit FIFO read pointer and flush acknowledge back to the core
set_max_delay -ignore_clock_latency 1000 -from [get_clocks d2d_tx_clk] -to [get_clocks core_clk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks d2d_tx_clk] -to [get_clocks core_clk]

# Receive lanes are mesochronous and timed as asynchronous: lane FIFO pointers
# are Gray coded and synchronized, so their skew is held to one lane period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks d2d_rx*_clk] -to [get_clocks core_clk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks d2d_rx*_clk] -to [get_clocks core_clk]
# lane FIFO read pointers back to the lanes
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks d2d_rx*_clk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks d2d_rx*_clk]

# Register copies cross to the core by a request and acknowledge handshake with
# held data, so the data skew is held to one core period.
set_max_delay -ignore_clock_latency 1176.5 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# acknowledge and status back to the register side
set_max_delay -ignore_clock_latency 1176.5 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
