# expect: scan_out[3] follows scan_in[4] after 1038 cycles
# expect: scan_out[4] follows scan_in[3] after 1038 cycles
# expect: scan-flush: 14 passed, 2 failed
# the scan_out port buffers of chains 3 and 4 swap their inputs
set block [ord::get_db_block]
set inputs {}
foreach chain {3 4} {
  set driver NULL
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  lappend inputs [$driver findITerm A] [[$driver findITerm A] getNet]
}
lassign $inputs pin3 net3 pin4 net4
$pin3 disconnect
$pin4 disconnect
$pin3 connect $net4
$pin4 connect $net3
