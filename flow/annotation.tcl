# Drivers that the parasitics read leave without a wire, though their net has
# a load. A driver with no load has no wire to extract, so the open outputs of
# the spare cells are not counted.
proc loaded_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set counts {}
  set names {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  if {[dict size $counts] != 2 || [llength $names] != [dict get $counts unannotated] + [dict get $counts "partially unannotated"]} {
    return -code error "the parasitics' annotation report was not understood"
  }

  set loaded {}
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      return -code error "the annotation report names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  return [list [llength $names] $loaded]
}
