# expect: chain 9: length 1037 cycles, the report gives 1038 flops
# expect: scan-flush: 15 passed, 1 failed
# the second flop of chain 9 takes the buffered scan input, past the first
set block [ord::get_db_block]

# scan input reached from a net, through hold buffers
proc scan_input_after {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set head [$block findNet scan_in_buffered_9]
set first [[scan_input_after $head] getInst]
set second [scan_input_after [[$first findITerm QN] getNet]]
$second disconnect
$second connect $head
