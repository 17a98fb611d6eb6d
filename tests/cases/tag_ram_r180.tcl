# one tag SRAM turned upside down, its pins facing away from its logic
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_tag_ram1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
