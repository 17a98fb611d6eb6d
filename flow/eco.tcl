source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] summary.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
# on a metal ECO's database, the spares that it connected
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  spare_used_read $::env(SPARES_USED)
}
set spare_islands [spare_check eco]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# transmit lanes are judged one corner at a time, as after routing
set_false_path -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]

# V0 cuts of the kit's cells, in nm from each cell's origin
source $::env(CELL_V0)

# True when the intervals cover low to high without a gap.
proc covers {intervals low high} {
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from > $low} break
    if {$to > $low} {
      set low $to
    }
  }
  return [expr {$low >= $high}]
}

# The kit's deck flags a V0 under rule V0.M1.AUX.3 when none of its edges
# lies on an edge of the M1 over it. A horizontal pin finger is as tall as
# its V0 and meets the rule until routed M1 (a wire or the M1 pad of a via)
# crosses the finger over the cut and covers its last free edges. The router
# cannot see this, because the V0 lies inside the cell. The query returns
# each signal pin's V0 that routed M1 of its own net touches and leaves with
# no free edge: net, instance, pin, cut centre in um and the kinds of M1 over
# the cut.
proc v0_crossings {block} {
  global cell_v0
  set scale [expr {[$block getDbUnitsPerMicron] / 1000}]
  if {$scale < 1} {
    error "eco: database units finer than 1 nm are needed for the V0 table"
  }
  set via_pads {}
  set pin_shapes {}
  set m1_shapes 0
  set touched 0
  set crossings {}
  set shape [odb::new_dbShape]
  set shapes [odb::dbWireShapeItr]

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # routed M1 of the net: wires and the M1 pads of vias
    set rects {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
        if {![dict exists $via_pads $name]} {
          set pads {}
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "M1"} {
              lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          dict set via_pads $name $pads
        }
        lassign [$shape getViaXY] x y
        foreach pad [dict get $via_pads $name] {
          lassign $pad x0 y0 x1 y1
          lappend rects [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] "via pad"]
        }
      } elseif {[[$shape getTechLayer] getName] eq "M1"} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
    if {![llength $rects]} continue
    incr m1_shapes [llength $rects]

    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set bbox [$inst getBBox]
      lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] ix0 iy0 ix1 iy1
      set near {}
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $ix1 && $ix0 <= $x1 && $y0 <= $iy1 && $iy0 <= $y1} {
          lappend near $rect
        }
      }
      if {![llength $near]} continue

      # pin boxes on M1 and the V0 cuts under them, in the master's frame
      set key [$master getName]/[$mterm getName]
      if {![dict exists $pin_shapes $key]} {
        set boxes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M1"} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        if {[llength $boxes] && ![dict exists $cell_v0 [$master getName]]} {
          error "eco: the V0 table has no cell [$master getName]"
        }
        set cuts {}
        if {[llength $boxes]} {
          foreach cut [dict get $cell_v0 [$master getName]] {
            lassign [lmap value $cut {expr {$value * $scale}}] x0 y0 x1 y1
            foreach box $boxes {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                lappend cuts [list $x0 $y0 $x1 $y1]
                break
              }
            }
          }
        }
        dict set pin_shapes $key [list $boxes $cuts]
      }
      lassign [dict get $pin_shapes $key] boxes cuts
      if {![llength $cuts]} continue

      # into the die's frame
      set width [$master getWidth]
      set height [$master getHeight]
      lassign [$inst getLocation] left bottom
      set orient [$inst getOrient]
      set placed {}
      foreach group [list $boxes $cuts] {
        set moved {}
        foreach box $group {
          lassign $box x0 y0 x1 y1
          switch $orient {
            R0 {lappend moved [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]}
            R180 {lappend moved [list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]]}
            MX {lappend moved [list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]]}
            MY {lappend moved [list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]]}
            default {error "eco: [$inst getName] stands in orientation $orient"}
          }
        }
        lappend placed $moved
      }
      lassign $placed placed_boxes placed_cuts

      foreach cut $placed_cuts {
        lassign $cut x0 y0 x1 y1
        set region $placed_boxes
        set over {}
        foreach rect $near {
          lassign $rect rx0 ry0 rx1 ry1 kind
          if {$rx0 <= $x1 && $x0 <= $rx1 && $ry0 <= $y1 && $y0 <= $ry1} {
            lappend region $rect
            if {$rx0 < $x1 && $x0 < $rx1 && $ry0 < $y1 && $y0 < $ry1} {
              lappend over $kind
            }
          }
        }
        if {[llength $region] == [llength $placed_boxes]} continue
        incr touched

        # M1 just outside each edge of the cut
        set above {}
        set below {}
        set west {}
        set east {}
        foreach rect $region {
          lassign $rect rx0 ry0 rx1 ry1
          if {$ry0 <= $y1 && $y1 < $ry1} {lappend above [list $rx0 $rx1]}
          if {$ry0 < $y0 && $y0 <= $ry1} {lappend below [list $rx0 $rx1]}
          if {$rx0 < $x0 && $x0 <= $rx1} {lappend west [list $ry0 $ry1]}
          if {$rx0 <= $x1 && $x1 < $rx1} {lappend east [list $ry0 $ry1]}
        }
        if {[covers $above $x0 $x1] && [covers $below $x0 $x1] && [covers $west $y0 $y1] && [covers $east $y0 $y1]} {
          lappend crossings [list [$net getName] [$inst getName] [$mterm getName] \
            [expr {($x0 + $x1) / 2.0 / [$block getDbUnitsPerMicron]}] \
            [expr {($y0 + $y1) / 2.0 / [$block getDbUnitsPerMicron]}] [lsort -unique $over]]
        }
      }
    }
  }
  odb::delete_dbShape $shape

  # Every M1 pin is reached through a via with an M1 pad, and many of those
  # land on a cut, so a query that found neither has checked nothing.
  if {!$m1_shapes} {
    error "eco: no routed M1 found, so no V0 was checked"
  }
  if {!$touched} {
    error "eco: routed M1 touched no pin V0, so the V0 table does not match the cells"
  }
  puts "eco: $m1_shapes routed M1 shapes, $touched pin V0 cuts touched by them, [llength $crossings] with no free edge"
  return $crossings
}

