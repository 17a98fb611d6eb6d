read_db $::env(DB)
set block [ord::get_db_block]

# fault cases edit the copy in memory
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# taps, fill and decaps have supply pins alone
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical || [$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
puts "scan netlist: left out [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $::env(NETLIST)
