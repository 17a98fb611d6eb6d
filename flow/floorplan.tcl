source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# synthesized area, with the growth of the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Outline: 3:2, long side east-west, with cells as placed, taps and macros at
# the target utilization of the core. Taps depend on the outline, so iterate.
set row_height 0.27
set tap_area [master_area [$db findMaster $tap_cell]]
set ratio [expr {double($aspect_width) / $aspect_height}]
set m $core_margin
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_needed [expr {(($cell_area + $scan_growth) * $placement_growth + $macro_area + $taps * $tap_area) / $utilization}]
  set height [expr {($m * (1 + $ratio) + sqrt(pow($m * (1 + $ratio), 2) - $ratio * (4 * $m * $m - $core_needed))) / $ratio}]
  set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
  set width [expr {$height * $ratio}]
  set rows [expr {round(($height - 2 * $m) / $row_height)}]
  set taps [expr {$rows * (ceil(($width - 2 * $m) / (2.0 * $tap_distance)) + 2)}]
}
puts [format "floorplan: %.3f x %.3f um would hold the cells at the target utilization" $width $height]
if {[info exists frozen_die_height]} {
  set height $frozen_die_height
  set width [expr {$height * $ratio}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$width - $core_margin}]
set core_y1 [expr {$height - $core_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f, macros %.1f, taps about %d" \
  $cell_area $scan_growth $macro_area [expr {int($taps)}]]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, %.1f%% utilization expected against a target of %.0f%%" \
  $width $height [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] \
  [expr {100 * $core_needed * $utilization / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}] [expr {100 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform/openRoad/make_tracks.tcl

# macros by query
proc macros_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    error "expected four macros like $pattern, found [llength $found]"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# A pair faces its pins (the west edge in N) across a channel: the west macro
# is mirrored so that both pin edges look into the channel.
proc place_pair {west east x y channel} {
  lassign [macro_size $west] macro_width
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}

set macro_channels {}

# counter SRAMs, west, two pairs stacked, east of the feed-through column
set count_rams [macros_like *u_count_ram*]
lassign [macro_size [lindex $count_rams 0]] ram_width ram_height
set count_x [expr {$core_x0 + $feedthrough_column + 3.0}]
set count_y [expr {$core_y0 + $south_strip + $count_lift}]
place_pair [lindex $count_rams 0] [lindex $count_rams 1] $count_x [expr {$count_y + $ram_height + $macro_stack_gap}] $count_channel
place_pair [lindex $count_rams 2] [lindex $count_rams 3] $count_x $count_y $count_channel
lappend macro_channels [list [expr {$count_x + $ram_width}] $count_y \
  [expr {$count_x + $ram_width + $count_channel}] [expr {$count_y + 2 * $ram_height + $macro_stack_gap}]]

# Tag SRAMs, north centre, two pairs stacked. They move east of the centre
# only as far as a routing channel beside the counter SRAMs needs.
set tag_rams [macros_like *u_tag_ram*]
set tag_x [expr {($width - 2 * $ram_width - $macro_channel) / 2}]
set tag_x [expr {max($tag_x, $count_x + 2 * $ram_width + $count_channel + $macro_gap)}]
set tag_top [expr {$core_y1 - $north_strip}]
place_pair [lindex $tag_rams 0] [lindex $tag_rams 1] $tag_x [expr {$tag_top - $ram_height}] $macro_channel
place_pair [lindex $tag_rams 2] [lindex $tag_rams 3] $tag_x [expr {$tag_top - 2 * $ram_height - $macro_stack_gap}] $macro_channel
lappend macro_channels [list [expr {$tag_x + $ram_width}] [expr {$tag_top - 2 * $ram_height - $macro_stack_gap}] \
  [expr {$tag_x + $ram_width + $macro_channel}] $tag_top]

# swap SRAMs, south-east, two pairs side by side with their backs together
set swap_rams [macros_like *u_swap_ram*]
lassign [macro_size [lindex $swap_rams 0]] swap_width swap_height
set swap_pair_width [expr {2 * $swap_width + $swap_channel}]
set swap_x [expr {$core_x1 - $feedthrough_column - 3.0 - 2 * $swap_pair_width}]
set swap_y [expr {$core_y0 + $south_strip}]
set tag_east [expr {$tag_x + 2 * $ram_width + $macro_channel}]
if {$swap_x < $tag_east + 2 * $macro_halo} {
  error [format "swap SRAMs from x %.1f would meet the tag SRAMs, which end at %.1f" $swap_x $tag_east]
}
place_pair [lindex $swap_rams 0] [lindex $swap_rams 1] $swap_x $swap_y $swap_channel
place_pair [lindex $swap_rams 2] [lindex $swap_rams 3] [expr {$swap_x + $swap_pair_width}] $swap_y $swap_channel

# The register files' supply bars on M4 start one track in from their signal
# pins. Where an M5 track crosses a pin, the router lands its via there and
# the via's M4 pad reaches the bar. So each west-facing register file moves
# west, and each east-facing one east, until the nearest M5 tracks lie 16 nm
# outside its pin edge and 8 nm beyond its pins.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridX] m5_origin m5_next
set m5_pitch [expr {$m5_next - $m5_origin}]
set pin_phase [expr {round($regfile_pin_phase * $dbu)}]
foreach inst $swap_rams {
  lassign [$inst getLocation] x y
  if {[$inst getOrient] eq "R0"} {
    set move [expr {-((($x - $m5_origin) % $m5_pitch - $pin_phase + $m5_pitch) % $m5_pitch)}]
  } else {
    set east [[$inst getBBox] xMax]
    set move [expr {(2 * $m5_pitch - $pin_phase - ($east - $m5_origin) % $m5_pitch) % $m5_pitch}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $move}] $y
}

foreach offset [list 0 $swap_pair_width] {
  set x [expr {$swap_x + $offset + $swap_width}]
  lappend macro_channels [list $x $swap_y [expr {$x + $swap_channel}] [expr {$swap_y + $swap_height}]]
}

# no two macros may overlap, nor leave the core
set placed [concat $tag_rams $count_rams $swap_rams]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 * $dbu || [$box yMin] < $core_y0 * $dbu || [$box xMax] > $core_x1 * $dbu || [$box yMax] > $core_y1 * $dbu} {
    error "[$inst getName] leaves the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# Channels between facing macros carry every macro pin, so global placement
# holds logic there to half density, leaving room for wires and hold buffers.
foreach channel $macro_channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round(($x0 + $macro_halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 - $macro_halo) * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity 50
}

# pins by name pattern and edge
proc ports_like {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread ports evenly between two points of an edge, alternating layers where
# one layer alone would put pins closer than two tracks.
proc pin_row {ports edge from to layers} {
  global width height
  set count [llength $ports]
  set step [expr {double($to - $from) / $count}]
  set pitch [[[ord::get_db_tech] findLayer [lindex $layers 0]] getPitch]
  set single [expr {2.0 * $pitch / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$step >= $single} {
    set layers [lrange $layers 0 0]
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along $height] }
      south { set location [list $along 0] }
      east { set location [list $width $along] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set vertical {M5 M7}
set horizontal {M4 M6}
set edge $pin_edge_margin

# north-west: register access and test
set northwest_end [expr {$northwest_band * $width}]
pin_row [ports_like apb_pclk apb_presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata* apb_pready apb_pslverr \
  test_mode scan_en scan_in* scan_out*] north $edge $northwest_end $vertical

# north: mesh, with the core clock at the middle of the edge
set middle [expr {$width / 2}]
pin_row [ports_like mesh_req_valid mesh_req_write mesh_req_last mesh_req_id* mesh_req_addr* mesh_req_data* mesh_req_ready] \
  north [expr {$northwest_end + 1.0}] [expr {$middle - 0.5}] $vertical
place_pin -pin_name core_clk -layer M5 -location [list $middle $height] -force_to_die_boundary
pin_row [ports_like core_rst_n mesh_rsp_valid mesh_rsp_ready mesh_rsp_write mesh_rsp_last mesh_rsp_error mesh_rsp_id* mesh_rsp_data*] \
  north [expr {$middle + 0.5}] [expr {$width - $edge}] $vertical

# feed-through, lower middle of west and east at equal heights
set feedthrough_low [expr {$feedthrough_band_low * $height}]
set feedthrough_high [expr {$feedthrough_band_high * $height}]
pin_row [ports_like ft_in_valid ft_in_data*] west $feedthrough_low $feedthrough_high $horizontal
pin_row [ports_like ft_out_valid ft_out_data*] east $feedthrough_low $feedthrough_high $horizontal

# near port, upper east
pin_row [ports_like near_rsp_valid near_rsp_ready near_rsp_last near_rsp_error near_rsp_id* near_rsp_data* \
  near_req_valid near_req_ready near_req_write near_req_last near_req_id* near_req_addr* near_req_mask* near_req_data*] \
  east [expr {$near_band_low * $height}] [expr {$height - $edge}] $horizontal

# Far port on the south edge: each lane's pins contiguous with its clock in
# the middle, receive lanes in the west half and transmit in the east half.
proc lane_ports {kind lane} {
  set data [lsort -dictionary [ports_like d2d_${kind}${lane}_data*]]
  set clock [expr {$kind eq "rx" ? "d2d_rx${lane}_clk" : "d2d_tx${lane}_fwd_clk"}]
  concat [lrange $data 0 15] $clock d2d_${kind}${lane}_valid [lrange $data 16 end]
}
set lane_span [expr {$width / 8}]
foreach lane {0 1 2 3} {
  foreach {kind offset} {rx 0 tx 4} {
    set ports [lane_ports $kind $lane]
    set centre [expr {($offset + $lane + 0.5) * $lane_span}]
    set half [expr {[llength $ports] * $lane_pin_pitch / 2}]
    pin_row $ports south [expr {$centre - $half}] [expr {$centre + $half}] {M5}
  }
}
place_pin -pin_name d2d_tx_clk -layer M5 -location [list [expr {0.75 * $width}] 0] -force_to_die_boundary
place_pin -pin_name d2d_rst_n -layer M5 -location [list [expr {0.75 * $width + 1.0}] 0] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
