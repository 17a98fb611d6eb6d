# Spare islands as the database holds them, checked against the mix: every
# kind present once in its own cell, every input on the island's tie cell
# named in the mix, every output open, gates and tie cells dont_touch and the
# flops free for the tree builder. Returns the island count, and stops the
# stage when an island is broken or the count differs from the one given.
proc spare_check {stage {expected -1}} {
  global spare_prefix spare_mix
  set block [ord::get_db_block]
  set islands {}
  foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\\d+)_(\\w+)\$" [$inst getName] -> island kind]} {
      dict set islands $island $kind $inst
    }
  }

  set faults {}
  dict for {island members} $islands {
    foreach {kind cell tie} $spare_mix {
      if {![dict exists $members $kind]} {
        lappend faults "island $island has no $kind"
        continue
      }
      set inst [dict get $members $kind]
      if {[[$inst getMaster] getName] ne $cell} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName], not $cell"
      }
      set flop [[$inst getMaster] isSequential]
      if {[$inst isDoNotTouch] == $flop} {
        lappend faults "[$inst getName] has dont_touch [$inst isDoNotTouch]"
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          set driver ""
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
              }
            }
          }
          if {$driver ne "${spare_prefix}_${island}_$tie"} {
            lappend faults "[$inst getName]/$pin is not on ${spare_prefix}_${island}_$tie"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          set loads 0
          foreach other [$net getITerms] {
            if {$other ne $iterm && ![string match "${spare_prefix}_${island}_*" [[$other getInst] getName]]} {
              incr loads
            }
          }
          incr loads [llength [$net getBTerms]]
          if {$loads || ($tie eq "" ? 0 : [llength [$net getITerms]] > 1)} {
            lappend faults "[$inst getName]/$pin drives [expr {[llength [$net getITerms]] - 1}] pins"
          }
        }
      }
    }
    if {[dict size $members] != [llength $spare_mix] / 3} {
      lappend faults "island $island has [dict size $members] cells"
    }
  }

  set count [dict size $islands]
  if {$expected >= 0 && $count != $expected} {
    lappend faults "$count islands, $expected expected"
  }
  if {!$count} {
    lappend faults "no spare islands"
  }
  if {[llength $faults]} {
    puts "$stage: spare faults: [join [lrange $faults 0 9] {; }]"
    error "$stage: [llength $faults] spare faults, such as [lindex $faults 0]"
  }
  puts "$stage: $count spare islands of [expr {[llength $spare_mix] / 3}] cells, all tied and open"
  return $count
}

# farthest standard cell from every island, along x plus y to the island's
# outline: {distance cell}
proc spare_farthest {} {
  global spare_prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> island]} {
      if {[dict exists $boxes $island]} {
        lassign [dict get $boxes $island] x0 y0 x1 y1
        dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set boxes [dict values $boxes]
  set farthest 0
  set far_cell ""
  foreach cell $cells {
    lassign $cell name x y
    set nearest 1e12
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell $name
    }
  }
  list [expr {double($farthest) / $dbu}] $far_cell
}
