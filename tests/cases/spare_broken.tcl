# expect: spare_3_nand2 is NAND2x2_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R
# expect: island 7 has no flop_1
# expect: spare_9_xor2/A is not on spare_9_tie_high
# a resized spare gate, a removed spare flop and an untied spare input, each
# made by first clearing the dont_touch that would refuse it
set block [ord::get_db_block]
set nand [$block findInst spare_3_nand2]
$nand setDoNotTouch 0
$nand swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
[$block findNet spare_7_tie_low_net] setDoNotTouch 0
odb::dbInst_destroy [$block findInst spare_7_flop_1]
set xor [$block findInst spare_9_xor2]
$xor setDoNotTouch 0
[$block findNet spare_9_tie_high_net] setDoNotTouch 0
[$xor findITerm A] disconnect
$xor setDoNotTouch 1
