set flow [file join [file dirname [info script]] .. flow]
source $flow/corners.tcl
source $flow/summary.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)
set spare_islands [spare_check metal_eco]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# transmit lanes are judged one corner at a time, as after routing
set_false_path -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database keeps the escapes of bus indices in names, and patterns are
# matched without them.
proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Every net behind a net through buffers and inverters, with its polarity
# (0 the same, 1 inverted).
proc repeater_tree {root} {
  set tree [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater $inst]} continue
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $tree $next]} continue
        set parity [dict get $tree $net]
        if {[string match INV* [[$inst getMaster] getName]]} {
          set parity [expr {1 - $parity}]
        }
        dict set tree $next $parity
        lappend queue $next
      }
    }
  }
  return $tree
}

# net behind the buffers and inverter pairs in front of a net
proc source_net {net} {
  set source $net
  set parity 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_repeater $inst]} {
      return $source
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [lindex [input_nets $inst] 0]
    if {!$parity} {
      set source $net
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from an instance to the nearest instance on a net
proc distance {inst net} {
  lassign [centre $inst] x y
  set best {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set length [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length 0
  set shape [odb::new_dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  odb::delete_dbShape $shape
  return $length
}

# The net of the given polarity in a tree that is cheapest to join from an
# instance. A tapped net is routed again whole, so its own wire counts
# beside the distance: a long net routed again takes other tracks and
# layers than before.
proc nearest {tree parity inst {filter {}}} {
  set best {}
  dict for {net polarity} $tree {
    if {$polarity != $parity} continue
    if {$filter ne "" && ![{*}$filter $net]} continue
    set cost [expr {[distance $inst $net] + [wire_length $net]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  if {$best eq ""} {
    error "metal eco: no net of polarity $parity near [$inst getName]"
  }
  return [lindex $best 0]
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Wire length per layer and a signature of each signal net's wire, so that
# the nets that the router changed can be listed.
proc wire_figures {} {
  set lengths {}
  set signatures {}
  set net_lengths {}
  set shape [odb::new_dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set sum 0
    set count 0
    set layers {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      incr count
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set sum [expr {($sum * 31 + $x * 7 + $y) % 1000000007}]
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      dict incr lengths $layer $length
      dict incr layers $layer $length
      set sum [expr {($sum * 31 + [$shape xMin] * 3 + [$shape yMin] * 5 + [$shape xMax] * 7 + [$shape yMax]) % 1000000007}]
    }
    dict set signatures [$net getName] "$count $sum"
    dict set net_lengths [$net getName] $layers
  }
  odb::delete_dbShape $shape
  return [list $lengths $signatures $net_lengths]
}

lassign [wire_figures] lengths_before signatures_before nets_before

# Reconnections, one pin at a time. Every net that gains or loses a pin is
# routed again. Spare gates, tie cells and their nets are dont_touch, which
# refuses a new connection, so the mark is lifted for the change and put back
# afterwards.
set touched {}
set marked {}
proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::marked $object
  }
}

proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  release $inst
  release $old
  release $net
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  puts "metal eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [expr {$net eq "NULL" ? "open" : [$net getName]}]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "metal eco: net $name exists"
  }
  return $net
}

# Global routes of the changed nets, clock leaves too, stay below M6 to keep
# the upper masks. With the flow's layers a tapped reset leaf and the new
# read data net went up to M7. The detailed router keeps the flow's top
# layer, since a lower one counts the M6 and M7 wires already there as
# violations.
set eco_top_layer M5
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_routing_layer-$eco_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$eco_top_layer $layer_adjustment
global_route -start_incremental

# Metal revision 1: bit 0's net goes from its tie-low cell to the tie-high
# cell beside it, whose output was open.
set bit_low [find_one u_apb_regs.u_metal_bit_0.u_tie_low]
set bit_high [find_one u_apb_regs.u_metal_bit_0.u_tie_high]
set bit_net [pin_net $bit_low L]
if {$bit_net eq "NULL" || [pin_net $bit_high H] ne "NULL"} {
  error "metal eco: metal bit 0 is not on its tie-low cell"
}
move $bit_low L NULL
move $bit_high H $bit_net

# STATUS bit 4 reads the sticky flag of a cancelled swap. The target is the
# read data register's bit 4, and the spares are those of the island
# nearest to it.
set read_data [find_one {u_apb_regs.u_reg_core.read_data\[4\]*}]
set spare_kinds {flop SDFH* oai OAI21x* nor NOR2x* aoi AOI21x* inverter INVx1_*}
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
  dict lappend islands $island $inst
}
set best {}
dict for {island insts} $islands {
  set picked {}
  foreach {role prefix} $spare_kinds {
    foreach inst $insts {
      if {[string match $prefix [[$inst getMaster] getName]] && ![dict exists $picked $role]} {
        dict set picked $role $inst
      }
    }
  }
  if {[dict size $picked] != [llength $spare_kinds] / 2} continue
  lassign [centre $read_data] x y
  lassign [centre [dict get $picked flop]] sx sy
  set length [expr {abs($sx - $x) + abs($sy - $y)}]
  if {$best eq "" || $length < [lindex $best 1]} {
    set best [list $island $length $picked]
  }
}
if {$best eq ""} {
  error "metal eco: no spare island has every one of [dict values $spare_kinds]"
}
lassign $best island length spares
puts [format "metal eco: spare island %s, %.1f um from [$read_data getName]" $island [expr {double($length) / $dbu}]]
dict for {role inst} $spares {
  puts "metal eco: $role [$inst getName] [[$inst getMaster] getName]"
}
# The spares used, as found, for the layout stages' spare check, which
# refuses a connected spare that this list does not hold.
set used_list $results/spares_used.txt
set listing [open $used_list w]
foreach inst [dict values $spares] {
  puts $listing "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
}
close $listing

set flop [dict get $spares flop]
set oai [dict get $spares oai]
set nor [dict get $spares nor]
set aoi [dict get $spares aoi]
set inverter [dict get $spares inverter]

# tap nets, each taken where it is cheapest to join
set core_reset [repeater_tree [pin_net [find_one u_core_reset_sync.u_bypass] Y]]
set reset_net [nearest $core_reset 0 $oai]

set cancel_flop [find_one u_swap_engine.swap_cancelled*]
set cancel_net [nearest [repeater_tree [pin_net $cancel_flop QN]] 1 $oai]

set status_flop [find_one u_apb_regs.request_status*]
set status_n_net [nearest [repeater_tree [pin_net $status_flop QN]] 0 $nor]

# The accepted request with the core out of reset enables every read data
# bit: it is the net shared by the AND gates in front of bit 4's logic, and
# the reset must be one of its inputs.
set old_d [pin_net $read_data D]
set shared {}
foreach net [input_nets [driver $old_d]] {
  set gate [driver $net]
  if {$gate eq "NULL" || ![string match AND* [[$gate getMaster] getName]]} continue
  foreach input [input_nets $gate] {
    dict incr shared [[source_net $input] getName]
  }
}
set enable {}
dict for {name count} $shared {
  if {$count > 1} {
    lappend enable [$block findNet $name]
  }
}
if {[llength $enable] != 1} {
  error "metal eco: [llength $enable] nets enable read data bit 4"
}
set enable [lindex $enable 0]
set from_reset 0
foreach net [input_nets [driver $enable]] {
  if {[dict exists $core_reset $net] && [dict get $core_reset $net] == 0} {
    set from_reset 1
  }
}
if {!$from_reset} {
  error "metal eco: the enable [$enable getName] does not come from the core reset"
}
set enable_n_net [nearest [repeater_tree $enable] 1 $nor]

# The spare flop holds the flag inverted, so that QN gives it. Its clock comes
# from a leaf of the core tree, outside the clock gates, and SE and SI stay
# tied, which keeps it out of the scan chains.
set clock_net [nearest [repeater_tree [$block findNet core_clk]] 0 $flop clocks_registers]

foreach {role net spare} [list reset $reset_net $oai cancel $cancel_net $oai status_n $status_n_net $nor \
  enable_n $enable_n_net $nor clock $clock_net $flop] {
  puts [format "metal eco: %s net %s, %.1f um from [$spare getName], %.1f um of wire" $role [$net getName] \
    [expr {double([distance $spare $net]) / $dbu}] [expr {double([wire_length $net]) / $dbu}]]
}

set seen [new_net eco_swap_cancel_seen]
set next [new_net eco_swap_cancel_next]
set status_read [new_net eco_status_read]
set bit_n [new_net eco_read_data_4_n]
set bit [new_net eco_read_data_4]

# flag: D = !((QN | cancel) & reset)
move $flop CLK $clock_net
move $flop D $next
move $flop QN $seen
move $oai A1 $seen
move $oai A2 $cancel_net
move $oai B $reset_net
move $oai Y $next

# bit 4 = old | (flag & request_status & enable)
move $nor A $status_n_net
move $nor B $enable_n_net
move $nor Y $status_read
move $aoi A1 $seen
move $aoi A2 $status_read
move $aoi B $old_d
move $aoi Y $bit_n
move $inverter A $bit_n
move $inverter Y $bit
move $read_data D $bit
foreach object $marked {
  $object setDoNotTouch 1
}

# wires of every touched net, then the global routes of those nets
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [llength $rerouted] nets to route: [lsort $rerouted]"

global_route -end_incremental -congestion_report_file $results/congestion.rpt

detailed_route -output_drc $results/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

set report [open $results/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
  error "metal eco: $violations router violations, see $results/drc.rpt"
}
foreach name $rerouted {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "metal eco: net $name was not routed"
  }
}

# wires per layer and the nets whose wires changed
lassign [wire_figures] lengths_after signatures_after nets_after
set changed {}
dict for {name signature} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature} {
    lappend changed $name
  }
}
dict for {name signature} $signatures_before {
  if {![dict exists $signatures_after $name]} {
    lappend changed $name
  }
}
set others [lmap name $changed {expr {$name in $rerouted ? [continue] : $name}}]
set table [open $results/wires.txt w]
puts $table [format "%-6s %14s %14s %10s" layer "before (um)" "after (um)" "change"]
foreach layer [lsort -unique [concat [dict keys $lengths_before] [dict keys $lengths_after]]] {
  set before [expr {[dict exists $lengths_before $layer] ? [dict get $lengths_before $layer] : 0}]
  set after [expr {[dict exists $lengths_after $layer] ? [dict get $lengths_after $layer] : 0}]
  puts $table [format "%-6s %14.3f %14.3f %10.3f" $layer [expr {double($before) / $dbu}] \
    [expr {double($after) / $dbu}] [expr {double($after - $before) / $dbu}]]
}
puts $table ""
puts $table "nets with changed wires: [llength $changed], of them routed by the ECO: [expr {[llength $changed] - [llength $others]}], others: [llength $others]"
puts $table "others: [lsort $others]"
puts $table ""
puts $table "wire of each routed net per layer (um), before and after"
foreach name [lsort $rerouted] {
  set row {}
  foreach lengths [list $nets_before $nets_after] {
    set text {}
    if {[dict exists $lengths $name]} {
      dict for {layer length} [dict get $lengths $name] {
        lappend text [format "%s %.1f" $layer [expr {double($length) / $dbu}]]
      }
    }
    lappend row [expr {[llength $text] ? [join [lsort $text] {, }] : "none"}]
  }
  puts $table "$name: [lindex $row 0]; after: [lindex $row 1]"
}
close $table
set text [open $results/wires.txt]
puts [read $text]
close $text

spare_used_read $used_list
spare_check metal_eco $spare_islands
write_db $results/metal_eco.odb
write_def $results/metal_eco.def

# timing on extracted wires, as after routing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/metal_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/metal_eco.spef
}
timing_summary $results/timing.txt "after the metal ECO (extracted)"

# the paths through the new gates, into the log
foreach net {eco_read_data_4 eco_swap_cancel_next} {
  foreach {delay corner} {max slow min fast} {
    puts "metal eco: $delay path through $net at $corner"
    report_checks -through [get_nets $net] -path_delay $delay -corner $corner -format full_clock_expanded
  }
}
