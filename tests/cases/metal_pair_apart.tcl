# the open cell of bit 1's pair moved 10 um away from the cell that drives
set block [ord::get_db_block]
set inst [$block findInst u_apb_regs.u_metal_bit_1.u_tie_high]
$inst setPlacementStatus PLACED
set location [$inst getLocation]
$inst setLocation [expr {[lindex $location 0] + 10 * [$block getDbUnitsPerMicron]}] [lindex $location 1]
$inst setPlacementStatus FIRM
