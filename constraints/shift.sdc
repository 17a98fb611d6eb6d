if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# test clock on every clock input
create_clock -name scan_clk -period 10000 [get_ports {core_clk apb_pclk d2d_tx_clk d2d_rx0_clk d2d_rx1_clk d2d_rx2_clk d2d_rx3_clk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: test bypasses on
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin inactive while it shifts. A reset would
# clear the reset synchronizers, which no chain holds, and under test_mode
# the pins reach the registers' reset logic directly.
set_case_analysis 1 [get_ports {core_rst_n apb_presetn d2d_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# every other port against the test clock
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
