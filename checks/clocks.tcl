# inputs: DB (a layout after the clock tree), SDC, CORNER (slow, typical or fast),
# PARASITICS (extract or placement), REPORTS (folder of the tables) and, for a
# fault case, EDIT (a script run on the layout before the measurement)
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

# the lane table is written only once every lane is measured
set lane_table $reports/lanes_$corner.csv
file delete $lane_table

# one corner loaded, so that forwarded clocks and their data see the same one
set corner_libraries {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_libraries $corner]} {
  error "no corner $corner, only [dict keys $corner_libraries]"
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_libraries $corner]] $lib]
}
read_db $::env(DB)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/$corner.spef
  read_spef $reports/$corner.spef
} else {
  estimate_parasitics -placement
}

# Receive window. The constraints model the data-valid window as input
# delays, so setup and hold slack of the lane pins are the margins against it.
# They are read before the derates go off, as sign-off reads them.
set receive_window {setup 450.0 hold 400.0}
foreach lane {0 1 2 3} {
  set ports [get_ports "d2d_rx${lane}_data[*] d2d_rx${lane}_valid"]
  if {[llength $ports] != 33} {
    error "receive lane $lane has [llength $ports] data and valid pins, 33 expected"
  }
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach port $ports {
      set name [get_full_name $port]
      set paths [find_timing_paths -from $port -path_delay $delay]
      if {![llength $paths]} {
        error "no timed $check path from $name"
      }
      foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          error "no $check slack from $name"
        }
        set capture [get_full_name [get_property $path endpoint_clock]]
        if {$capture ne "d2d_rx${lane}_clk"} {
          error "$name is captured by $capture, not by d2d_rx${lane}_clk"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack $name]
        }
      }
    }
    dict set lanes $lane rx_$check [lindex $worst 0]
    dict set lanes $lane rx_${check}_pin [lindex $worst 1]
  }
}

# The tree is measured as built: derates off, so that early and late
# arrivals agree.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# limits, in ps
set core_skew_limit 80.0
set core_insertion_limit 350.0
set receive_spread_limit 25.0
set transmit_window 50.0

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

proc arrival {object kind} {
  set value [get_property $object $kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $kind arrival at [get_full_name $object]"
  }
  return $value
}

# register and macro clock pins of a clock, clock gates left out
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    error "clock $clock reaches no register"
  }
  return $sinks
}

proc spread {pins} {
  set rows {}
  foreach pin $pins {
    lappend rows [list [get_full_name $pin] [arrival $pin arrival_max_rise]]
  }
  lsort -real -index 1 $rows
}

# core tree
set core_pins [clock_sinks core_clk]
set macro_pins 0
foreach pin $core_pins {
  if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
    incr macro_pins
  }
}
set rows [spread $core_pins]
set earliest [lindex $rows 0 1]
set latest [lindex $rows end 1]
set skew [expr {$latest - $earliest}]
set table [open $reports/core_clk_$corner.txt w]
puts $table "core_clk at $corner: [llength $rows] clock pins, $macro_pins of them on SRAMs"
puts $table [format "%-12s %9s %9s" measure "ps" "limit"]
puts $table [format "%-12s %9.1f %9s" earliest $earliest -]
puts $table [format "%-12s %9.1f %9.1f" insertion $latest $core_insertion_limit]
puts $table [format "%-12s %9.1f %9.1f" skew $skew $core_skew_limit]
puts $table "\nearliest and latest pins:"
foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
  puts $table [format "  %8.1f  %s" [lindex $row 1] [lindex $row 0]]
}
close $table
verdict "core_clk skew at $corner" [expr {$skew <= $core_skew_limit}] [format "%.1f ps, limit %.0f" $skew $core_skew_limit]
verdict "core_clk insertion at $corner" [expr {$latest <= $core_insertion_limit}] [format "%.1f ps, limit %.0f" $latest $core_insertion_limit]

# receive lanes: each clock drives its own lane alone, within the spread
foreach lane {0 1 2 3} {
  set clock d2d_rx${lane}_clk
  set pins [clock_sinks $clock]
  set strangers 0
  foreach pin $pins {
    if {![string match u_far_port.u_rx_lane$lane.* [get_full_name $pin]]} {
      incr strangers
    }
  }
  set rows [spread $pins]
  set lane_spread [expr {[lindex $rows end 1] - [lindex $rows 0 1]}]
  set srams 0
  foreach pin $pins {
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
      incr srams
    }
  }
  dict set lanes $lane rx_pins [llength $rows]
  dict set lanes $lane rx_spread $lane_spread
  dict set lanes $lane srams $srams
  set table [open $reports/rx_lane${lane}_$corner.txt w]
  puts $table "$clock at $corner: [llength $rows] clock pins, $strangers outside lane $lane"
  puts $table [format "%-10s %9s %9s" measure ps limit]
  puts $table [format "%-10s %9.1f %9s" earliest [lindex $rows 0 1] -]
  puts $table [format "%-10s %9.1f %9s" latest [lindex $rows end 1] -]
  puts $table [format "%-10s %9.1f %9.1f" spread $lane_spread $receive_spread_limit]
  puts $table "\nearliest and latest pins:"
  foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] {
    puts $table [format "  %8.1f  %s" [lindex $row 1] [lindex $row 0]]
  }
  close $table
  verdict "$clock spread at $corner" [expr {$lane_spread <= $receive_spread_limit}] [format "%.1f ps, limit %.0f" $lane_spread $receive_spread_limit]
  verdict "$clock reach at $corner" [expr {$strangers == 0}] "$strangers clock pins outside the lane"
  foreach check {setup hold} {
    set margin [dict get $lanes $lane rx_$check]
    verdict "d2d_rx$lane window $check at $corner" [expr {$margin >= 0}] \
      [format "margin %.1f ps at %s" $margin [dict get $lanes $lane rx_${check}_pin]]
  }
}

