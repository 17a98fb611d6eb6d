# laypnr tools/equiv_netlist.tcl, with DB, NETLIST, LIBS and for a fault case
# EDIT set, from the project's root
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# The chains are not stitched yet, so the scan outputs are left out here and
# in the reference.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# cells with supply pins alone (taps, and fill in later stages)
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
puts "equivalence netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST)

set list [open $::env(LIBS) w]
puts $list [join $slow_libs \n]
close $list
