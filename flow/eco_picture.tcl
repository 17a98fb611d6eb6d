source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# the nets that the ECO routed, over the cells of the area; the picture
# needs the viewer's selection, so this script runs with the viewer
foreach net $::env(NETS) {
  select -type Net -name $net -highlight 0
}
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset} {
  lappend options -display_option [list $control false]
}
save_image -area $::env(AREA) -width 900 {*}$options $::env(IMAGE)
exit
