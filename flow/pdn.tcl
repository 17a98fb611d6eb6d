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

write_db $results/pdn.odb
write_def $results/pdn.def
