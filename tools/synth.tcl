# gatesyn tools/synth.tcl OUT_DIR
set out [lindex $argv 0]
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out $out/reports

set_thread_count 8

# slow corner: LVT flops, RVT and LVT logic, SLVT where timing pays for it
set libs [list $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA} {
    lappend libs $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty {*}$libs
read_liberty $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Only flops with a scan twin (DFFHQN to SDFH), so that layout can swap them
# one for one. The weakest sizes (xp, x1p) are barred to ease congestion, as
# in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top boaster_fmc -ignore_assertions {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The transmit lanes are timed at the pins against a clock that passes the
# lane's gate and matched delay, which synthesis takes as ideal. A flop drives
# each pin with nothing between, so these paths are left to layout.
set_false_path -to [get_ports {d2d_tx*_data[*] d2d_tx*_valid}]

# Clock gates and the forwarded clocks' matched delays are instantiated in
# their wrappers. An always-enabled gate would go otherwise.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch [get_cells -hierarchical *u_fwd_delay*]

# Metal revision tie pairs: kept, and their levels not folded into the read
# logic, so that a metal-only change can move a bit to the other cell.
set_dont_touch [get_cells -hierarchical *u_metal_bit_*]

# Reset bypass gates, which must stay the gates that test_mode blocks. The
# synthesis estimate does not carry test_mode's case analysis through an
# instantiated gate, so the pin's side of the bypass is cut here, for
# synthesis alone. Layout and sign-off timing see it blocked by the constant.
set_dont_touch [get_cells -hierarchical {*u_bypass *u_bypass_select}]
set_disable_timing -from A2 -to Y [get_cells -hierarchical *.u_bypass]

synthesize -stages $out/stages
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
write_netlist -flat $out/boaster_fmc.v

# constraints for the netlist, in one file
set text {}
foreach name {func common} {
  set file [open constraints/$name.sdc]
  dict set text $name [read $file]
  close $file
}
set common_line {source [file join [file dirname [info script]] common.sdc]}
set sdc [open $out/boaster_fmc.sdc w]
puts -nonewline $sdc [netlist_names [string map [list $common_line [dict get $text common]] [dict get $text func]]]
close $sdc
