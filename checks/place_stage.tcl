# inputs: DB (the placed database), SDC, REPORTS (a folder) and, for a fault
# case, EXTRA_SDC (constraints read after SDC) and EDIT (a script run on the
# layout before the checks)
source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(DB)
set reports $::env(REPORTS)
file mkdir $reports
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

proc first_few {items} {
  set shown [join [lrange $items 0 2] ", "]
  expr {[llength $items] > 3 ? "$shown and [expr {[llength $items] - 3}] more" : $shown}
}

# constraints, keeping what reading them printed
set sdc_files [list $::env(SDC)]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC)
}
utl::teeStringBegin
foreach file $sdc_files {
  read_sdc $file
}
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set block [ord::get_db_block]

# objects that a constraint names and the design lacks
set unmatched [regexp -all -inline -line {^.*'[^']*' not found\..*$} $sdc_messages]
verdict "constraints match" [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "[llength $unmatched] found nothing: [first_few $unmatched]" : "every object named in [join $sdc_files {, }] exists"}]

# Unconstrained endpoints. An output port that carries a clock of its own
# (the forwarded lane clocks) is a clock source, not a data endpoint.
set setup_report $reports/unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $setup_report
set report [open $setup_report]
set lines [split [read $report] \n]
close $report
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set listed 0
set named 0
set unconstrained {}
set reading 0
foreach line $lines {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    incr listed $count
    set reading 1
  } elseif {$reading && [regexp {^\s+(\S+)$} $line -> name]} {
    incr named
    if {$name ni $clock_ports} {
      lappend unconstrained $name
    }
  } else {
    set reading 0
  }
}
if {$named != $listed} {
  verdict "endpoints constrained" 0 "the timer counts $listed unconstrained endpoints and names $named"
} else {
  verdict "endpoints constrained" [expr {![llength $unconstrained]}] \
    [expr {[llength $unconstrained] ? "[llength $unconstrained] unconstrained: [first_few $unconstrained]" : "$listed listed by the timer, none but clock outputs"}]
}

# macros: placed and fixed in the core, clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set loose {}
set outside {}
set overlaps {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName] on [$other getName]"
    }
  }
}
verdict "macros fixed" [expr {[llength $macros] && ![llength $loose]}] \
  [expr {[llength $loose] ? [first_few $loose] : "[llength $macros] macros, none movable"}]
verdict "macros in core" [expr {![llength $outside]}] \
  [expr {[llength $outside] ? [first_few $outside] : "all inside the core"}]
verdict "macros apart" [expr {![llength $overlaps]}] \
  [expr {[llength $overlaps] ? [first_few $overlaps] : "no two overlap"}]

# every supply pin on a supply net of its kind
set open_pins {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {$pins && ![llength $open_pins]}] \
  [expr {[llength $open_pins] ? "[llength $open_pins] of $pins off their supply net: [first_few $open_pins]" : "$pins pins on VDD or VSS"}]

# each supply net in one piece, with every instance reached
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} result] && $result == 1}]
  verdict "grid $net" $ok [expr {$ok ? "connected" : "not connected, see $reports/grid_$net.rpt"}]
}

puts "place stage check: $failures failed"
if {$failures} {
  exit 1
}
