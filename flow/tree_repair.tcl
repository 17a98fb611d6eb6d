source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] summary.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
set spare_islands [spare_check tree_repair]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# Port budgets follow the tree, so the constraints are read with the tree
# built. The transmit lanes stay out of repair: with two corners loaded their
# forwarded clocks mix the corners' latencies. They are balanced and judged
# one corner at a time. scan_en is left free so that shift paths get hold
# repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
timing_summary $results/timing_before.txt "after the tree and the chains, before repair (placement parasitics)"

set hold_margin 5
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary $results/timing.txt "after the tree, the chains and repair (placement parasitics)"

spare_check tree_repair $spare_islands
write_db $results/tree_repair.odb
