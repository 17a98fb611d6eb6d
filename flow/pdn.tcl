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

# SRAM supply pins are horizontal M4 bars, joined to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -cells {fakeram_256x64 fakeregfile_128x64}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $results/pdn.odb
write_def $results/pdn.def
