source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same
# name. SE joins scan_en. SI takes the flop's own output (its D where that is
# unread) until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set own [dict get $nets QN]
  [$scan findITerm SI] connect [expr {$own ne "NULL" ? $own : [dict get $nets D]}]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $left left"
if {$left} {
  error "flops without a scan twin remain"
}

write_db $results/scan.odb
write_def $results/scan.def
