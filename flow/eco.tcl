source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] summary.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# transmit lanes are judged one corner at a time, as after routing
set_false_path -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]

# The router draws M1 across the horizontal M1 finger of an input pin where
# the cell has its V0. The M1 there is then wider than the V0, which the
# kit's rule V0.M1.AUX.3 forbids and the router does not know. Sign-off's
# deck found one such crossing in Run 22, on net10234 at the A1 pin of an
# AO21x1 at (189.19, 104.89). Each net listed here loses its wires and is
# routed again from M2 up, so that it reaches its pins by vias alone.
set eco_nets {net10234}

set block [ord::get_db_block]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the routed database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: net $name has no wires"
  }
  odb::dbWire_destroy $wire
}
puts "eco: routing [llength $eco_nets] nets again from M2: $eco_nets"
detailed_route -output_drc $results/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# the listed nets must be routed again with no violation
set report [open $results/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
  error "eco: $violations router violations after the ECO, see $results/drc.rpt"
}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "eco: net $name was not routed again"
  }
}

write_db $results/eco.odb
write_def $results/eco.def

# timing on extracted wires, as after routing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco.spef
}
timing_summary $results/timing.txt "after the ECO (extracted)"
