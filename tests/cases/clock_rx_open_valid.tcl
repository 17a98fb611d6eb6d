# expect: no timed setup path from d2d_rx0_valid
# receive lane 0's valid pin left without a load, so its margin cannot be read
set block [ord::get_db_block]
set bterm [$block findBTerm d2d_rx0_valid]
set loads {}
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  error "no load to disconnect"
}
foreach iterm $loads {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
