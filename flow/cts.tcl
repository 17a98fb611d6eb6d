source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
set spare_islands [spare_check cts]
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# tree settings
set tree_buffer BUFx12_ASAP7_75t_L
set tree_skew 60
set lane_leaf_buffer BUFx12_ASAP7_75t_L
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net while the
# tree is built and are hung on its nearest leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Transmit lanes, balanced by hand at one corner at a time (Run 04). The pin
# buffers put about 25 ps more on the data than the matched delay allows for
# at SS, so the lane flops become SDFHx4, whose output is faster into the pin
# buffer, and the pin buffers the SLVT BUFx2, which keeps the edge rate of the
# forwarded clock's own BUFx2. Repair leaves them alone.
set lane_flop SDFHx4_ASAP7_75t_L
set lane_pin_buffer BUFx2_ASAP7_75t_SL
set lane_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^d2d_tx[0-3]_(data\[[0-9]+\]|valid)$} [$bterm getName]]} continue
  set buffer [driver_of [$bterm getNet]]
  set flop [driver_of [[$buffer findITerm A] getNet]]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    error "[$bterm getName] is not driven by a flop through its pin buffer"
  }
  $buffer swapMaster [$db findMaster $lane_pin_buffer]
  $flop swapMaster [$db findMaster $lane_flop]
  lappend lane_cells $buffer $flop
}

# Each transmit lane is one leaf: its 33 output flops and its forwarding gate
# share one buffer, so that data and forwarded clock leave the same net.
set lane_leaves {}
foreach lane {0 1 2 3} {
  set gate [$block findInst u_far_port.u_tx_lane$lane.u_fwd_gate.u_icg]
  set clock_net [[$gate findITerm CLK] getNet]
  set sinks [list [$gate findITerm CLK]]
  foreach inst [$block getInsts] {
    if {[string match u_far_port.u_tx_lane$lane.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks [$inst findITerm CLK]
    }
  }
  if {[llength $sinks] != 34} {
    error "transmit lane $lane has [expr {[llength $sinks] - 1}] flops, 33 expected"
  }
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] sx sy
    set x [expr {$x + $sx / 34}]
    set y [expr {$y + $sy / 34}]
  }
  set leaf [odb::dbInst_create $block [$db findMaster $lane_leaf_buffer] d2d_tx${lane}_leaf]
  set leaf_net [odb::dbNet_create $block d2d_tx${lane}_leaf_clk]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $clock_net
  [$leaf findITerm Y] connect $leaf_net
  $gate setDoNotTouch 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $gate setDoNotTouch 1
  $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $leaf setPlacementStatus PLACED
  $leaf setDoNotTouch 1
  $leaf_net setDoNotTouch 1
  lappend lane_leaves $leaf
}
detailed_placement

clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -max_skew $tree_skew

# lane flops and pin buffers keep their cells from here on
foreach inst $lane_cells {
  $inst setDoNotTouch 1
}

# lane leaves must have come through the tree unchanged
foreach leaf $lane_leaves {
  set net [[$leaf findITerm Y] getNet]
  if {[llength [$net getITerms]] != 35} {
    error "[$leaf getName] drives [expr {[llength [$net getITerms]] - 1}] pins after the tree, 34 expected"
  }
}

# every net of a tree below a source net, through the tree's buffers
proc tree_nets {source} {
  set nets [list $source]
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend pending $out
      }
    }
  }
  return $nets
}

# Each SRAM gets a leaf buffer of its own, beside the nearest leaf of its
# tree and driven from the same net, so that it is clocked with the
# registers. Each SRAM clock pin (25 fF) loads a net as much as 40 flops.
set macro_leaves {}
foreach {iterm source} [concat {*}$macro_clocks] {
  dict lappend macro_leaves [[$iterm getInst] getName] [list $iterm $source]
}
dict for {name pins} $macro_leaves {
  lassign [lindex $pins 0] iterm source
  lassign [$iterm getAvgXY] found px py
  set best NULL
  set best_distance 1e18
  foreach net [tree_nets $source] {
    set registers 0
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    set driver [driver_of $net]
    if {!$registers || $driver eq "NULL"} continue
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx * $dbu - $px) + abs($dy * $dbu - $py)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf near $name"
  }
  set leaf [odb::dbInst_create $block [$best getMaster] ${name}_clock_leaf]
  set leaf_net [odb::dbNet_create $block ${name}_clock]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [[$best findITerm A] getNet]
  [$leaf findITerm Y] connect $leaf_net
  foreach pin $pins {
    [lindex $pin 0] connect $leaf_net
  }
  $leaf setLocation [expr {round($px)}] [expr {round($py)}]
  $leaf setPlacementStatus PLACED
  puts [format "cts: %s on a leaf beside %s, %.1f um away" $name [$best getName] [expr {$best_distance / $dbu}]]
}
detailed_placement

# In shift mode one test clock drives every tree, and the register access
# and link trees (50 to 200 ps) would sit far ahead of the core's (about
# 320 ps), so paths between them miss hold (Run 06). Each of those trees gets
# a chain of tree buffers at its port until its registers' mean arrival at
# the slow corner is within 10 ps of the core's.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}
estimate_parasitics -placement
set core_arrival [mean_arrival core_clk]
set delay_master [$db findMaster $tree_buffer]
foreach port {apb_pclk d2d_tx_clk d2d_rx0_clk d2d_rx1_clk d2d_rx2_clk d2d_rx3_clk} {
  set net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set added 0
  while {[mean_arrival $port] < $core_arrival - 10.0} {
    set buffer [odb::dbInst_create $block $delay_master ${port}_delay_$added]
    set delayed [odb::dbNet_create $block ${port}_delayed_$added]
    $delayed setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts: %s, %d buffers at the port, mean arrival %.1f ps against %.1f" $port $added [mean_arrival $port] $core_arrival]
}
detailed_placement

spare_check cts $spare_islands
write_db $results/cts.odb
write_def $results/cts.def
