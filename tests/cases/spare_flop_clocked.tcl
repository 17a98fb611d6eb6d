# expect: FAIL spare flops
# a spare flop hung on the core clock, as a careless tree would leave it
set block [ord::get_db_block]
set clock [[$block findInst spare_0_flop_0] findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm core_clk] getNet]
