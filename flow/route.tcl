source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] summary.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
set spare_islands [spare_check route]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# transmit lanes are judged one corner at a time, scan_en is left free
set_false_path -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]
unset_case_analysis [get_ports scan_en]

# Clock nets that reach no register, the trunks from the pins, go on M6 and
# M7. Leaves stay on the signal layers.
set trunk_layers M6-M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# global route, which stops here on overflow
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
timing_summary $results/timing_global.txt "after global routing (global route parasitics)"

# hold and setup on global routes, then the changed nets again
set hold_margin 5

# The SRAM inputs' hold came out up to 8 ps worse on extracted wires than on
# global routes (Run 05), so repair sees 10 ps more hold
# uncertainty at the SRAM clock pins. The SDC's value returns afterwards.
set macro_clock_pins [get_pins {*/clk */wclk */rclk}]
set_clock_uncertainty -hold 18 $macro_clock_pins
global_route -start_incremental
# nets under case analysis too, such as test_mode, whose slew sign-off judges
repair_design -case_ports
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set_clock_uncertainty -hold 8 $macro_clock_pins
estimate_parasitics -global_routing
timing_summary $results/timing_repaired.txt "after repair on global routes (global route parasitics)"

# The kit has no antenna rules, so a violation here means a wrong setup.
set antennas [check_antennas -report_file $results/antenna.txt]
if {$antennas} {
  error "$antennas antenna violations, and the kit has no diode to repair them"
}

# Detailed routing starts at M2, as the global route does. M1 wires into the
# pins crossed the V0 under horizontal pin fingers (V0.M1.AUX.3), which the
# router cannot see, because the V0 lies inside the cell.
detailed_route -output_drc $results/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Nets that the router left with a violation lose their wires and are routed
# once more around everything else. An open at a pin that the router could
# not reach comes back the same way unless the wires around it go too, so
# each further pass also frees the nets of every cell within a widening
# distance of each violation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set pass 0} {$pass < 3} {incr pass} {
  set dirty {}
  set boxes {}
  set report [open $results/drc.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set dirty $name 1
        }
      }
    } elseif {[regexp {bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $report
  if {![dict size $dirty]} break

  set reach [expr {round($pass * $dbu)}]
  if {$reach > 0} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach violation $boxes {
        lassign [lmap value $violation {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set dirty [$net getName] 1
          }
        }
      }
    }
  }

  puts "route: routing [dict size $dirty] nets again: [dict keys $dirty]"
  foreach name [dict keys $dirty] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $results/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# fill every gap in the rows, then supplies of the new cells
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# cells and their area, fill, taps and SRAMs left out
set cells 0
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set area_report [open $results/cells.txt w]
puts $area_report [format "cells: %d, cell area %.1f um2, utilization with taps and SRAMs %.1f%%" $cells $cell_area \
  [expr {100 * $used / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]
close $area_report

spare_check route $spare_islands
write_db $results/route.odb
write_def $results/route.def

# timing on extracted wires, after the database is written; the kit has one
# set of extraction rules, read for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/route.spef
}
timing_summary $results/timing.txt "after detailed routing (extracted)"
