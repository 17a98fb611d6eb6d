# the port buffer of ft_out_data[0] swapped for an inverter
set net [[[ord::get_db_block] findBTerm {ft_out_data[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  }
}
