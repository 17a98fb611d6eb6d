# inputs: DEF (the placed layout), SETTINGS (the flow's settings) and, for a
# fault case, EDIT (a script run on the layout before the checks)
source $::env(SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# utilization, cells with taps and macros over the core
set tolerance 2.0
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set percent [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($percent - 100 * $utilization) <= $tolerance}] \
  [format "%.1f%% against %.0f%% +- %.0f" $percent [expr {100 * $utilization}] $tolerance]

# outline that the placed area gives at the target utilization, for the record
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  }
}
set core_needed [expr {$used / $utilization}]
set core_height [expr {sqrt($core_needed * $aspect_height / $aspect_width)}]
set core_width [expr {$core_height * $aspect_width / $aspect_height}]
set die [$block getDieArea]
puts [format "INFO area: cells with taps %.1f um2, macros %.1f um2; at %.0f%% a %d:%d core of %.1f x %.1f um (%.0f um2); die as built %.3f x %.3f um, %.1f um2" \
  [expr {$used - $macro_area}] $macro_area [expr {100 * $utilization}] $aspect_width $aspect_height $core_width $core_height $core_needed \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]

# outline
set ratio [expr {$width / $height}]
verdict outline [expr {abs($ratio - 1.5) < 0.005 && $width > $height}] \
  [format "%.3f x %.3f um, %.4f to 1" $width $height $ratio]

# macros: N or MY, inside the core, nothing placed in their halo
set bad_orient {}
set outside {}
set in_halo {}
set halo [expr {round($macro_halo * $dbu) - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend in_halo [$inst getName]
    }
  }
}
verdict "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros"
verdict "macro orientation" [expr {![llength $bad_orient]}] \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "all N or MY"}]
verdict "macros inside" [expr {![llength $outside]}] \
  [expr {[llength $outside] ? [join $outside ", "] : "all inside the core"}]
verdict "macro keep-out" [expr {![llength $in_halo]}] \
  [format "%d cells within %.1f um of a macro%s" [llength $in_halo] $macro_halo \
    [expr {[llength $in_halo] ? ", such as [lindex $in_halo 0]" : ""}]]

# pins: edge and place along it
proc pins_of {pattern} {
  global dbu
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      lappend found [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$layer getName]]
    }
  }
  if {![llength $found]} {
    error "no pin matches $pattern"
  }
  return $found
}

proc edge_of {x y} {
  global width height
  set near 0.5
  if {$y >= $height - $near} { return north }
  if {$y <= $near} { return south }
  if {$x >= $width - $near} { return east }
  if {$x <= $near} { return west }
  return inside
}

# each group: edge, then the share of that edge it must lie in
set groups {
  {mesh_* north 0.0 1.0}
  {apb_* north 0.0 0.35}
  {scan_* north 0.0 0.35}
  {test_mode north 0.0 0.35}
  {core_clk north 0.49 0.51}
  {near_* east 0.5 1.0}
  {ft_in_* west 0.05 0.5}
  {ft_out_* east 0.05 0.5}
  {d2d_rx* south 0.0 0.5}
  {d2d_tx* south 0.5 1.0}
}
foreach group $groups {
  lassign $group pattern side low high
  set wrong {}
  foreach pin [pins_of $pattern] {
    lassign $pin name x y
    set along [expr {$side in {north south} ? $x / $width : $y / $height}]
    if {[edge_of $x $y] ne $side || $along < $low || $along > $high} {
      lappend wrong $name
    }
  }
  verdict "pins $pattern" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] off $side $low-$high, such as [lindex $wrong 0]" : "$side, $low to $high of the edge"}]
}

proc mean_of {pins index} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex $pin $index]}]
  }
  expr {$sum / [llength $pins]}
}

# feed-through in and out at equal heights
set in_height [mean_of [pins_of ft_in_*] 2]
set out_height [mean_of [pins_of ft_out_*] 2]
verdict "feed-through heights" [expr {abs($in_height - $out_height) < 1.0}] \
  [format "west %.1f um, east %.1f um" $in_height $out_height]

# each lane's pins contiguous, with its clock in the middle
set south {}
foreach pin [pins_of *] {
  if {[edge_of [lindex $pin 1] [lindex $pin 2]] eq "south"} {
    lappend south $pin
  }
}
set south [lsort -real -index 1 $south]
set south_names [lmap pin $south {lindex $pin 0}]
foreach lane {0 1 2 3} {
  foreach {kind clock} [list rx d2d_rx${lane}_clk tx d2d_tx${lane}_fwd_clk] {
    set members [lmap pin [pins_of d2d_${kind}${lane}_*] {lindex $pin 0}]
    set ranks [lsort -integer [lmap name $members {lsearch -exact $south_names $name}]]
    set first [lindex $ranks 0]
    set last [lindex $ranks end]
    set middle [expr {[lsearch -exact $south_names $clock] - $first}]
    set ok [expr {$first >= 0 && $last - $first == [llength $members] - 1 && abs($middle - ([llength $members] - 1) / 2.0) <= 1.0}]
    verdict "lane ${kind}$lane" $ok "[llength $members] pins, clock at place $middle of [expr {$last - $first + 1}]"
  }
}
set tx_centre [mean_of [pins_of d2d_tx?_*] 1]
set tx_clock [lindex [pins_of d2d_tx_clk] 0 1]
verdict "transmit clock" [expr {abs($tx_centre - $tx_clock) < 2.0}] \
  [format "d2d_tx_clk at %.1f um, lanes centred at %.1f um" $tx_clock $tx_centre]

