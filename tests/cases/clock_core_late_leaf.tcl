# expect: FAIL core_clk skew
# one core register clocked through four delay cells behind its leaf
set block [ord::get_db_block]
set target NULL
foreach inst [$block getInsts] {
  if {[string match {u_tracker.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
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
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $master fault_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$stage]
  [$delay findITerm Y] connect $net
}
$iterm connect $net
