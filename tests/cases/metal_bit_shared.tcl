# bit 3's loads moved onto bit 2's net, so one metal move would flip two bits
set block [ord::get_db_block]
set from [$block findNet u_apb_regs.u_metal_bit_3.level]
set to [$block findNet u_apb_regs.u_metal_bit_2.level]
foreach iterm [$from getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $to
  }
}
