# the power pin of one input port buffer left open
set net [[[ord::get_db_block] findBTerm mesh_req_valid] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
