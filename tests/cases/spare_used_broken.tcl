# expect: spare_50_flop_1/CLK is not on spare_50_tie_low
# expect: spare_50_buf_x2/Y drives 1 pins
# expect: spare_50_inv_x1/A is listed as used and has no driver
# expect: spare_50_aoi21 has dont_touch 0
# expect: spare_50_nor2 is NOR2x1p5_ASAP7_75t_R, where the metal ECO found NOR2x1_ASAP7_75t_R
# On the metal ECO's layout: an unlisted spare flop on the ECO's clock leaf,
# an unlisted spare buffer driving the register that the ECO feeds, and of
# the listed spares an input left open, a dont_touch lost and a gate
# resized. Each edit first clears the dont_touch that would refuse it.
set block [ord::get_db_block]

set clock [[[$block findInst spare_50_flop_0] findITerm CLK] getNet]
$clock setDoNotTouch 0
[$block findNet spare_50_tie_low_net] setDoNotTouch 0
set flop_clock [[$block findInst spare_50_flop_1] findITerm CLK]
$flop_clock disconnect
$flop_clock connect $clock

set inverter [$block findInst spare_50_inv_x1]
set buffer [$block findInst spare_50_buf_x2]
$buffer setDoNotTouch 0
set load_net [odb::dbNet_create $block spare_fault_load]
[$buffer findITerm Y] connect $load_net
foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $load_net
  }
}
$buffer setDoNotTouch 1

$inverter setDoNotTouch 0
[$inverter findITerm A] disconnect
$inverter setDoNotTouch 1

[$block findInst spare_50_aoi21] setDoNotTouch 0

set nor [$block findInst spare_50_nor2]
$nor setDoNotTouch 0
$nor swapMaster [[ord::get_db] findMaster NOR2x1p5_ASAP7_75t_R]
$nor setDoNotTouch 1
