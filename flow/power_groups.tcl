source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] annotation.tcl]
set corner $::env(CORNER)
set figures $::env(FIGURES)

proc fail {message} {
  puts "FAIL power figures: $message"
  exit 1
}

foreach {what path} [list database $::env(INPUT_DB) parasitics $::env(SPEF) activity $::env(ACTIVITY)] {
  if {![file isfile $path]} {
    fail "the $what file $path is missing"
  }
}

# Sign-off's figure and the SRAM powers that it adds to Liberty's, read
# first so that a report it cannot parse fails at once.
if {$corner eq "typical"} {
  foreach path [list $::env(SIGNOFF_REPORT) {*}$::env(SIGNOFF_CONFIG)] {
    if {![file isfile $path]} {
      fail "the sign-off file $path is missing"
    }
  }
  set file [open $::env(SIGNOFF_REPORT)]
  set report [read $file]
  close $file
  if {[string first "\"$::env(LAYOUT_DEF)\": \"$::env(LAYOUT_SHA)\"" $report] < 0} {
    fail "$::env(SIGNOFF_REPORT) is not of the layout $::env(LAYOUT_DEF) (sha256 $::env(LAYOUT_SHA))"
  }
  if {![regexp {"power_mw": ([0-9.eE+-]+),} $report -> signoff_mw]} {
    fail "no power_mw in $::env(SIGNOFF_REPORT)"
  }
  if {![regexp {"text": "[0-9.]+ mW on the run ([^,]+), mode (\w+), corner (\w+)"} $report -> signoff_run signoff_mode signoff_corner]} {
    fail "no power item in $::env(SIGNOFF_REPORT)"
  }
  set config ""
  foreach path $::env(SIGNOFF_CONFIG) {
    set file [open $path]
    append config [read $file] \n
    close $file
  }
  if {![regexp {\nmacro_mw = \{([^\}]*)\}} $config -> stated]} {
    fail "no power.macro_mw in $::env(SIGNOFF_CONFIG)"
  }
  set stated_mw {}
  foreach {match master milliwatts} [regexp -all -inline {(\w+) = ([0-9.]+)} $stated] {
    dict set stated_mw $master $milliwatts
  }
  if {![dict size $stated_mw]} {
    fail "power.macro_mw in $::env(SIGNOFF_CONFIG) names no SRAM"
  }
}

# libraries of the corner; the SRAMs have a typical view only
set conditions [dict get {typical {TT, 0.70 V, 25 C} slow {SS, 0.63 V, 100 C}} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get {typical _TT_ slow _SS_} $corner]] $lib]
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
if {[catch {loaded_unannotated} annotation]} {
  fail $annotation
}
lassign $annotation unannotated loaded
if {[llength $loaded] > 0.01 * [llength [get_nets *]]} {
  fail "[llength $loaded] loaded drivers have no parasitics from $::env(SPEF), such as [lrange $loaded 0 2]"
}
puts "[llength $loaded] loaded drivers of $unannotated without parasitics"
read_sdc [file join [file dirname [info script]] .. constraints common.sdc]

# Sign-off's activity file sets every pin through two commands that this
# timer lacks. They are given here on set_power_activity, whose density
# counts in the library's time unit rather than per second.
set per_unit [sta::time_ui_sta 1]
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * $::per_unit}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  if {[get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density [expr {$density * $::per_unit}] -duty $duty
  }
}
namespace eval ::so {}
source $::env(ACTIVITY)

# power of each instance, and the pins that kept another activity
set scene [sta::cmd_scene]
set power {}
set pins 0
set annotated 0
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} {
      fail "no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
  dict set power [get_full_name $inst] [list $cell {*}[lrange [sta::instance_power $inst $scene] 0 2]]
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0}]
if {$share < 95} {
  fail [format "the activity annotates %d of %d pins (%.1f%%, at least 95%% needed)" $annotated $pins $share]
}

# the clock network, as the functional constraints define it
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}

