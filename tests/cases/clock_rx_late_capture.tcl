# expect: FAIL d2d_rx3 window hold
# the capture register of one receive lane 3 bit clocked through four delay cells
set block [ord::get_db_block]
set target [$block findInst {u_far_port.u_rx_lane3.capture_data[1]$_DFF_P_}]
if {$target eq "NULL"} {
  error "no instance to delay"
}
$target setDoNotTouch 0
set iterm [$target findITerm CLK]
set net [$iterm getNet]
$iterm disconnect
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$target getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $master fault_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$stage]
  [$delay findITerm Y] connect $net
}
$iterm connect $net
