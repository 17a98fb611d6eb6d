# expect: eco: V0 crossing on
# an M1 wire down across the A1 finger of the first routed AO21x1 in R0, over
# the finger's V0 (x 72 to 90 nm, y 126 to 144 nm in the kit's layout)
set block [ord::get_db_block]
set target NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "AO21x1_ASAP7_75t_R" || [$inst getOrient] ne "R0"} continue
  set net [[$inst findITerm A1] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  error "no AO21x1 in R0 with a routed A1"
}
lassign [$target getLocation] x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M1] ROUTED
$encoder addPoint [expr {$x + 81}] [expr {$y + 108}]
$encoder addPoint [expr {$x + 81}] [expr {$y + 162}]
$encoder end
puts "eco fault: M1 wire on [$net getName] across [$target getName]/A1"
