# expect: FAIL d2d_rx1 window setup
# one data bit of receive lane 1 delayed by ten cells ahead of its pin buffer
set block [ord::get_db_block]
set bterm [$block findBTerm {d2d_rx1_data[5]}]
set target NULL
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set target [$iterm getInst]
  }
}
if {$target eq "NULL"} {
  error "no instance to delay"
}
$target setDoNotTouch 0
set iterm [$target findITerm A]
set net [$iterm getNet]
$iterm disconnect
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$target getLocation] x y
for {set stage 0} {$stage < 10} {incr stage} {
  set delay [odb::dbInst_create $block $master fault_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$stage]
  [$delay findITerm Y] connect $net
}
$iterm connect $net