# routing layers M1 to M7, in the settings and in the layout
set order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top [lsearch $order $max_routing_layer]
set pin_layers [lsort -unique [lmap pin [pins_of *] {lindex $pin 3}]]
set high_pins {}
foreach layer $pin_layers {
  if {[lsearch $order $layer] > 6} {
    lappend high_pins $layer
  }
}
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [lsearch $order [[$box getTechLayer] getName]] > 6} {
        lappend high_wires [[$box getTechLayer] getName]
      }
    }
  }
}
set high_wires [lsort -unique $high_wires]
verdict "routing layers" [expr {$top >= 0 && $top <= 6 && [lsearch $order $min_routing_layer] >= 0 && ![llength $high_pins] && ![llength $high_wires]}] \
  "signal $min_routing_layer-$max_routing_layer, clock $min_clock_layer-$max_routing_layer, pins on [join $pin_layers {, }], supply above M7: [expr {[llength $high_wires] ? $high_wires : {none}}]"

# threshold voltage mix
set share [expr {100.0 * $slvt / $cells}]
verdict "SLVT share" [expr {$share <= 28.0}] [format "%d of %d cells, %.1f%% (at most 28%%)" $slvt $cells $share]

# scan: every flop a scan flop with its enable from scan_en, but the
# reset synchronizers
set plain {}
set scan 0
set loose {}
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return [expr {!$inverted}] }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} { return 0 }
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ${spare_prefix}_* [$inst getName]]} continue
  if {[string match SDFH* $name]} {
    incr scan
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name] && ![string match DFFASRHQN* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
verdict "scan flops" [expr {![llength $plain] && $scan > 0}] \
  "$scan scan flops, [llength $plain] other flops[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
verdict "scan enable" [expr {![llength $loose]}] \
  "[expr {$scan - [llength $loose]}] of $scan enables driven from scan_en through buffers and inverter pairs"

# spare islands: the mix in each, every standard cell within reach of one,
# inputs on the island's tie cells, outputs open, flops off the chains
set islands {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\\d+)_(\\w+)\$" [$inst getName] -> island kind]} {
    dict lappend islands $island [list $kind $inst]
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  }
}
set mix_faults {}
set input_faults {}
set output_faults {}
set flop_faults {}
set flops 0
dict for {island members} $islands {
  set found {}
  foreach member $members {
    lassign $member kind inst
    dict lappend found $kind $inst
  }
  foreach {kind cell tie} $spare_mix {
    if {![dict exists $found $kind] || [llength [dict get $found $kind]] != 1} {
      lappend mix_faults "island $island has [expr {[dict exists $found $kind] ? [llength [dict get $found $kind]] : 0}] $kind"
      continue
    }
    set inst [dict get $found $kind]
    if {[[$inst getMaster] getName] ne $cell} {
      lappend mix_faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    set sequential [[$inst getMaster] isSequential]
    incr flops $sequential
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[$other getInst] getName]
            }
          }
          foreach bterm [$net getBTerms] {
            set driver "port [$bterm getName]"
          }
        }
        if {$driver ne "${spare_prefix}_${island}_$tie"} {
          lappend [expr {$sequential ? "flop_faults" : "input_faults"}] "$pin on [expr {$driver eq "" ? "no driver" : $driver}]"
        }
      } elseif {$net ne "NULL"} {
        set others {}
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {$other ne $iterm && ($tie eq "" ? ![string match ${spare_prefix}_${island}_* $name] : 1)} {
            lappend others $name
          }
        }
        if {[llength $others] || [llength [$net getBTerms]]} {
          lappend [expr {$sequential ? "flop_faults" : "output_faults"}] "$pin drives [concat $others [lmap bterm [$net getBTerms] {$bterm getName}]]"
        }
      }
    }
  }
  if {[llength $members] != [llength $spare_mix] / 3} {
    lappend mix_faults "island $island has [llength $members] cells"
  }
}
set spare_cells [expr {[llength [concat {*}[dict values $islands]]]}]
verdict "spare mix" [expr {[dict size $islands] && ![llength $mix_faults]}] \
  [expr {[llength $mix_faults] ? "[llength $mix_faults] faults, such as [lindex $mix_faults 0]" : \
    [format "%d islands of %d cells, %d cells (%.1f%% of %d), %.1f um2" [dict size $islands] [expr {[llength $spare_mix] / 3}] \
      $spare_cells [expr {100.0 * $spare_cells / $cells}] $cells $spare_area]}]
verdict "spare inputs" [expr {![llength $input_faults]}] \
  [expr {[llength $input_faults] ? "[llength $input_faults] not on their tie cell, such as [lindex $input_faults 0]" : "every gate input on its island's tie cell"}]
verdict "spare outputs" [expr {![llength $output_faults]}] \
  [expr {[llength $output_faults] ? "[llength $output_faults] outputs in use, such as [lindex $output_faults 0]" : "every gate output open"}]
verdict "spare flops" [expr {$flops && ![llength $flop_faults]}] \
  [expr {[llength $flop_faults] ? "[llength $flop_faults] faults, such as [lindex $flop_faults 0]" : "$flops flops with clock, data, scan input and enable tied and QN open"}]

# farthest standard cell from an island, along x plus y to its outline
set boxes {}
foreach members [dict values $islands] {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
}
set farthest -1
set far_cell none
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match ${spare_prefix}_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach island $boxes {
    lassign $island x0 y0 x1 y1
    set nearest [expr {min($nearest, max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}
set farthest [expr {$farthest / $dbu}]
verdict "spare reach" [expr {[llength $boxes] && $farthest <= $spare_limit}] \
  [format "farthest cell %.1f um from an island (%s), limit %.1f um" $farthest $far_cell $spare_limit]

puts "placed check: $failures failed"
if {$failures} {
  exit 1
}
