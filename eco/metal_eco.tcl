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

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# The connections are those of release 1.2's netlist. A base that differs
# stops the ECO before anything is changed.
proc expect {inst_name master pins} {
  set inst [find_inst $inst_name]
  if {[[$inst getMaster] getName] ne $master} {
    error "metal eco: $inst_name is [[$inst getMaster] getName], not $master"
  }
  foreach {pin net_name} $pins {
    set net [pin_net $inst $pin]
    set found [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {$found ne $net_name} {
      error "metal eco: $inst_name/$pin is on $found, not $net_name"
    }
  }
  return $inst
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

# Every shape of every signal net's wire, as layer and box for a segment and
# via name and centre for a via, with the mask layers that each one draws.
proc wire_shapes {} {
  set nets {}
  set shape [odb::new_dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set nets [$net getName] {}
      continue
    }
    set keys {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend keys [list via [$via getName] $x $y]
      } else {
        lappend keys [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set nets [$net getName] [lsort $keys]
  }
  odb::delete_dbShape $shape
  return $nets
}

# wire length of a shape list, vias left out
proc wire_length_keys {keys} {
  set length 0
  foreach key $keys {
    if {[lindex $key 0] eq "via"} continue
    lassign $key layer x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

# True when the added segments of a layer cover a removed one exactly, as
# where the router splits a segment at the point that a branch joins.
proc split_into {key added} {
  lassign $key layer x0 y0 x1 y1
  if {$layer eq "via"} {
    return 0
  }
  set across [expr {$x1 - $x0 < $y1 - $y0}]
  set pieces {}
  foreach piece $added {
    lassign $piece other a0 b0 a1 b1
    if {$other ne $layer} continue
    if {$across && $a0 == $x0 && $a1 == $x1 && $b0 >= $y0 && $b1 <= $y1} {
      lappend pieces [list $b0 $b1]
    } elseif {!$across && $b0 == $y0 && $b1 == $y1 && $a0 >= $x0 && $a1 <= $x1} {
      lappend pieces [list $a0 $a1]
    }
  }
  return [expr {$across ? [covers $pieces $y0 $y1] : [covers $pieces $x0 $x1]}]
}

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

# layers that a via draws: bottom metal, cut, top metal
proc via_layers {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [$::block findVia $name]
  }
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

set shapes_before [wire_shapes]

# Reconnections, one pin at a time. Spare gates, tie cells and their nets are
# dont_touch, which refuses a new connection, so the mark is lifted for the
# change and put back afterwards.
set lost {}
set gained {}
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
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::gained [$net getName] 1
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

# Global routes of the changed nets stay below M6 to keep the upper masks.
# The detailed router keeps the flow's top layer, since with a lower one it
# routes again every net that has wire above it.
set eco_top_layer M5
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_routing_layer-$eco_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$eco_top_layer $layer_adjustment
global_route -start_incremental

# metal revision 1: bit 0's net goes from its tie-low cell to the tie-high
# cell beside it, whose output was open
set bit_net u_apb_regs.u_metal_bit_0.level
set bit_low [expect u_apb_regs.u_metal_bit_0.u_tie_low TIELOx1_ASAP7_75t_L [list L $bit_net]]
set bit_high [expect u_apb_regs.u_metal_bit_0.u_tie_high TIEHIx1_ASAP7_75t_L {H open}]
move $bit_low L NULL
move $bit_high H [find_net $bit_net]

# The failed remap table write is sent again. Synthesis merged the table
# answer's error term into the AO332 that decides the cancel (C1 and C2,
# table_answer and near_rsp_error), so C1 goes to a tie-low cell and no load
# of the cancel sees the term.
set table_answer _021766_
set cancel [expect _054464_ AO332x1_ASAP7_75t_R [list C1 $table_answer C2 net5647 Y _021768_]]

# The error flag's own net (the register's QN) runs on M2 and M3 near island
# 40, where its buffered copy net5647 would be joined only from its M7
# trunk. A spare inverter makes the flag again from QN.
set rsp_error_n _016637_
expect u_near_port.rsp_error\$_DFFE_PP_ SDFHx1_ASAP7_75t_L [list QN $rsp_error_n]
expect rebuffer5647 INVx3_ASAP7_75t_R [list A $rsp_error_n Y net5647]

# table_pending's D logic is one OA331. A2 and A3 carry the same term, so A3
# is free for the error answer, and B2's term is the commit decode with the
# error answer added. Spares of island 40, the nearest to the OA331, rebuild
# both terms; island 35 gives the cancel's tie-low.
set commit_state _021261_
set pending [expect _081108_ OA331x1_ASAP7_75t_R {A2 _021260_ A3 _021260_ B2 _021262_ Y _048760_}]
expect _053959_ INVx1_ASAP7_75t_R [list A $commit_state Y _021262_]
set tie_35 [expect spare_35_tie_low TIELOx1_ASAP7_75t_R {L spare_35_tie_low_net}]
set tie_40 [expect spare_40_tie_low TIELOx1_ASAP7_75t_R {L spare_40_tie_low_net}]
set nand [expect spare_40_nand2 NAND2x1_ASAP7_75t_R {A spare_40_tie_high_net B spare_40_tie_high_net Y open}]
set inverter [expect spare_40_inv_x1 INVx1_ASAP7_75t_R {A spare_40_tie_low_net Y open}]
set flag [expect spare_40_inv_x3 INVx3_ASAP7_75t_R {A spare_40_tie_low_net Y open}]
set oai [expect spare_40_oai21 OAI21x1_ASAP7_75t_R {A1 spare_40_tie_high_net A2 spare_40_tie_high_net B spare_40_tie_high_net Y open}]

# the spares used, as found, for the layout stages' spare check
set used_list $results/spares_used.txt
set listing [open $used_list w]
foreach inst [list $tie_35 $flag $nand $inverter $oai] {
  puts $listing "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
}
close $listing

set rsp_error [new_net eco_near_rsp_error]
set retry_n [new_net eco_table_retry_n]
set retry [new_net eco_table_retry]
set commit_or_retry [new_net eco_table_commit_or_retry]

# cancel: C1 low
move $cancel C1 [find_net spare_35_tie_low_net]

# retry_n = !(table_answer & near_rsp_error)
move $flag A [find_net $rsp_error_n]
move $flag Y $rsp_error
move $nand A [find_net $table_answer]
move $nand B $rsp_error
move $nand Y $retry_n

# A3: the error answer
move $inverter A $retry_n
move $inverter Y $retry
move $pending A3 $retry

# B2: !commit_state | error answer, an OAI21 with A2 low
move $oai A1 [find_net $commit_state]
move $oai A2 [find_net spare_40_tie_low_net]
move $oai B $retry_n
move $oai Y $commit_or_retry
move $pending B2 $commit_or_retry
foreach object $marked {
  $object setDoNotTouch 1
}

# A net that only gained pins keeps its wire and gets a branch to each new
# pin. A net that lost a pin is routed again whole: its wire ran to that pin,
# and the router cannot cut a branch off a routed net.
set rerouted {}
set branched {}
foreach name [lsort [dict keys [dict merge $lost $gained]]] {
  set net [find_net $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $lost $name]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {[$net getWire] ne "NULL"} {
    lappend branched $name
  } else {
    lappend rerouted $name
  }
}
# a fault case's edit, after the ECO's own
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
# Nets routed again whole keep to the layers of their global routes where
# the router takes a rule for each net (a hook of the tools). Without it the
# detailed router may join them on M6 and M7.
if {[info exists ::env(NET_LAYERS_HOOK)] && $::env(NET_LAYERS_HOOK) ne ""} {
  source $::env(NET_LAYERS_HOOK)
  net_layers $rerouted $min_routing_layer $eco_top_layer
}
puts "metal eco: nets routed again whole: $rerouted"
puts "metal eco: nets that keep their wire and gain a branch: $branched"

global_route -end_incremental -congestion_report_file $results/congestion.rpt

detailed_route -output_drc $results/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

set report [open $results/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
  error "metal eco: $violations router violations, see $results/drc.rpt"
}
foreach name [concat $rerouted $branched] {
  if {[[find_net $name] getWire] eq "NULL" && [llength [[find_net $name] getITerms]] > 1} {
    error "metal eco: net $name was not routed"
  }
}

# Shapes added and removed, by net and by mask layer. A branched net must
# keep every shape it had, and no other net may change.
set shapes_after [wire_shapes]
set faults {}
set masks {}
set net_rows {}
set net_details {}
foreach name [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
  set before [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
  set after [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : {}}]
  if {$before eq $after} continue
  set removed {}
  set added {}
  set old_keys {}
  foreach key $before {
    dict incr old_keys $key
  }
  foreach key $after {
    if {[dict exists $old_keys $key] && [dict get $old_keys $key] > 0} {
      dict incr old_keys $key -1
    } else {
      lappend added $key
    }
  }
  dict for {key count} $old_keys {
    for {set i 0} {$i < $count} {incr i} {
      lappend removed $key
    }
  }
  if {$name ni $rerouted && $name ni $branched} {
    lappend faults "net $name changed, though the ECO did not touch it"
  }
  if {$name in $branched} {
    foreach key $removed {
      if {![split_into $key $added]} {
        lappend faults "net $name lost its shape $key, though it only gained pins"
      }
    }
  }
  foreach {change keys} [list added $added removed $removed] {
    foreach key $keys {
      set layers [expr {[lindex $key 0] eq "via" ? [via_layers [lindex $key 1]] : [list [lindex $key 0]]}]
      foreach layer $layers {
        dict incr masks "$layer $change"
      }
    }
  }
  lappend net_details "$name removed: [lsort $removed]" "$name added: [lsort $added]"
  lappend net_rows [format "%-32s %-9s %6d shapes before, %6d removed, %6d added, %8.3f um before, %8.3f um after" $name \
    [expr {$name in $rerouted ? "rerouted" : ($name in $branched ? "branched" : "untouched")}] \
    [llength $before] [llength $removed] [llength $added] \
    [expr {double([wire_length_keys $before]) / $dbu}] [expr {double([wire_length_keys $after]) / $dbu}]]
}

set table [open $results/wires.txt w]
puts $table "nets whose wires changed"
foreach row $net_rows {
  puts $table $row
}
puts $table ""
puts $table [format "%-6s %8s %8s" layer added removed]
foreach layer [lsort -unique [lmap entry [dict keys $masks] {lindex $entry 0}]] {
  puts $table [format "%-6s %8d %8d" $layer \
    [expr {[dict exists $masks "$layer added"] ? [dict get $masks "$layer added"] : 0}] \
    [expr {[dict exists $masks "$layer removed"] ? [dict get $masks "$layer removed"] : 0}]]
}
puts $table ""
puts $table "shapes of each changed net"
foreach row $net_details {
  puts $table $row
}
close $table
set text [open $results/wires.txt]
puts [read $text]
close $text
if {[llength $faults]} {
  error "metal eco: [llength $faults] wire faults, such as [lindex $faults 0]"
}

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

# the paths through the changed pins, into the log
foreach pin {spare_40_nand2/B _081108_/A3 _081108_/B2} {
  foreach {delay corner} {max slow min fast} {
    puts "metal eco: $delay path through $pin at $corner"
    report_checks -through [get_pins $pin] -path_delay $delay -corner $corner -format full_clock_expanded
  }
}
