set design boaster_fmc
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# libraries, slow corner
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef]
set nldm $platform/lib/NLDM
set slow_libs [list $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA} {
    lappend slow_libs $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend slow_libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
lappend slow_libs $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib
set dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set site asap7sc7p5t
set utilization 0.53
# cell area added by timing-driven placement and repair, over the synthesized
# area with scan flops (1.08 in the first full-size placement)
set placement_growth 1.08
set aspect_width 3
set aspect_height 2
# The outline was frozen with the RTL (225.18 x 150.12 um, the
# specification's die-area goal). Later RTL is placed in it, and the
# utilization that results is checked against the target.
set frozen_die_height 150.12
set core_margin 2.16
set north_strip 12.0
set south_strip 16.0
set macro_halo 1.5
set macro_channel 20.0
set count_channel 16.0
set macro_gap 10.0
# Stacked SRAMs stand one period of their M4 supply bars apart: edge to edge,
# the upper one's lowest pins had no way in clear of the lower one.
set macro_stack_gap 0.768
# west-facing register files, M5 track to pin edge (Run 05)
set regfile_pin_phase 0.016
# room under the counter SRAMs for the wires of the westmost receive lane
set count_lift 8.0
set swap_channel 16.0
set feedthrough_column 8.0
set pin_edge_margin 2.0
set northwest_band 0.15
set lane_pin_pitch 0.192
set feedthrough_band_low 0.12
set feedthrough_band_high 0.46
set near_band_low 0.50

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.5}
set m7_strap {width 0.544 spacing 0.128 pitch 10.8 offset 1.0}
set via6_cut_pitch 0.078
# M5 straps over each SRAM, placed from its west edge. With 2.16 um between
# pairs they stay at least 0.5 um clear of its pins in either orientation.
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.7}
# the chip's M8 straps of each net, which feed the M7 straps where they cross
set chip_strap {pitch 21.6}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustment 0.25

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set lane_density 0.6

# spare cells
set spare_prefix spare
# Every standard cell must lie within the limit of an island, along x plus
# y to the island's outline. The grid and the islands added after global
# placement aim at the reach, which leaves 0.5 um to legalization and repair.
set spare_reach 19.5
set spare_limit 20.0
# kind, cell and the tie cell that holds its inputs
set spare_mix {
  inv_x1 INVx1_ASAP7_75t_R tie_low
  inv_x3 INVx3_ASAP7_75t_R tie_low
  buf_x2 BUFx2_ASAP7_75t_R tie_low
  buf_x4 BUFx4_ASAP7_75t_R tie_low
  nand2 NAND2x1_ASAP7_75t_R tie_high
  nor2 NOR2x1_ASAP7_75t_R tie_high
  aoi21 AOI21x1_ASAP7_75t_R tie_high
  oai21 OAI21x1_ASAP7_75t_R tie_high
  aoi22 AOI22x1_ASAP7_75t_R tie_high
  xor2 XOR2x1_ASAP7_75t_R tie_high
  mux2 AO22x1_ASAP7_75t_R tie_high
  flop_0 SDFHx1_ASAP7_75t_L tie_low
  flop_1 SDFHx1_ASAP7_75t_L tie_low
  tie_high TIEHIx1_ASAP7_75t_R {}
  tie_low TIELOx1_ASAP7_75t_R {}
}
# tie cells of the metal revision register, kept like the spares
set metal_revision_pattern u_apb_regs.*u_metal_bit_*
