source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)
read_db $::env(INPUT_DB)

# rows stop a halo short of each macro, which keeps cells out of its edge
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/tapcell.odb
write_def $results/tapcell.def
