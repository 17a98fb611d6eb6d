# spares that a metal ECO connected: instance {master x y orientation status}
set spare_used {}

# The metal ECO's list, one spare a line: instance, master, location in
# database units, orientation and placement status as the ECO found them.
proc spare_used_read {path} {
  global spare_used spare_prefix
  set spare_used {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![regexp "^(${spare_prefix}_\\d+_\\w+) (\\S+) (-?\\d+) (-?\\d+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90) (PLACED|FIXED|LOCKED|FIRM)\$" \
      $line -> name master x y orient status]} {
      close $file
      error "spare list $path, line $number is no spare entry: $line"
    }
    if {[dict exists $spare_used $name]} {
      close $file
      error "spare list $path, line $number names $name again"
    }
    dict set spare_used $name [list $master $x $y $orient $status]
  }
  close $file
  if {![dict size $spare_used]} {
    error "spare list $path names no spare"
  }
  puts "spare list $path: [dict size $spare_used] spares used by a metal ECO"
}

# Spare islands as the database holds them, checked against the mix: every
# kind present once in its own cell, every input on the island's tie cell
# named in the mix, every output open, gates and tie cells dont_touch and the
# flops free for the tree builder. A spare that a metal ECO connected stands
# in that ECO's list (spare_used_read) and is held instead to what the list
# recorded, with every input driven. Returns the island count, and stops the
# stage when an island is broken or the count differs from the one given.
proc spare_check {stage {expected -1}} {
  global spare_prefix spare_mix spare_used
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
      if {[dict exists $spare_used [$inst getName]]} {
        lappend faults {*}[spare_used_faults $inst $island $tie]
        continue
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

  dict for {name entry} $spare_used {
    if {![regexp "^${spare_prefix}_(\\d+)_(\\w+)\$" $name -> island kind] || ![dict exists $islands $island $kind]} {
      lappend faults "listed spare $name is not in the database"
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
  if {[dict size $spare_used]} {
    puts "$stage: $count spare islands of [expr {[llength $spare_mix] / 3}] cells, [dict size $spare_used] spares used as listed, the others tied and open"
  } else {
    puts "$stage: $count spare islands of [expr {[llength $spare_mix] / 3}] cells, all tied and open"
  }
  return $count
}

# A listed spare keeps the master, location, orientation and placement
# status that the list recorded, and every signal input is driven. One that
# is still tied and open throughout is listed by mistake, as from the list of
# another layout.
proc spare_used_faults {inst island tie} {
  global spare_used spare_prefix
  set name [$inst getName]
  lassign [dict get $spare_used $name] master x y orient status
  set faults {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is [[$inst getMaster] getName], where the metal ECO found $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
    lappend faults "$name stands at $at_x $at_y [$inst getOrient], where the metal ECO found it at $x $y $orient"
  }
  if {[$inst getPlacementStatus] ne $status} {
    lappend faults "$name is [$inst getPlacementStatus], where the metal ECO found it $status"
  }
  set spare 1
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
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} {
            set driver [$port getName]
          }
        }
      }
      if {$driver eq ""} {
        lappend faults "$name/$pin is listed as used and has no driver"
      }
      if {$driver ne "${spare_prefix}_${island}_$tie"} {
        set spare 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set spare 0
    }
  }
  if {$spare} {
    lappend faults "$name is listed as used but is tied and open"
  }
  return $faults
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
