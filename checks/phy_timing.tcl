# inputs: CORNER, BLOCK_LIB (the block's timing model), PHY_LIB, PHY_STUB
# (the PHY's ports) and WORK (folder of the netlist and reports)
set corner $::env(CORNER)
set work $::env(WORK)
file mkdir $work
set failures 0
set figures 0

proc verdict {name ok detail} {
  global failures figures
  incr figures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

foreach input {BLOCK_LIB PHY_LIB PHY_STUB} {
  if {![file readable $::env($input)]} {
    puts "FAIL phy timing at $corner: no file $::env($input)"
    exit 1
  }
}
read_liberty $::env(BLOCK_LIB)
read_liberty $::env(PHY_LIB)

# PHY ports, from its stub
set file [open $::env(PHY_STUB)]
set stub [read $file]
close $file
set ports [regexp -all -inline -line {^\s*(?:input|output)\s+wire\s+(?:\[(\d+):0\]\s+)?(\w+)} $stub]
if {![llength $ports]} {
  puts "FAIL phy timing at $corner: no ports in $::env(PHY_STUB)"
  exit 1
}

# block and PHY side by side, each PHY port on the block pin of its name
set wires {}
set block_pins {}
set phy_pins {}
foreach {line msb name} $ports {
  lappend wires [expr {$msb eq "" ? "  wire $name;" : "  wire \[$msb:0\] $name;"}]
  lappend block_pins "    .$name\($name\)"
  lappend phy_pins "    .$name\($name\)"
}
set netlist $work/d2d_abutment.v
set file [open $netlist w]
puts $file "module d2d_abutment;"
puts $file [join $wires \n]
puts $file "  boaster_fmc u_block (\n[join $block_pins ,\n]\n  );"
puts $file "  d2d_phy u_phy (\n[join $phy_pins ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design d2d_abutment

# every joined net has one pin on each instance
set open_nets {}
foreach net [get_nets *] {
  set owners [lsort [lmap pin [get_pins -of_objects $net] {get_full_name [get_cells -of_objects $pin]}]]
  if {$owners ne {u_block u_phy}} {
    lappend open_nets [get_full_name $net]
  }
}
set net_count [llength [get_nets *]]
verdict "abutment at $corner" [expr {![llength $open_nets] && $net_count > 0}] \
  "$net_count nets, [llength $open_nets] not joined pin to pin[expr {[llength $open_nets] ? " ([lrange $open_nets 0 4])" : ""}]"

# clocks of the PHY, at its pins
set period 1000
create_clock -name d2d_tx_clk -period $period [get_pins u_phy/d2d_tx_clk]
foreach lane {0 1 2 3} {
  create_clock -name d2d_rx${lane}_clk -period $period [get_pins u_phy/d2d_rx${lane}_clk]
}
set_propagated_clock [all_clocks]

# Data and forwarded clock leave the block on the same edge of d2d_tx_clk, so
# setup compares that edge, as in the block's constraints, where the bench's
# edge assertion (tb_lane_edges) backs it.
set_multicycle_path -setup 0 -to [get_pins {u_phy/d2d_tx*_data[*] u_phy/d2d_tx*_valid}]
# hold on the same edge, as for the setup multicycle above
set_multicycle_path -hold -1 -to [get_pins {u_phy/d2d_tx*_data[*] u_phy/d2d_tx*_valid}]

# Worst slack of a lane's pins. A pin counts as missing where no path ends
# there, and as wrong where its path starts at the other instance's pin of
# another name or runs on another lane's clocks.
proc worst {pins delay start_clock end_clock clock_pin} {
  set worst {}
  set missing {}
  set wrong {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {[llength $path] != 1 || ![string is double -strict [set slack [get_property $path slack]]] || abs($slack) > 1e6} {
      lappend missing $name
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set found [list [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]] \
      [get_full_name [get_property $path endpoint_clock_pin]]]
    if {[regsub {^u_\w+/} $start {}] ne [regsub {^u_\w+/} $name {}] || $start eq $name || $found ne [list $start_clock $end_clock $clock_pin]} {
      lappend wrong "$name ($start, $found)"
    } elseif {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  list $worst $missing $wrong
}

set table [open $work/lanes_$corner.csv w]
puts $table "direction,lane,corner,setup_ps,setup_pin,hold_ps,hold_pin"
foreach direction {receive transmit} {
  foreach lane {0 1 2 3} {
    if {$direction eq "receive"} {
      set pins [get_pins "u_block/d2d_rx${lane}_data[*] u_block/d2d_rx${lane}_valid"]
      set clocks [list d2d_rx${lane}_clk d2d_rx${lane}_clk u_block/d2d_rx${lane}_clk]
    } else {
      set pins [get_pins "u_phy/d2d_tx${lane}_data[*] u_phy/d2d_tx${lane}_valid"]
      set clocks [list d2d_tx_clk d2d_tx_clk u_phy/d2d_tx${lane}_fwd_clk]
    }
    set row [list $direction $lane $corner]
    foreach {check delay} {setup max hold min} {
      lassign [worst $pins $delay {*}$clocks] figure missing wrong
      set name "$direction lane $lane $check at $corner"
      set problems {}
      if {[llength $pins] != 33} {
        lappend problems "[llength $pins] pins, 33 expected"
      }
      if {[llength $missing]} {
        lappend problems "[llength $missing] pins without a path ([lrange $missing 0 2])"
      }
      if {[llength $wrong]} {
        lappend problems "[llength $wrong] pins on a wrong path ([lrange $wrong 0 1])"
      }
      if {[llength $problems] || ![llength $figure]} {
        verdict $name 0 [expr {[llength $problems] ? [join $problems ", "] : "no figure"}]
        lappend row "" ""
        continue
      }
      lassign $figure slack pin
      verdict $name [expr {$slack >= 0}] [format "worst slack %.1f ps at %s, 33 pins" $slack $pin]
      lappend row [format %.1f $slack] $pin
    }
    puts $table [join $row ,]
  }
}
close $table

# worst paths of each check, for the record
set report $work/paths_$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

if {$failures} {
  puts "FAIL phy timing at $corner: $failures of $figures figures failed"
  exit 1
}
puts "PASS phy timing at $corner: $figures figures, no negative slack"
