# expect: FAIL d2d_rx2_clk spread
# one capture-side register of receive lane 2 clocked through a delay cell
set block [ord::get_db_block]
set target NULL
foreach inst [$block getInsts] {
  if {[string match {u_far_port.u_rx_lane2.capture_*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  error "no instance to delay"
}
$target setDoNotTouch 0
set iterm [$target findITerm CLK]
set net [$iterm getNet]
$iterm disconnect
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$target getLocation] x y
for {set stage 0} {$stage < 1} {incr stage} {
  set delay [odb::dbInst_create $block $master fault_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$stage]
  [$delay findITerm Y] connect $net
}
$iterm connect $net
