# Spare islands, created on the globally placed design before legalization.
# Each island is the mix of spare_mix in two rows around its anchor, named
# spare_<island>_<kind>. Inputs go to the island's tie cells, outputs stay
# open. Gates and tie cells are dont_touch. The flops are left free, because
# a dont_touch flop stops the tree builder, and nothing in the flow removes
# an unloaded cell.
set db [ord::get_db]
set row_height 0.27
set spare_cells {}
set island_width 0.0
foreach {kind cell tie} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  dict set spare_cells $kind $master
  set island_width [expr {$island_width + double([$master getWidth]) / $dbu}]
}
set island_half [expr {$island_width / 4 + 0.5}]

# macros with their halo, which no island may touch
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
    [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}] [$inst getName] [$inst getOrient]]
}

# nearest anchor to x y whose island fits in the core, clear of the macros
proc free_spot {x y} {
  global keep_outs island_half row_height core_x0 core_y0 core_x1 core_y1 spare_reach
  for {set radius 0.0} {$radius <= $spare_reach} {set radius [expr {$radius + 0.5}]} {
    foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius $radius $radius -$radius $radius $radius -$radius -$radius -$radius] {
      set ax [expr {$x + $dx}]
      set ay [expr {$y + $dy}]
      set x0 [expr {$ax - $island_half}]
      set x1 [expr {$ax + $island_half}]
      set y0 [expr {$ay - $row_height - 0.3}]
      set y1 [expr {$ay + $row_height + 0.3}]
      if {$x0 < $core_x0 + 0.5 || $x1 > $core_x1 - 0.5 || $y0 < $core_y0 || $y1 > $core_y1} continue
      set clear 1
      foreach box $keep_outs {
        lassign $box kx0 ky0 kx1 ky1
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $ax $ay]
      }
      if {$radius == 0.0} break
    }
  }
  return {}
}

# anchors: beside each far port lane, in the feed-through columns, in the
# channels between facing SRAMs, then the grid, then wherever a cell is still
# out of reach
set anchors {}
proc add_anchor {x y origin {region NULL}} {
  global anchors
  set spot [free_spot $x $y]
  if {![llength $spot]} {
    puts [format "spares: no room for an island near %.1f %.1f (%s)" $x $y $origin]
    return 0
  }
  lappend anchors [list {*}$spot $origin $region]
  return 1
}

# A receive lane's island joins its region and stands in the middle, which
# the edge of so deep a region would not reach. A transmit lane's stands on
# top of its single row of flops, which are matched to the forwarded clock.
# Legalization keeps other cells out of a region.
foreach lane {0 1 2 3} {
  set region [$block findRegion rx_lane$lane]
  set box [lindex [$region getBoundaries] 0]
  add_anchor [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] rx_lane$lane $region
  set box [lindex [[$block findRegion tx_lane$lane] getBoundaries] 0]
  add_anchor [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / $dbu + 1.0}] tx_lane$lane
}

# along a strip of a given width, islands close enough that a cell at its
# side is within reach
proc strip_count {length width} {
  global spare_reach
  expr {max(1, int(ceil($length / (2 * $spare_reach - $width))))}
}

foreach column {feedthrough_in feedthrough_out} {
  set region [$block findRegion $column]
  set box [lindex [$region getBoundaries] 0]
  set y0 [expr {[$box yMin] / $dbu}]
  set length [expr {[$box yMax] / $dbu - $y0}]
  set count [strip_count $length [expr {[$box dx] / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    add_anchor [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$y0 + ($index + 0.5) * $length / $count}] $column $region
  }
}

# A channel lies between the pin edges of a facing pair, a mirrored macro
# and the one east of it, over the height that both share.
foreach west $keep_outs {
  lassign $west wx0 wy0 wx1 wy1 west_name west_orient
  if {$west_orient ne "MY"} continue
  foreach east $keep_outs {
    lassign $east ex0 ey0 ex1 ey1 east_name east_orient
    set gap [expr {$ex0 - $wx1}]
    set low [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$east_orient ne "R0" || $gap < 2 * $island_half || $gap > 2 * $spare_reach || $high - $low < $spare_reach} continue
    set count [strip_count [expr {$high - $low}] $gap]
    for {set index 0} {$index < $count} {incr index} {
      add_anchor [expr {($wx1 + $ex0) / 2}] [expr {$low + ($index + 0.5) * ($high - $low) / $count}] "channel $west_name $east_name"
    }
  }
}
set placed_anchors [llength $anchors]

# Staggered grid from edge to edge of the core: rows at most the reach apart,
# points along a row at most twice the reach, every other row shifted by half
# of that. A grid point within a row pitch of an island placed above is left
# out, and one inside a macro moves to the nearest place beside it.
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_reach))}]
set row_pitch [expr {($core_y1 - $core_y0) / $grid_rows}]
set grid_columns [expr {int(ceil(($core_x1 - $core_x0) / (2 * $spare_reach)))}]
set point_pitch [expr {($core_x1 - $core_x0) / $grid_columns}]
puts [format "spares: grid rows %.2f um apart, points %.2f um apart along a row" $row_pitch $point_pitch]
proc near_anchor {x y distance} {
  global anchors placed_anchors
  foreach anchor [lrange $anchors 0 $placed_anchors-1] {
    if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) < $distance} {
      return 1
    }
  }
  return 0
}
for {set row 0} {$row <= $grid_rows} {incr row} {
  set y [expr {$core_y0 + $row * $row_pitch}]
  set shift [expr {$row % 2 ? 0.5 : 0.0}]
  for {set column 0} {$column + $shift <= $grid_columns} {incr column} {
    set x [expr {$core_x0 + ($column + $shift) * $point_pitch}]
    if {[near_anchor $x $y $row_pitch]} continue
    set spot [free_spot $x $y]
    if {[llength $spot] && ![near_anchor {*}$spot [expr {$row_pitch / 2}]]} {
      add_anchor {*}$spot grid
    }
  }
}

