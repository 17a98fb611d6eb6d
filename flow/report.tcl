source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing at the slow corner
set table {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -slack_max 0]
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  dict set table $name [list $slack [llength $ends] ""]
}
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set total_setup [total_negative_slack -max]

# setup ends within 150 ps of failing, by start and end register or port,
# bit indexes dropped
proc bus_of {pin} {
  regsub -all {\[[0-9]+\]} [get_full_name $pin] {} name
  regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name {} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 150] {
  set key [list [bus_of [get_property $path startpoint]] [bus_of [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}
set rows {}
dict for {key value} $pairs {
  lappend rows [concat $key $value]
}
set by_pair [open $reports/setup_by_start_end.txt w]
puts $by_pair [format "%9s %6s  %s -> %s" "worst ps" ends start end]
foreach row [lsort -real -index 3 $rows] {
  lassign $row start end count worst
  puts $by_pair [format "%9.1f %6d  %s -> %s" $worst $count $start $end]
}
close $by_pair

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/electrical.txt

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    set kind [dict get {R RVT L LVT SL SLVT} $vt]
  } else {
    set kind other
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
set cells 0
foreach kind {RVT LVT SLVT other} {
  if {[dict exists $counts $kind]} {
    incr cells [dict get $counts $kind]
  }
}
set used 0.0
dict for {kind area} $areas {
  set used [expr {$used + $area}]
}
set cell_report [open $reports/cells.txt w]
puts $cell_report [format "%-8s %8s %8s %12s" kind count share "area um2"]
foreach kind {RVT LVT SLVT other tap macro} {
  if {![dict exists $counts $kind]} continue
  set share [expr {$kind in {RVT LVT SLVT other} ? [format %.1f%% [expr {100.0 * [dict get $counts $kind] / $cells}]] : "-"}]
  puts $cell_report [format "%-8s %8d %8s %12.1f" $kind [dict get $counts $kind] $share [dict get $areas $kind]]
}
puts $cell_report ""
puts $cell_report "placed cells without taps and macros: $cells"
puts $cell_report [format "die: %.3f x %.3f um" [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts $cell_report [format "core area: %.1f um2" $core_area]
puts $cell_report [format "utilization: %.1f%%" [expr {100 * $used / $core_area}]]
close $cell_report

# congestion from a trial global route, not saved
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
set hot {}
set report [open $reports/congestion.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
    dict incr hot [format "%.0f %.0f" [expr {20 * floor($x / 20)}] [expr {20 * floor($y / 20)}]]
  }
}
close $report
set congestion [open $reports/congestion.txt w]
puts $congestion "gcell edges over the adjusted capacity, by 20 um square (lower left corner in um):"
foreach {square count} [lsort -stride 2 -index 1 -integer -decreasing $hot] {
  puts $congestion [format "  %-10s %5d" $square $count]
}
close $congestion

# Transmit lanes against a trial tree of d2d_tx_clk alone. Before the tree
# the forwarded clocks are ideal, so the gate and matched delay that they pass
# would count for nothing. The trial is not saved, and the other clocks of this
# session are not timed after it.
if {!$::clock_tree_built} {
  set_wire_rc -clock -layer $clock_wire_layer
  clock_tree_synthesis -clk_nets d2d_tx_clk -buf_list $clock_buffers
  set_propagated_clock [get_clocks {d2d_tx_clk d2d_tx*_fwd_clk}]
  estimate_parasitics -placement
  foreach lane {0 1 2 3} {
    set name d2d_tx${lane}_fwd_clk
    set setup [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    set hold [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
    set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 100 -slack_max 0]
    dict set table $name [list [format %.1f [get_property [lindex $setup 0] slack]] [llength $ends] \
      [format "trial tree, hold %.1f" [get_property [lindex $hold 0] slack]]]
  }
  report_checks -path_delay min_max -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}] -group_path_count 2 \
    -format full_clock_expanded -digits 1 > $reports/transmit_lanes.txt
}

set summary [open $reports/timing.txt w]
puts $summary [format "%-18s %12s %8s  %s" clock "setup WNS ps" failing note]
dict for {name row} $table {
  lassign $row slack count note
  puts $summary [format "%-18s %12s %8d  %s" $name $slack $count $note]
}
puts $summary ""
puts $summary "worst setup slack, ideal clocks: [format %.1f $worst_setup] ps"
puts $summary "worst hold slack, ideal clocks: [format %.1f $worst_hold] ps"
puts $summary "total negative setup slack, ideal clocks: [format %.1f $total_setup] ps"
close $summary

