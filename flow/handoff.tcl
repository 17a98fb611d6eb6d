source [file join [file dirname [info script]] settings.tcl]
set out $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
file mkdir $out $work

if {$::env(STEP) eq "layout"} {
  read_db $::env(INPUT_DB)

  # abstract, every layer in use blocked over the die
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # netlists, for timing and simulation without the physical-only cells, and
  # for LVS with every cell and supply
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_pg.v
} elseif {$::env(STEP) in {parasitics model}} {
  set corner $::env(CORNER)
  set corner_libraries {slow _SS_ typical _TT_ fast _FF_}
  if {![dict exists $corner_libraries $corner]} {
    error "no corner $corner, only [dict keys $corner_libraries]"
  }

  # this corner's libraries alone, so that no arc mixes two corners
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ [dict get $corner_libraries $corner]] $lib]
  }
  read_db $::env(INPUT_DB)
  source $platform/setRC.tcl
}

if {$::env(STEP) eq "parasitics"} {
  # the kit has one set of extraction rules, read at every corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${design}_$corner.spef
} elseif {$::env(STEP) eq "model"} {
  # The model is written from this corner's functional constraints less the
  # board-side driving cell, so that its inputs, the clocks among them, take
  # the slew of whatever drives them at the top.
  set sdc $out/${design}_func_$corner.sdc
  set file [open $sdc]
  set lines {}
  foreach line [split [read $file] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      lappend lines $line
    }
  }
  close $file
  if {[string match *set_driving_cell* [join $lines \n]]} {
    error "$sdc sets a driving cell in a form that the model step does not leave out"
  }
  set model_sdc $work/model_$corner.sdc
  set file [open $model_sdc w]
  puts $file [join $lines \n]
  close $file
  read_sdc $model_sdc
  read_spef $out/${design}_$corner.spef

  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
} elseif {$::env(STEP) ne "layout"} {
  error "unknown step $::env(STEP)"
}
