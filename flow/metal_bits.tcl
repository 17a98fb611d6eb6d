# metal revision pairs: the open tie cell abuts the one that drives the bit,
# both fixed from here on, so that one metal change moves the bit
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_metal_bit_[0-9]+)\.u_tie_(high|low)$} [$inst getName] -> pair level]} {
    dict set pairs $pair $level $inst
  }
}
if {[dict size $pairs] != 4} {
  error "expected 4 metal revision pairs, found [dict size $pairs]"
}

proc drives_logic {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

dict for {pair cells} $pairs {
  set high [dict get $cells high]
  set low [dict get $cells low]
  if {[drives_logic $high] == [drives_logic $low]} {
    error "$pair: exactly one tie cell must drive the bit"
  }
  if {[drives_logic $high]} {
    set driver $high
    set open $low
  } else {
    set driver $low
    set open $high
  }
  set x [lindex [$driver getLocation] 0]
  set y [lindex [$driver getLocation] 1]
  set width [[$driver getMaster] getWidth]
  set x_open [expr {$x + $width}]
  if {$x_open + [[$open getMaster] getWidth] > [$core xMax]} {
    set x_open [expr {$x - [[$open getMaster] getWidth]}]
  }
  # the synthesized netlist gives the open cell a net of its own
  $open setDoNotTouch 0
  foreach iterm [$open getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  $open setOrient [$driver getOrient]
  $open setLocation $x_open $y
  foreach inst [list $driver $open] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  puts [format "metal pair %s: %s drives, %s beside it at (%.3f, %.3f)" $pair \
    [[$driver getMaster] getName] [[$open getMaster] getName] \
    [expr {double($x_open) / $dbu}] [expr {double($y) / $dbu}]]
}