# Cells out of reach of every island, from the global placement. Each pass
# puts an island at the centre of the cells out of reach within reach of the
# farthest one, which keeps that one in reach, and updates the distances.
set cell_x {}
set cell_y {}
set cell_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend cell_names [$inst getName]
}
set reach [lrepeat [llength $cell_x] 1e9]
# distance to the island's outline, two rows around its anchor
proc update_reach {anchor} {
  global cell_x cell_y reach island_width row_height
  lassign $anchor ax ay
  set half [expr {$island_width / 4}]
  set updated {}
  foreach x $cell_x y $cell_y distance $reach {
    lappend updated [expr {min($distance, max(0.0, abs($x - $ax) - $half) + max(0.0, abs($y - $ay) - $row_height))}]
  }
  set reach $updated
}
foreach anchor $anchors {
  update_reach $anchor
}
while 1 {
  set farthest 0.0
  set index -1
  set at 0
  foreach distance $reach {
    if {$distance > $farthest} {
      set farthest $distance
      set index $at
    }
    incr at
  }
  if {$farthest <= $spare_reach} break
  set fx [lindex $cell_x $index]
  set fy [lindex $cell_y $index]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach x $cell_x y $cell_y distance $reach {
    if {$distance > $spare_reach && abs($x - $fx) + abs($y - $fy) <= $spare_reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set before [llength $anchors]
  add_anchor [expr {$sum_x / $count}] [expr {$sum_y / $count}] "fill for [lindex $cell_names $index]"
  if {[llength $anchors] == $before} {
    error [format "spares: %s lies %.1f um from every island and no island fits beside it" [lindex $cell_names $index] $farthest]
  }
  update_reach [lindex $anchors end]
}
puts [format "spares: %d anchors, farthest cell %.1f um from one after global placement" [llength $anchors] $farthest]

# each island in two rows centred on its anchor, inputs tied, outputs open
set island 0
set spare_area 0.0
foreach anchor $anchors {
  lassign $anchor ax ay origin region
  set name ${spare_prefix}_$island
  set x [expr {$ax - $island_width / 4}]
  set y [expr {$core_y0 + floor(($ay - $core_y0) / $row_height) * $row_height}]
  set placed 0.0
  set second_row 0
  set insts {}
  foreach {kind cell tie} $spare_mix {
    set master [dict get $spare_cells $kind]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    set width [expr {double([$master getWidth]) / $dbu}]
    if {!$second_row && $placed + $width / 2 > $island_width / 2} {
      set x [expr {$ax - $island_width / 4}]
      set y [expr {$y + $row_height}]
      set second_row 1
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    set x [expr {$x + $width}]
    set placed [expr {$placed + $width}]
    set spare_area [expr {$spare_area + $width * $row_height}]
    dict set insts $kind $inst
  }
  foreach tie {tie_high tie_low} {
    set net [odb::dbNet_create $block ${name}_${tie}_net]
    foreach iterm [[dict get $insts $tie] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
  }
  foreach {kind cell tie} $spare_mix {
    set inst [dict get $insts $kind]
    if {$tie ne ""} {
      set net [$block findNet ${name}_${tie}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie {tie_high tie_low} {
    [$block findNet ${name}_${tie}_net] setDoNotTouch 1
  }
  puts [format "spares: island %d at %.1f %.1f (%s)" $island $ax $ay $origin]
  incr island
}
set spare_islands $island
global_connect
puts [format "spares: %d islands, %d cells, %.1f um2" $spare_islands [expr {$spare_islands * [llength $spare_mix] / 3}] $spare_area]

# Tie cells of the metal revision register stay as drawn, so that a metal
# change of the revision can be read back. The RTL may not hold them yet.
set metal_ties 0
foreach inst [$block getInsts] {
  if {[string match $metal_revision_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr metal_ties
  }
}
puts "spares: $metal_ties metal revision cells kept"
