# inputs: DEF (a placed or routed layout), SETTINGS (the flow's settings)
# and, for a fault case, EDIT (a script run on the layout before the checks)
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# flops reached from a net through combinational cells
proc flops_reached {start} {
  set seen [dict create]
  set flops [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set flops [$inst getName] 1
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
    if {[llength [$net getBTerms]]} {
      dict set flops "port [[lindex [$net getBTerms] 0] getName]" 1
    }
  }
  dict keys $flops
}

# the four pairs
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_metal_bit_([0-9]+))\.u_tie_(high|low)$} [$inst getName] -> pair bit level]} {
    dict set pairs $bit $level $inst
  }
}
verdict "metal pairs" [expr {[lsort [dict keys $pairs]] eq {0 1 2 3}}] \
  "pairs for bits [lsort [dict keys $pairs]]"

set bit_nets {}
foreach bit [lsort [dict keys $pairs]] {
  set cells [dict get $pairs $bit]
  if {![dict exists $cells high] || ![dict exists $cells low]} {
    verdict "metal bit $bit cells" 0 "a tie cell of the pair is missing"
    continue
  }
  set high [dict get $cells high]
  set low [dict get $cells low]

  # abutting in one row, both fixed
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set abut [expr {[$high_box yMin] == [$low_box yMin] &&
                  ([$high_box xMax] == [$low_box xMin] || [$low_box xMax] == [$high_box xMin])}]
  set fixed [expr {[$high getPlacementStatus] in {FIRM FIXED LOCKED} && [$low getPlacementStatus] in {FIRM FIXED LOCKED}}]
  verdict "metal bit $bit pair" [expr {$abut && $fixed}] \
    "tie cells [expr {$abut ? "abut" : "do not abut"}], status [$high getPlacementStatus] and [$low getPlacementStatus]"

  # one cell drives the bit, the other is open
  set high_net [output_net $high]
  set low_net [output_net $low]
  set drivers [expr {($high_net ne "NULL") + ($low_net ne "NULL")}]
  verdict "metal bit $bit driver" [expr {$drivers == 1}] "$drivers of the pair's cells connected"
  if {$drivers != 1} continue
  set net [expr {$high_net ne "NULL" ? $high_net : $low_net}]
  set level [expr {$high_net ne "NULL" ? 1 : 0}]
  lappend bit_nets [$net getName]

  # the net's only driver is the tie, and its cone ends at the bit's own read data flop
  set outputs 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    } else {
      incr loads
    }
  }
  set reached [flops_reached $net]
  set pattern [format {^u_apb_regs\.apb_prdata\\?\[%d\\?\]} $bit]
  set own [expr {[llength $reached] == 1 && [regexp $pattern [lindex $reached 0]]}]
  verdict "metal bit $bit net" [expr {$outputs == 1 && $loads > 0 && ![llength [$net getBTerms]] && $own}] \
    "level $level, [$net getName]: $outputs driver, $loads loads, reaches [join $reached {, }]"
}
verdict "metal bit nets" [expr {[llength [lsort -unique $bit_nets]] == [llength $bit_nets]}] \
  "[llength [lsort -unique $bit_nets]] nets for [llength $bit_nets] bits"

puts "metal bit check: $failures failed"
if {$failures} {
  exit 1
}
