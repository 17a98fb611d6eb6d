source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan settings
set scan_chains 16
set scan_band 5.4
set lockup_cell DLLx1_ASAP7_75t_L
set reset_sync_pattern {(reset_sync|u_core_reset_seen)\.}
set sync_first_pattern {_sync\.stage1(\\?\[[0-9]+\\?\])?\$}
# chains whose last flops are those of another clock than the core's
set scan_main_clock core_clk
set scan_tails {0 d2d_rx0_clk 1 d2d_rx1_clk 2 d2d_rx2_clk 3 d2d_rx3_clk 4 d2d_tx_clk 15 apb_pclk}

# clock of every register, traced from each clock port through buffers and
# clock gates
set clock_of {}
foreach port [concat $scan_main_clock [dict values $scan_tails]] {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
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
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

# scan flops, less the reset synchronizers
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp $reset_sync_pattern $name]} continue
  if {![dict exists $clock_of $name]} {
    error "scan flop $name is reached by no clock port"
  }
  lappend flops $inst
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Each clock's flops in a snake over horizontal bands, south to north.
proc snake {insts} {
  global scan_band
  set members {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend members [list $inst [expr {int(floor($y / $scan_band))}] $x]
  }
  set bands {}
  foreach member [lsort -integer -index 1 [lsort -real -index 2 $members]] {
    dict lappend bands [lindex $member 1] [lindex $member 0]
  }
  set order {}
  set count 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [dict get $bands $band]
    lappend order {*}[expr {[incr count] % 2 ? $row : [lreverse $row]}]
  }
  return $order
}

set by_clock {}
foreach inst $flops {
  dict lappend by_clock [dict get $clock_of [$inst getName]] $inst
}
foreach port [dict keys $by_clock] {
  if {$port ni [concat $scan_main_clock [dict values $scan_tails]]} {
    error "scan flops of $port have no place in the chains"
  }
}

# a synchronizer's first stage never ends a chain
proc sync_first_stage {inst} {
  global sync_first_pattern
  regexp $sync_first_pattern [$inst getName]
}

# Chains of near equal length. The smaller clocks each end a chain, behind a
# stretch of the core snake, so that every lockup latch is clocked by the
# core and no lane clock reaches a latch.
set total [llength $flops]
set core_order [snake [dict get $by_clock $scan_main_clock]]
set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  set tail {}
  if {[dict exists $scan_tails $chain]} {
    set tail [snake [dict get $by_clock [dict get $scan_tails $chain]]]
  }
  set head_length [expr {$length - [llength $tail]}]
  if {$head_length < 1} {
    error "the flops of [dict get $scan_tails $chain] fill more than chain $chain"
  }
  set members [concat [lrange $core_order $taken [expr {$taken + $head_length - 1}]] $tail]
  incr taken $head_length
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [sync_first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index != $last} {
    set members [concat [lrange $members 0 $index-1] [lrange $members $index+1 end] [list [lindex $members $index]]]
  }
  lappend chains $members
}
if {$taken != [llength $core_order]} {
  error "chains hold $taken of [llength $core_order] core flops"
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
      [$latch findITerm D] connect [output_net $previous]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set latch_net [new_net scan_lockup_${chain}_${crossings}_q]
      [$latch findITerm Q] connect $latch_net
      $si connect $latch_net
      place_between $latch $previous $inst
      incr crossings
      incr lockups
    } else {
      $si connect [output_net $previous]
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

set report [open $results/chains.txt w]
puts $report [format "%5s %6s %7s  %s" chain flops lockups "first and last flop"]
foreach row $chain_table {
  lassign $row chain length crossings first last
  puts $report [format "%5d %6d %7d  %s" $chain $length $crossings $first]
  puts $report [format "%5s %6s %7s  %s" "" "" "" $last]
}
close $report
puts "stitch: $total flops in $scan_chains chains, $lockups lockup latches"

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

write_db $results/stitch.odb
write_def $results/stitch.def
