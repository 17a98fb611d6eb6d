source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] summary.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
set spare_islands [spare_check shift_hold]
source $platform/setRC.tcl
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Shift mode has its own hold misses: one test clock drives every tree, and
# the receive capture flops sit later on it than the mean arrival that the
# input budgets count from (Run 06). The functional repair cannot see them,
# so this session reads the shift-mode constraints alone and repairs hold.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
timing_summary $results/timing_before.txt "shift mode after the tree, before its hold repair (placement parasitics)"

# A transmit lane's flops drive its pins through the pin buffers alone, so
# that data and forwarded clock stay matched. Their nets are closed to the
# hold repair, which would otherwise buffer the lane outputs for shift mode.
set block [ord::get_db_block]
set lane_nets 0
foreach bterm [$block getBTerms] {
  if {![regexp {^d2d_tx[0-3]_(data\[[0-9]+\]|valid)$} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $port_net setDoNotTouch 1
  $buffer_input setDoNotTouch 1
  incr lane_nets 2
}
puts "shift_hold: $lane_nets transmit lane nets closed to repair"

# Only the receive capture flops get a margin, as added hold uncertainty at
# their clock pins, for the step from placement estimates to extracted
# wires. A margin everywhere put 4,400 buffers on scan paths that were
# already met. The constraints' value returns afterwards.
set capture_ends [get_fanout -from [get_ports {d2d_rx*_data[*] d2d_rx*_valid}] -endpoints_only -flat]
set capture_clock_pins [get_pins -of_objects [get_cells -of_objects $capture_ends] -filter "direction == input && is_clock"]
puts "shift_hold: [llength $capture_ends] receive capture ends"
set_clock_uncertainty -hold 23 $capture_clock_pins

# the kit's hold buffers give the 50 to 60 ps in two or three cells
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 0
set_dont_use $dont_use
set_clock_uncertainty -hold 8 $capture_clock_pins
detailed_placement
check_placement

estimate_parasitics -placement
timing_summary $results/timing.txt "shift mode after its hold repair (placement parasitics)"
spare_check shift_hold $spare_islands
write_db $results/shift_hold.odb
