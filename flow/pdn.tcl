source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, M7 on top as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias of minimum pitch between M6 and M7 break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via6_cut_pitch

# SRAM supply pins are horizontal M4 bars. Each SRAM has M5 straps of its
# own over them, because a register file draws about 11 mA, which one core
# strap and its few M6 vias can't carry within the drop limit. The core
# straps keep off the pin edge only: with a halo on every side, back-to-back
# register files cut each other's straps and the rows beside an SRAM lost
# their vias.
foreach {orient halo} [list R0 [list $macro_halo 0 0 0] MY [list 0 0 $macro_halo 0]] {
  define_pdn_grid -name macros_$orient -voltage_domains CORE -macro -orient $orient -halo $halo \
    -cells {fakeram_256x64 fakeregfile_128x64}
  add_pdn_stripe -grid macros_$orient -layer M5 -width [dict get $macro_m5_strap width] -spacing [dict get $macro_m5_strap spacing] \
    -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
  add_pdn_connect -grid macros_$orient -layers {M4 M5}
  add_pdn_connect -grid macros_$orient -layers {M5 M6}
}

pdngen

# The deck wants each V6 cut exactly as wide as its M7 wire (V6.M7.AUX.2),
# which no square cut inside a 0.544 um strap is. So every M6 to M7 array
# becomes bars across the whole strap, the kit's 0.032 by 0.544 um cut class,
# one row at each cut pitch that fits in the M6 strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set strap_width [expr {round([dict get $m7_strap width] * $units)}]
set strap_height [expr {round([dict get $m6_strap width] * $units)}]
set bar [expr {round(0.032 * $units)}]
set enclosure [expr {round(0.011 * $units)}]
set row_pitch [expr {round($via6_cut_pitch * $units)}]
set rows [expr {($strap_height - 2 * $enclosure - $bar) / $row_pitch + 1}]

set bar_via [odb::dbVia_create $block via6_7_bars_$rows]
set half_width [expr {$strap_width / 2}]
set half_height [expr {$strap_height / 2}]
odb::dbBox_create $bar_via [$tech findLayer M6] -$half_width -$half_height $half_width $half_height
odb::dbBox_create $bar_via [$tech findLayer M7] -$half_width -$half_height $half_width $half_height
set low [expr {-(($rows - 1) * $row_pitch + $bar) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  set bottom [expr {$low + $row * $row_pitch}]
  odb::dbBox_create $bar_via [$tech findLayer V6] -$half_width $bottom $half_width [expr {$bottom + $bar}]
}

set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      lassign [$box getViaXY] x y
      if {[$box getDX] != $strap_width || [$box getDY] != $strap_height} {
        error "M6 to M7 via at ([expr {double($x) / $units}], [expr {double($y) / $units}]) is not on a full strap crossing"
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $bar_via $x $y $type
      incr replaced
    }
  }
}
puts "pdn: $replaced M6 to M7 arrays made of $rows bars each"

write_db $results/pdn.odb
write_def $results/pdn.def
