source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
set spare_islands [spare_check stitch]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan settings
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_L
set reset_sync_pattern {(reset_sync|u_core_reset_seen)\.}
set sync_first_pattern {_sync\.stage1(\\?\[[0-9]+\\?\])?\$}
# chains whose last flops are those of another clock than the core's
set scan_main_clock core_clk
set scan_tails {0 d2d_rx0_clk 1 d2d_rx1_clk 2 d2d_rx2_clk 3 d2d_rx3_clk 4 d2d_tx_clk 15 apb_pclk}

# Clock trees as built, traced from each clock port through buffers and clock
# gates. The net on a register's clock pin is its leaf.
set clock_of {}
set leaf_of {}
set children {}
set tree_root {}
foreach port [concat $scan_main_clock [dict values $scan_tails]] {
  set root [[$block findBTerm $port] getNet]
  dict set tree_root $port [$root getName]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set children [$net getName] {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $cell]} {
        if {$pin ne "CLK"} continue
      } elseif {![regexp {^(BUF|INV|HB)} $cell]} {
        if {$pin eq "CLK"} {
          dict set clock_of [$inst getName] $port
          dict set leaf_of [$inst getName] [$net getName]
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          dict lappend children [$net getName] [[$out getNet] getName]
          lappend pending [$out getNet]
        }
      }
    }
  }
}

# scan flops, less the reset synchronizers and the spare flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp $reset_sync_pattern $name] || [string match ${spare_prefix}_* $name]} continue
  if {![dict exists $clock_of $name]} {
    error "scan flop $name is reached by no clock port"
  }
  lappend flops $inst
}

