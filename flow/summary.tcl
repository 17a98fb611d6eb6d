# Setup at the slow corner and hold at the fast one, clock by clock, into a
# table and the log. Clocks whose paths are false in the session show none.
proc timing_summary {file label} {
  set table [open $file w]
  puts $table $label
  puts $table [format "%-18s %10s %10s %8s %10s %10s %8s" clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set row [list $name]
    foreach {delay corner} {max slow min fast} {
      set worst [find_timing_paths -path_group $name -path_delay $delay -corner $corner -group_path_count 1]
      set failing [find_timing_paths -path_group $name -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      if {[llength $worst]} {
        lappend row [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $failing]
      } else {
        lappend row - - 0
      }
    }
    puts $table [format "%-18s %10s %10s %8s %10s %10s %8s" {*}$row]
  }
  puts $table ""
  puts $table [format "worst setup slack at slow: %.1f ps, total %.1f ps" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  puts $table [format "worst hold slack at fast: %.1f ps, total %.1f ps" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts $table [format "worst hold slack at slow: %.1f ps" [worst_slack -min -corner slow]]
  close $table
  set text [open $file]
  puts [read $text]
  close $text
}
