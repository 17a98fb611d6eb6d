source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] annotation.tcl]
set mode $::env(MODE)
set paths_file $::env(PATHS)

proc fail {message} {
  puts "FAIL hold buffers: $message"
  exit 1
}

foreach path [list $::env(INPUT_DB) $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
  if {![file isfile $path]} {
    fail "the file $path is missing"
  }
}

# the repair's two corners, the SRAMs' typical view in both
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(INPUT_DB)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
if {[catch {loaded_unannotated} annotation]} {
  fail $annotation
}
lassign $annotation unannotated loaded
if {[llength $loaded] > 0.01 * [llength [get_nets *]]} {
  fail "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 2]"
}
puts "[llength $loaded] loaded drivers of $unannotated without parasitics"
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]

# The repair names its buffers hold1, hold2 and so on.
set buffers {}
foreach inst [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  fail "no instance is named as the hold repair names its buffers"
}

proc kind_of_start {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property [[$pin instance] liberty_cell] is_memory]} {
    return sram
  }
  return register
}

# Scan data enters a flop at SI and a lockup latch at D.
proc kind_of_end {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [$pin instance]
  if {[get_property [$inst liberty_cell] is_memory]} {
    return sram
  }
  if {[get_property $pin lib_pin_name] eq "SI" || [string match scan_lockup* [get_full_name $inst]]} {
    return scan
  }
  return data
}

# For each buffer and corner, the least hold slack through its output, the
# delay that the hold buffers add on that path (from the pin that drives each
# run of them to the last one's output, so with their wires), when the data
# leaves its start point and when the end point needs it held.
set out [open $paths_file w]
puts $out [join {buffer cell mode corner slack start start_kind end end_kind start_clock end_clock added start_arrival required} \t]
foreach inst $buffers {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach corner {slow fast} {
    set found [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1]
    if {![llength $found]} {
      puts $out [join [list $name $cell $mode $corner none] \t]
      continue
    }
    set path [lindex $found 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set added 0.0
    set previous 0.0
    set run_start ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[regexp {^hold[0-9]+/} [get_full_name [get_property $point pin]]]} {
        if {$run_start eq ""} {
          set run_start $previous
        }
        set run_end $arrival
      } elseif {$run_start ne ""} {
        set added [expr {$added + $run_end - $run_start}]
        set run_start ""
      }
      set previous $arrival
    }
    set start_arrival [get_property [lindex [get_property $path points] 0] arrival]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    puts $out [join [list $name $cell $mode $corner [format %.2f [get_property $path slack]] \
      [get_full_name $start] [kind_of_start $start] [get_full_name $end] [kind_of_end $end] {*}$clocks \
      [format %.2f $added] [format %.2f $start_arrival] [format %.2f [get_property $path required]]] \t]
  }
}
close $out

# the mode's worst hold path at FF, buffered or not
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 \
  > [file join [file dirname $paths_file] hold_worst_$mode.txt]
puts [format "PASS hold buffers: %d buffers traced in %s mode, worst hold slack %.1f ps at SS and %.1f ps at FF" \
  [llength $buffers] $mode [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