proc centre_of_box {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centre {inst} {
  centre_of_box [$inst getBBox]
}

set by_clock {}
set leaf_flops {}
foreach inst $flops {
  dict lappend by_clock [dict get $clock_of [$inst getName]] $inst
  dict lappend leaf_flops [dict get $leaf_of [$inst getName]] $inst
}
foreach port [dict keys $by_clock] {
  if {$port ni [concat $scan_main_clock [dict values $scan_tails]]} {
    error "scan flops of $port have no place in the chains"
  }
}

# scan flops below each net of a tree, as their count and summed location
proc weigh {net} {
  global children leaf_flops weight
  set count 0
  set x 0.0
  set y 0.0
  if {[dict exists $leaf_flops $net]} {
    foreach inst [dict get $leaf_flops $net] {
      lassign [centre $inst] fx fy
      incr count
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
  }
  foreach child [dict get $children $net] {
    lassign [weigh $child] child_count child_x child_y
    incr count $child_count
    set x [expr {$x + $child_x}]
    set y [expr {$y + $child_y}]
  }
  dict set weight $net [list $count $x $y]
  list $count $x $y
}

proc distance {x0 y0 x1 y1} {
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# A leaf's flops, each next one the nearest to the one before.
proc leaf_order {insts} {
  global position
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[centre $inst]]
  }
  set order {}
  while {[llength $left]} {
    lassign $position px py
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $left {
      set d [distance $px $py [lindex $entry 1] [lindex $entry 2]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    set left [lreplace $left $best $best]
    lappend order $inst
    set position [list $x $y]
  }
  return $order
}

# Flops in the order of their tree. Below each net, its own leaf and the
# subtrees under its buffers and gates are taken nearest first from where the
# chain stands, so that consecutive flops share a leaf and consecutive leaves
# a parent wherever the tree allows.
proc tree_order {net} {
  global children leaf_flops weight position
  set items {}
  if {[dict exists $leaf_flops $net]} {
    set x 0.0
    set y 0.0
    set insts [dict get $leaf_flops $net]
    foreach inst $insts {
      lassign [centre $inst] fx fy
      set x [expr {$x + $fx / [llength $insts]}]
      set y [expr {$y + $fy / [llength $insts]}]
    }
    lappend items [list leaf $net $x $y]
  }
  foreach child [dict get $children $net] {
    lassign [dict get $weight $child] count x y
    if {$count} {
      lappend items [list tree $child [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  set order {}
  while {[llength $items]} {
    lassign $position px py
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set d [distance $px $py [lindex $item 2] [lindex $item 3]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $items $best] kind name
    set items [lreplace $items $best $best]
    if {$kind eq "leaf"} {
      lappend order {*}[leaf_order [dict get $leaf_flops $name]]
    } else {
      lappend order {*}[tree_order $name]
    }
  }
  return $order
}

# one clock's flops, from a given place
proc clock_order {port x y} {
  global tree_root position
  set position [list $x $y]
  set root [dict get $tree_root $port]
  weigh $root
  tree_order $root
}

# output port reached from a net through at most two buffers or inverters
proc reaches_output {net depth} {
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
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [reaches_output [$out getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# A chain never ends on a synchronizer's first stage, nor on a flop that
# drives an output pin, such as a transmit lane flop, whose pin timing would
# then carry the wire to the scan output.
proc bad_chain_end {inst} {
  global sync_first_pattern
  expr {[regexp $sync_first_pattern [$inst getName]] || [reaches_output [[$inst findITerm QN] getNet] 2]}
}

# Chains of near equal length, cut from the core's tree order. The smaller
# clocks each end a chain, behind a stretch of the core's, so that every
# lockup latch is clocked by the core and no lane clock reaches a latch.
set total [llength $flops]
set pin_box [[lindex [[$block findBTerm $scan_main_clock] getBPins] 0] getBBox]
set core_order [clock_order $scan_main_clock {*}[centre_of_box $pin_box]]
if {[llength $core_order] != [llength [dict get $by_clock $scan_main_clock]]} {
  error "the tree order holds [llength $core_order] of [llength [dict get $by_clock $scan_main_clock]] core flops"
}
set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  set tail_clock [expr {[dict exists $scan_tails $chain] ? [dict get $scan_tails $chain] : ""}]
  set head_length $length
  if {$tail_clock ne ""} {
    set head_length [expr {$length - [llength [dict get $by_clock $tail_clock]]}]
    if {$head_length < 1} {
      error "the flops of $tail_clock fill more than chain $chain"
    }
  }
  set head [lrange $core_order $taken [expr {$taken + $head_length - 1}]]
  set tail {}
  if {$tail_clock ne ""} {
    set tail [clock_order $tail_clock {*}[centre [lindex $head end]]]
  }
  set members [concat $head $tail]
  incr taken $head_length
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [bad_chain_end [lindex $members $index]]} {incr index -1} {}
  if {$index != $last} {
    set members [concat [lrange $members 0 $index-1] [lrange $members $index+1 end] [list [lindex $members $index]]]
  }
  lappend chains $members
}
if {$taken != [llength $core_order]} {
  error "chains hold $taken of [llength $core_order] core flops"
}

# leaf changes and flop to flop distance along the chains
set leaf_changes 0
set span 0.0
foreach members $chains {
  set previous ""
  foreach inst $members {
    set leaf [dict get $leaf_of [$inst getName]]
    lassign [centre $inst] x y
    if {$previous ne ""} {
      incr leaf_changes [expr {$leaf ne $previous}]
      set span [expr {$span + [distance $px $py $x $y]}]
    }
    set previous $leaf
    set px $x
    set py $y
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc place_between {inst a b} {
  global dbu
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  $inst setLocation [expr {round(($xa + $xb) / 2 * $dbu)}] [expr {round(($ya + $yb) / 2 * $dbu)}]
  $inst setPlacementStatus PLACED
}

# flop output net, made where the output is unread
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_scan_qn"]
  }
  $iterm getNet
}

# A flop that drives an output pin hands the chain on through a buffer
# beside it where the next flop is far, so that the pin's timing sees one
# small load and not the scan wire (a transmit lane leaving its leaf).
set scan_hop_limit 10.0
set hops 0
proc scan_source {previous next} {
  global scan_hop_limit block dbu buffer_master hops
  set net [output_net $previous]
  lassign [centre $previous] xa ya
  lassign [centre $next] xb yb
  if {[distance $xa $ya $xb $yb] <= $scan_hop_limit || ![reaches_output $net 2]} {
    return $net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_hop_$hops]
  [$buffer findITerm A] connect $net
  set hop_net [new_net scan_hop_${hops}_y]
  [$buffer findITerm Y] connect $hop_net
  $buffer setLocation [expr {round($xa * $dbu)}] [expr {round($ya * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr hops
  return $hop_net
}

# The transmit lane flops keep their cells from the tree on, and are opened
# only while their scan pins are joined.
set kept {}
foreach inst $flops {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $port_buffer]
set lockups 0
set chain_table {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set first [lindex $members 0]

  # scan_in through a port buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set si_net [new_net scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $si_net
  lassign [centre $first] x y
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  $in_buffer setLocation [expr {round(([$pin_box xMin] + $x * $dbu) / 2)}] [expr {round(([$pin_box yMin] + $y * $dbu) / 2)}]
  $in_buffer setPlacementStatus PLACED

  set previous NULL
  set crossings 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous eq "NULL"} {
      $si connect $si_net
    } elseif {[dict get $clock_of [$previous getName]] ne [dict get $clock_of [$inst getName]]} {
      # Lockup latch between two clock trees: transparent while the launching
      # clock is low, so the shifted bit is held half a cycle past its edge.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$crossings]
      [$latch findITerm D] connect [scan_source $previous $inst]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set latch_net [new_net scan_lockup_${chain}_${crossings}_q]
      [$latch findITerm Q] connect $latch_net
      $si connect $latch_net
      place_between $latch $previous $inst
      incr crossings
      incr lockups
    } else {
      $si connect [scan_source $previous $inst]
    }
    set previous $inst
  }

  # scan_out from the last flop, in place of the tie cell
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "NULL" || [[$out_buffer getMaster] getName] ne $port_buffer} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect [output_net $previous]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend chain_table [list $chain [llength $members] $crossings [$first getName] [$previous getName]]
}

foreach inst $kept {
  $inst setDoNotTouch 1
}

set report [open $results/chains.txt w]
puts $report [format "%5s %6s %7s  %s" chain flops lockups "first and last flop"]
foreach row $chain_table {
  lassign $row chain length crossings first last
  puts $report [format "%5d %6d %7d  %s" $chain $length $crossings $first]
  puts $report [format "%5s %6s %7s  %s" "" "" "" $last]
}
close $report
puts "stitch: $total flops in $scan_chains chains, $lockups lockup latches, $leaf_changes leaf changes, $hops buffers after flops that drive pins"
puts [format "stitch: %.0f um from flop to flop along the chains" $span]

# The new wires are long, and scan_en must still reach every flop through a
# buffer tree, so the design is repaired with the case analysis as ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "stitch: scan_en drives $enable_loads pins directly"

estimate_parasitics -placement
report_worst_slack -max
report_tns

spare_check stitch $spare_islands
write_db $results/stitch.odb
write_def $results/stitch.def
