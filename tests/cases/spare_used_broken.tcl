# expect: spare_40_flop_1/CLK is not on spare_40_tie_low
# expect: spare_40_buf_x2/Y drives 1 pins
# expect: spare_40_inv_x1/A is listed as used and has no driver
# expect: spare_40_oai21 has dont_touch 0
# expect: spare_40_nand2 is NAND2xp5_ASAP7_75t_R, where the metal ECO found NAND2x1_ASAP7_75t_R
# On the metal ECO's layout: an unlisted spare flop clocked from the commit
# decode that the ECO taps, an unlisted spare buffer driving the gate that
# the ECO feeds, and of the listed spares an input left open, a dont_touch
# lost and a gate resized. Each edit first clears the dont_touch that would
# refuse it.
set block [ord::get_db_block]

set clock [$block findNet _021261_]
[$block findNet spare_40_tie_low_net] setDoNotTouch 0
set flop [$block findInst spare_40_flop_1]
$flop setDoNotTouch 0
set flop_clock [$flop findITerm CLK]
$flop_clock disconnect
$flop_clock connect $clock

set inverter [$block findInst spare_40_inv_x1]
set buffer [$block findInst spare_40_buf_x2]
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

[$block findInst spare_40_oai21] setDoNotTouch 0

set nand [$block findInst spare_40_nand2]
$nand setDoNotTouch 0
$nand swapMaster [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]
$nand setDoNotTouch 1
