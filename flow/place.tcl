source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# The transmit lanes are timed against their forwarded clocks, which are ideal
# until the tree is built, so placement would size the lane flops for a miss
# that is not there. These paths are left alone here (this session only) and
# judged once the clocks propagate.
set_false_path -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc insts_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

proc area_of {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc fence {name insts x0 y0 x1 y1} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "fence %s: %d cells, %.1f um2 in %.1f x %.1f um" $name [llength $insts] [area_of $insts] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# pins of a port pattern as {low high} along their edge
proc pin_span {pattern axis} {
  global dbu
  set low 1e9
  set high -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
      set low [expr {min($low, $centre / $dbu)}]
      set high [expr {max($high, $centre / $dbu)}]
    }
  }
  list $low $high
}

proc drives_output_port {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [drives_output_port [$out getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Feed-through stages in the west and east edge columns, level with their
# pins, so that the feed-through takes no placement area in the centre.
set first_stage {}
set second_stage {}
foreach inst [insts_like *u_feedthrough*] {
  if {![[$inst getMaster] isSequential]} continue
  if {[drives_output_port [[$inst findITerm QN] getNet] 2]} {
    lappend second_stage $inst
  } else {
    lappend first_stage $inst
  }
}
if {[llength $first_stage] != 513 || [llength $second_stage] != 513} {
  error "feed-through stages of [llength $first_stage] and [llength $second_stage] flops, 513 each expected"
}
lassign [pin_span ft_in* y] low high
fence feedthrough_in $first_stage $core_x0 [expr {$low - 2}] [expr {$core_x0 + $feedthrough_column}] [expr {$high + 2}]
lassign [pin_span ft_out* y] low high
fence feedthrough_out $second_stage [expr {$core_x1 - $feedthrough_column}] [expr {$low - 2}] $core_x1 [expr {$high + 2}]

# Each far port lane in a cluster at its own pins, no deeper than the south
# strip: a transmit lane is its 33 flops and the forwarding gate, a receive
# lane its capture flops and the write side of its FIFO.
set lane_spacing [expr {($core_x1 - $core_x0) / 8}]
foreach lane {0 1 2 3} {
  foreach {kind ports} [list rx d2d_rx${lane}_* tx d2d_tx${lane}_*] {
    set insts [insts_like *u_far_port*u_${kind}_lane${lane}*]
    set area [area_of $insts]
    lassign [pin_span $ports x] low high
    set span [expr {max($high - $low + 3.0, $area / $lane_density / $south_strip)}]
    set span [expr {min($span, $lane_spacing - 1.0)}]
    set x0 [expr {($low + $high - $span) / 2}]
    set depth [expr {max(2.7, $area / $lane_density / $span)}]
    fence ${kind}_lane$lane $insts $x0 $core_y0 [expr {$x0 + $span}] [expr {$core_y0 + $depth}]
  }
}

# forwarding gates and matched delays stay as written
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match *u_fwd_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Transmit lane flops and their pin buffers keep their sizes, which the
# forwarded clock's gate and matched delay were chosen against, while
# placement optimizes. They are released at the end of this stage.
set lane_cells {}
foreach inst [insts_like *u_far_port*u_tx_lane*] {
  if {[[$inst getMaster] isSequential]} {
    lappend lane_cells $inst
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^d2d_tx[0-3]_(data\[[0-9]+\]|valid)$} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend lane_cells [$iterm getInst]
    }
  }
}
foreach inst $lane_cells {
  $inst setDoNotTouch 1
}

# Timing-driven global placement can take a port buffer out again (it left
# near_rsp_data[204] driving logic directly), and sign-off wants a buffer
# between every port and the logic, so they are held until it is done.
set port_buffer_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer && ![$inst isDoNotTouch]} {
      lappend port_buffer_cells $inst
    }
  }
}
foreach inst $port_buffer_cells {
  $inst setDoNotTouch 1
}

global_placement -timing_driven -virtual_cts -density $place_density

foreach inst $port_buffer_cells {
  $inst setDoNotTouch 0
}

# The channel limits have steered global placement. Taps in the channels lie
# under them, which the legality check refuses, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# spare islands, placed among the cells before legalization and repair
source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
# scan_en is held by case analysis but still needs a tree to every flop
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
source [file join [file dirname [info script]] metal_bits.tcl]
detailed_placement
check_placement
foreach inst $lane_cells {
  $inst setDoNotTouch 0
}

spare_check place $spare_islands
lassign [spare_farthest] farthest far_cell
puts [format "place: farthest cell from a spare island %.1f um (%s), limit %.1f" $farthest $far_cell $spare_limit]
if {$farthest > $spare_limit} {
  error "place: $far_cell lies beyond the spare islands' reach"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/place.odb
write_def $results/place.def
