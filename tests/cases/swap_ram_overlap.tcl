# one swap SRAM pushed halfway onto its neighbour
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_swap_ram* [$inst getName]]} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
set moved [lindex $rams 1]
set target [[lindex $rams 0] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + [$target getDX] / 2}] [$target yMin]
$moved setPlacementStatus FIRM
