set header {buffer cell mode corner slack start start_kind end end_kind start_clock end_clock added start_arrival required}

# A buffer counts as one that could go when every path traced through it
# keeps this much hold slack with all the hold buffers on it taken out. It
# is the margin of the tree stage's repair.
set keep_margin 5.0

proc fail {message} {
  puts "FAIL hold classes: $message"
  exit 1
}

lassign $argv out_file
set paths {}
foreach file [lrange $argv 1 end] {
  if {![file isfile $file]} {
    fail "the path table $file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join $header \t]} {
    fail "$file does not start with the header of the trace"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] == 5 && [lindex $fields 4] eq "none"} {
      dict lappend paths [lindex $fields 0] $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      fail "$file line $number has [llength $fields] fields"
    }
    foreach name $header value $fields {
      set $name $value
    }
    foreach value [list $slack $added $start_arrival $required] {
      if {![string is double -strict $value]} {
        fail "$file line $number: '$value' is not a number"
      }
    }
    dict lappend paths $buffer $fields
  }
}
if {![dict size $paths]} {
  fail "no buffer was traced"
}
set expected [expr {2 * ([llength $argv] - 1)}]
dict for {buffer rows} $paths {
  if {[llength $rows] != $expected} {
    fail "$buffer has [llength $rows] traced paths, not one for each mode and corner ($expected)"
  }
}

proc class_of {start start_kind end_kind mode} {
  if {$start_kind eq "port"} {
    foreach {prefix class} {mesh_ "mesh inputs" near_ "near-port inputs" ft_in_ "feed-through inputs"
        d2d_rx "receive lane inputs" apb_ "APB inputs" scan_in "scan paths"} {
      if {[string match $prefix* $start]} {
        return $class
      }
    }
    return "other inputs"
  }
  if {$start_kind eq "sram" || $end_kind eq "sram"} {
    return "SRAM pins"
  }
  if {$end_kind eq "scan"} {
    return "scan paths"
  }
  return "between registers, $mode mode"
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Each buffer goes to the class of its least slack over both modes and corners.
set classes {}
dict for {buffer rows} $paths {
  set timed {}
  foreach row $rows {
    if {[llength $row] == [llength $header]} {
      lappend timed $row
    }
  }
  if {![llength $timed]} {
    dict lappend classes "no timed path" [list $buffer [lindex $rows 0 1] none none none none none 0]
    continue
  }
  set worst [lindex [lsort -real -index 4 $timed] 0]
  foreach name $header value $worst {
    set $name $value
  }
  set could_go 1
  foreach row $timed {
    if {[lindex $row 4] - [lindex $row 11] < $keep_margin} {
      set could_go 0
    }
  }
  dict lappend classes [class_of $start $start_kind $end_kind $mode] \
    [list $buffer $cell $end "$mode $corner" $slack $added [expr {$required - $start_arrival}] $could_go]
}

set order {"mesh inputs" "near-port inputs" "feed-through inputs" "receive lane inputs" "APB inputs" "other inputs"
  "scan paths" "SRAM pins" "between registers, func mode" "between registers, shift mode" "no timed path"}
set out [open $out_file w]
puts $out [format "%-30s %7s %5s %6s %5s %-16s %7s %7s %7s %9s" class buffers ends BUF HB "binding" added needed worst "could go"]
set total 0
foreach class $order {
  if {![dict exists $classes $class]} continue
  set rows [dict get $classes $class]
  set ends {}
  set where {}
  set buf 0
  set hb 0
  set could_go 0
  foreach row $rows {
    lassign $row buffer cell end binding slack added needed go
    dict set ends $end 1
    dict incr where $binding
    if {[string match HB* $cell]} {
      incr hb
    } else {
      incr buf
    }
    incr could_go $go
  }
  set binding [join [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $where] {string cat $key " " $count}] ", "]
  if {$class eq "no timed path"} {
    puts $out [format "%-30s %7d %5s %6d %5d" $class [llength $rows] - $buf $hb]
  } else {
    puts $out [format "%-30s %7d %5d %6d %5d %-16s %7.1f %7.1f %7.1f %9d" $class [llength $rows] [dict size $ends] $buf $hb \
      $binding [median [lmap row $rows {lindex $row 5}]] [median [lmap row $rows {lindex $row 6}]] \
      [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]] $could_go]
  }
  incr total [llength $rows]
}
puts $out ""
puts $out "buffers $total"
puts $out "binding: mode and corner of the least hold slack through each buffer"
puts $out "added, needed: medians in ps of the delay that the hold buffers add on that path, and of the time from the start point's data arrival to the end point's hold requirement"
puts $out "worst: least hold slack in ps through a buffer of the class"
puts $out "could go: buffers whose every traced path keeps $keep_margin ps of hold slack with its hold buffers taken out"
close $out
puts "PASS hold classes: $total buffers, $out_file"