# crossings of the routed layout
set block [ord::get_db_block]
set crossings [v0_crossings $block]
set listing [open $results/v0_crossings.txt w]
foreach crossing $crossings {
  lassign $crossing net inst pin x y kinds
  set line [format "eco: V0 crossing on %s at %s/%s, V0 at (%.3f, %.3f), M1 over it: %s" $net $inst $pin $x $y [join $kinds ", "]]
  puts $line
  puts $listing $line
}
close $listing
set eco_nets [lsort -unique [lmap crossing $crossings {lindex $crossing 0}]]

# as a check alone, any crossing fails
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK)} {
  if {[llength $crossings]} {
    error "eco: [llength $crossings] V0 crossings on [llength $eco_nets] nets"
  }
  puts "eco: no V0 crossing"
  exit
}

# Each net with a crossing loses its wires and is routed again from M2 up,
# so that it reaches its pins by vias. A layout without crossings is written
# out as it was read.
if {[llength $eco_nets]} {
  foreach name $eco_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "eco: routing [llength $eco_nets] nets again from $min_routing_layer: $eco_nets"
  detailed_route -output_drc $results/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

  set report [open $results/drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations} {
    error "eco: $violations router violations after the ECO, see $results/drc.rpt"
  }
  foreach name $eco_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco: net $name was not routed again"
    }
  }
  set left [v0_crossings $block]
  if {[llength $left]} {
    error "eco: [llength $left] V0 crossings left after the ECO: [lsort -unique [lmap crossing $left {lindex $crossing 0}]]"
  }
}

spare_check eco $spare_islands
write_db $results/eco.odb
write_def $results/eco.def

# timing on extracted wires, as after routing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco.spef
}
timing_summary $results/timing.txt "after the ECO (extracted)"