# Transmit lanes: each bit against the lane's forwarded clock at the pins,
# the early bit against the late clock edge and the late bit against the
# early one.
foreach lane {0 1 2 3} {
  set clock_port [get_ports d2d_tx${lane}_fwd_clk]
  set clock_early [arrival $clock_port arrival_min_rise]
  set clock_late [arrival $clock_port arrival_max_rise]
  set worst_margin 1e9
  set worst_bit ""
  set earliest_lead 1e9
  set latest_lag -1e9
  set table [open $reports/tx_lane${lane}_$corner.txt w]
  puts $table [format "d2d_tx%d_fwd_clk at %s: rising edge at the pin %.1f to %.1f ps, window +-%.0f ps" \
    $lane $corner $clock_early $clock_late $transmit_window]
  puts $table [format "%-18s %9s %9s %9s %9s %9s" pin "early ps" "late ps" "lead ps" "lag ps" "margin"]
  set ports {}
  foreach object [get_ports "d2d_tx${lane}_data[*] d2d_tx${lane}_valid"] {
    dict set ports [get_full_name $object] $object
  }
  if {[dict size $ports] != 33} {
    error "transmit lane $lane has [dict size $ports] data and valid pins, 33 expected"
  }
  foreach port [lsort -dictionary [dict keys $ports]] {
    set object [dict get $ports $port]
    set early [expr {min([arrival $object arrival_min_rise], [arrival $object arrival_min_fall])}]
    set late [expr {max([arrival $object arrival_max_rise], [arrival $object arrival_max_fall])}]
    set lead [expr {$early - $clock_late}]
    set lag [expr {$late - $clock_early}]
    set margin [expr {$transmit_window - max(abs($lead), abs($lag))}]
    if {$margin < $worst_margin} {
      set worst_margin $margin
      set worst_bit $port
    }
    if {$lead < $earliest_lead} {
      set earliest_lead $lead
      set earliest_bit $port
    }
    if {$lag > $latest_lag} {
      set latest_lag $lag
      set latest_bit $port
    }
    puts $table [format "%-18s %9.1f %9.1f %9.1f %9.1f %9.1f" $port $early $late $lead $lag $margin]
  }
  puts $table [format "\nworst margin %.1f ps at %s" $worst_margin $worst_bit]
  close $table
  verdict "d2d_tx$lane bit-to-clock skew at $corner" [expr {$worst_margin >= 0}] \
    [format "worst margin %.1f ps at %s" $worst_margin $worst_bit]

  # SRAMs that launch into the lane's pins
  foreach start [get_fanin -to [get_ports "d2d_tx${lane}_data[*] d2d_tx${lane}_valid d2d_tx${lane}_fwd_clk"] -startpoints_only -only_cells] {
    if {[string match fake* [get_property $start ref_name]]} {
      dict incr lanes $lane srams
    }
  }
  foreach {key value} [list tx_earliest $earliest_lead tx_earliest_pin $earliest_bit tx_latest $latest_lag \
    tx_latest_pin $latest_bit tx_margin $worst_margin tx_worst_pin $worst_bit] {
    dict set lanes $lane $key $value
  }
}

# one row a lane, in ps; margins are negative over the limit
set table [open $lane_table.part w]
puts $table [join {lane corner rx_clock_pins rx_spread_ps rx_spread_limit_ps rx_spread_margin_ps
  rx_setup_window_ps rx_setup_margin_ps rx_setup_pin rx_hold_window_ps rx_hold_margin_ps rx_hold_pin
  tx_earliest_ps tx_earliest_pin tx_latest_ps tx_latest_pin tx_window_ps tx_margin_ps tx_worst_pin sram_pins} ,]
dict for {lane figures} $lanes {
  dict with figures {
    puts $table [join [list $lane $corner $rx_pins [format %.1f $rx_spread] [format %.0f $receive_spread_limit] \
      [format %.1f [expr {$receive_spread_limit - $rx_spread}]] \
      [format %.0f [dict get $receive_window setup]] [format %.1f $rx_setup] $rx_setup_pin \
      [format %.0f [dict get $receive_window hold]] [format %.1f $rx_hold] $rx_hold_pin \
      [format %.1f $tx_earliest] $tx_earliest_pin [format %.1f $tx_latest] $tx_latest_pin \
      [format %.0f $transmit_window] [format %.1f $tx_margin] $tx_worst_pin $srams] ,]
  }
}
close $table
file rename -force $lane_table.part $lane_table

if {$failures} {
  puts "clocks: $failures measurements over their limits at $corner"
  exit 1
}
puts "clocks: every measurement within its limit at $corner"