# groups and threshold flavours
set groups {clock_tree clock_gates registers combinational hold_buffers spares srams}
set labels {
  clock_tree "clock buffers, inverters and delay cells"
  clock_gates "clock gates"
  registers "registers and latches"
  combinational "combinational logic"
  hold_buffers "of which hold buffers"
  spares "spare cells, within the rows above"
  srams "SRAMs (Liberty only, estimate)"
}
set sums {}
set flavours {}
set clock_masters {}
set srams {}
dict for {name row} $power {
  lassign $row lib_cell internal switching leakage
  set cell [get_name $lib_cell]
  if {[get_property $lib_cell is_memory]} {
    set group srams
    dict update srams $cell sum {
      lassign [expr {[info exists sum] ? $sum : {0 0}}] count sum_total
      set sum [list [incr count] [expr {$sum_total + $internal + $switching + $leakage}]]
    }
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set group clock_gates
  } elseif {[get_property $lib_cell is_sequential]} {
    set group registers
  } elseif {[dict exists $clock_cells $name]} {
    set group clock_tree
    dict incr clock_masters $cell
  } else {
    set group combinational
  }
  set keys [list $group]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend keys hold_buffers
  }
  if {[regexp "^${spare_prefix}_\\d+_" $name]} {
    lappend keys spares
  }
  foreach key [concat $keys total] {
    dict update sums $key sum {
      lassign [expr {[info exists sum] ? $sum : {0 0 0 0}}] count sum_internal sum_switching sum_leakage
      set sum [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
    }
  }

  if {$group eq "srams"} {
    set flavour SRAM
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
    fail "$name ($cell) has no threshold flavour in its name"
  } else {
    set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  dict update flavours $flavour sum {
    lassign [expr {[info exists sum] ? $sum : {0 0}}] count sum_leakage
    set sum [list [incr count] [expr {$sum_leakage + $leakage}]]
  }
}

set out [open $figures w]
puts $out "power at the $corner corner ($conditions), milliwatts"
puts $out "database $::env(INPUT_DB)"
puts $out "parasitics $::env(SPEF)"
puts $out "activity $::env(ACTIVITY)"
puts $out [format "annotated pins %d of %d (%.1f%%)" $annotated $pins $share]
puts $out ""
puts $out [format "%-40s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
foreach key [concat $groups total] {
  if {![dict exists $sums $key]} {
    set row {0 0 0 0}
  } else {
    set row [dict get $sums $key]
  }
  lassign $row count internal switching leakage
  set label [expr {$key eq "total" ? "total" : [dict get $labels $key]}]
  puts $out [format "%-40s %7d %9.3f %9.3f %9.3f %9.3f" $label $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
}
if {[dict exists $sums spares]} {
  lassign [dict get $sums spares] count internal switching leakage
  puts $out [format "spare cells %d: internal %.2f, switching %.2f, leakage %.2f microwatts" $count \
    [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
}
puts $out "clock network cells: [lsort -stride 2 -index 1 -integer -decreasing $clock_masters]"
dict for {cell row} $srams {
  lassign $row count total
  puts $out [format "SRAMs %s: %d, %.3f mW each" $cell $count [expr {$total * 1e3 / $count}]]
}
puts $out ""
puts $out [format "%-40s %7s %9s" "leakage by threshold flavour" cells leakage]
foreach flavour {RVT LVT SLVT SRAM} {
  if {![dict exists $flavours $flavour]} continue
  lassign [dict get $flavours $flavour] count leakage
  puts $out [format "%-40s %7d %9.4f" $flavour $count [expr {$leakage * 1e3}]]
}

# Sign-off adds each SRAM's stated power to what its Liberty gives.
if {$corner eq "typical"} {
  lassign [dict get $sums total] count internal switching leakage
  set own_mw [expr {($internal + $switching + $leakage) * 1e3}]
  set added_mw 0.0
  puts $out ""
  dict for {master milliwatts} $stated_mw {
    set copies [llength [get_cells -quiet -filter "ref_name == $master" *]]
    if {!$copies} {
      fail "power.macro_mw names $master, which the layout lacks"
    }
    set added_mw [expr {$added_mw + $copies * $milliwatts}]
    puts $out [format "stated power added by sign-off: %d x %s at %.1f mW" $copies $master $milliwatts]
  }
  puts $out [format "this total with the stated power %.3f" [expr {$own_mw + $added_mw}]]
  puts $out [format "sign-off %.3f (%s, mode %s, corner %s)" $signoff_mw $signoff_run $signoff_mode $signoff_corner]
  puts $out [format "difference %.3f" [expr {$own_mw + $added_mw - $signoff_mw}]]
}
close $out
puts "PASS power figures at the $corner corner: $figures"
