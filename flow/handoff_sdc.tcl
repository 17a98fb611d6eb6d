# inputs: INPUT_DB, CORNER, SPEF (that corner's parasitics), SDC (a mode's
# constraints), COMMON_SDC, LAYOUT (words that name the layout) and OUT
# (the file to write)
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set corner_libraries {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_libraries $corner]} {
  error "no corner $corner, only [dict keys $corner_libraries]"
}

# the routed layout at this corner alone, timed as sign-off times it
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_libraries $corner]] $lib]
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the mode's text, the shared part written in
set file [open $::env(SDC)]
set text [read $file]
close $file
set file [open $::env(COMMON_SDC)]
set common [read $file]
close $file
set common_line {source [file join [file dirname [info script]] common.sdc]}
if {[string first $common_line $text] < 0} {
  error "$::env(SDC) does not source common.sdc"
}
set text [string map [list $common_line [string trimright $common]] $text]

# The layout is routed, so the clocks are propagated and the flag that
# holds them ideal before the tree goes.
set ideal_default "if {!\[info exists ::clock_tree_built\]} {\n  set ::clock_tree_built 0\n}\n\n"
set propagated "if {\$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}"
foreach {from to} [list $ideal_default "" $propagated {set_propagated_clock [all_clocks]}] {
  if {[string first $from $text] < 0} {
    error "$::env(SDC) has changed: no block\n$from"
  }
  set text [string map [list $from $to] $text]
}

# Each budget that counts from the mean clock arrival is written as a
# number: an input's late bound from the late arrival at the reference
# register and its early bound from the early one, an output's the other
# way round. The arrivals are those of this corner only.
proc arrival {pin clock} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $report"
  }
  list $early $late
}

set references {}
set budgeted {}
set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+(/\S+)\s*$} $line -> helper]} {
    set file [open $helper]
    set defines [regexp -line {^proc at_mean_arrival } [read $file]]
    close $file
    if {!$defines} {
      error "$::env(SDC) sources $helper, which is not the helper that gives at_mean_arrival"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "at_mean_arrival $clock gave no reference register: $words"
    }
    set pin [lindex $words 3]
    lassign [arrival $pin $clock] early late
    dict set references $name [list $clock $early $late]
    lappend lines [format "# %s at %s, the register nearest the mean arrival: %.3f ps early, %.3f ps late" \
      $clock [get_full_name $pin] $early $late]
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
    -> indent command name bound delay objects]} {
    if {![dict exists $references $name]} {
      error "\$$name is not a clock arrival: $line"
    }
    lassign [dict get $references $name] clock early late
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + ($bound eq "max" ? $late : $early)}]
    } else {
      set value [expr {$delay - ($bound eq "max" ? $early : $late)}]
    }
    lappend lines [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $bound $value $objects]
    set side [expr {$command eq "set_input_delay" ? "inputs" : "outputs"}]
    foreach port [uplevel #0 [list subst $objects]] {
      dict set budgeted $clock $side [get_full_name $port] 1
    }
    continue
  }
  lappend lines $line
}

# A crossing bound that ignores clock latency takes a port's budget as
# given, without the arrival. Where it covers a port whose budget now holds
# the arrival, a bound of its own for that port takes the arrival back out.
set crossing {^set_max_delay -ignore_clock_latency (\S+) -from \[get_clocks ([^]]+)\] -to \[get_clocks ([^]]+)\]$}
set text {}
foreach line $lines {
  lappend text $line
  if {![regexp {^\s*set_max_delay} $line]} {
    continue
  }
  if {[regexp {^set_max_delay -ignore_clock_latency \S+ -from \[get_ports ([^]]+)\]$} $line -> ports]} {
    foreach port [get_ports {*}$ports] {
      dict for {clock sides} $budgeted {
        if {[dict exists $sides inputs [get_full_name $port]]} {
          error "[get_full_name $port] has a budget on $clock and a bound that ignores latency: $line"
        }
      }
    }
    continue
  }
  if {![regexp $crossing $line -> bound from to]} {
    error "no rule for $line"
  }
  set from_clocks [lmap clock [get_clocks {*}$from] {get_name $clock}]
  set to_clocks [lmap clock [get_clocks {*}$to] {get_name $clock}]
  dict for {name reference} $references {
    lassign $reference clock early late
    if {![dict exists $budgeted $clock]} {
      continue
    }
    set sides [dict get $budgeted $clock]
    if {$clock in $to_clocks && [dict exists $sides outputs]} {
      set ports {}
      foreach port [dict keys [dict get $sides outputs]] {
        if {[llength [find_timing_paths -from [get_clocks {*}$from] -to [get_ports $port] -path_delay max -group_path_count 1]]} {
          lappend ports $port
        }
      }
      if {[llength $ports]} {
        set ports [lsort -dictionary $ports]
        lappend text [format "# the bound above on %s, less the %.3f ps of %s arrival that the budget holds" \
          [join $ports ", "] $early $clock]
        lappend text [format "set_max_delay -ignore_clock_latency %.3f -from \[get_clocks %s\] -to \[get_ports {%s}\]" \
          [expr {$bound - $early}] $from [join $ports]]
      }
    }
    if {$clock in $from_clocks && [dict exists $sides inputs]} {
      set ports {}
      foreach port [dict keys [dict get $sides inputs]] {
        if {[llength [find_timing_paths -from [get_ports $port] -to [get_clocks {*}$to] -path_delay max -group_path_count 1]]} {
          lappend ports $port
        }
      }
      if {[llength $ports]} {
        set ports [lsort -dictionary $ports]
        lappend text [format "# the bound above on %s, plus the %.3f ps of %s arrival that the budget holds" \
          [join $ports ", "] $late $clock]
        lappend text [format "set_max_delay -ignore_clock_latency %.3f -from \[get_ports {%s}\] -to \[get_clocks %s\]" \
          [expr {$bound + $late}] [join $ports] $to]
      }
    }
  }
}
set text [join $text \n]

# nothing may be left that needs the helper or the flow
set left {}
foreach line [split $text \n] {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[\[;\{])\s*source\s|at_mean_arrival|mean_clock_arrival|clock_tree_built|info script|\{\*\}} $line]} {
    lappend left $line
  }
  foreach name [dict keys $references] {
    if {[regexp "\\\$$name\\M" $line]} {
      lappend left $line
    }
  }
}
if {[llength $left]} {
  error "unresolved in $::env(SDC):\n[join $left \n]"
}

set file [open $::env(OUT) w]
puts $file "# Generated by flow/handoff_sdc.tcl (make handoff) from $::env(SDC) for the\n# $corner corner of $::env(LAYOUT): edit the generator, not this file.\n"
puts $file [string trimright $text]
close $file
puts "wrote $::env(OUT)"
