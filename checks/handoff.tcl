# inputs: VIEWS (the hand-off folder), PART (timing, layout, database or
# phy), REPORTS (a folder) and CORNERS (the corners of the timing views)
source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(VIEWS)
set reports $::env(REPORTS)
file mkdir $reports
set failures 0

set corners $::env(CORNERS)
set corner_libraries {slow _SS_ typical _TT_ fast _FF_}
foreach corner $corners {
  if {![dict exists $corner_libraries $corner]} {
    error "no corner $corner, only [dict keys $corner_libraries]"
  }
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc first_few {items} {
  set shown [join [lrange $items 0 2] ", "]
  expr {[llength $items] > 3 ? "$shown and [expr {[llength $items] - 3}] more" : $shown}
}

# A view passes when it is read without an error or a warning, other than
# the warnings that its constraints gave when they were read.
set constraint_warnings {}
proc read_view {name script {allowed {}}} {
  global constraint_warnings
  utl::teeStringBegin
  set failed [catch {uplevel #0 $script} result]
  set messages [utl::teeStringEnd]
  set complaints {}
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [^]]*\].*$} $messages] {
    regexp {\[(?:WARNING|ERROR) ([^]]*)\]} $line -> id
    if {$id ni $constraint_warnings && $line ni $allowed} {
      lappend complaints $line
    }
  }
  if {$failed} {
    lappend complaints $result
  }
  verdict "read $name" [expr {![llength $complaints]}] \
    [expr {[llength $complaints] ? "[llength $complaints] messages: [first_few $complaints]" : "no warnings"}]
  return [expr {!$failed}]
}

# Constraints pass when every object that they name exists. The modes' own
# warnings (the transmit window's -min above -max, the multicycle 0) come
# with the first timing, which is run here so that they are told apart.
proc read_constraints {mode file} {
  global constraint_warnings
  utl::teeStringBegin
  set failed [catch {
    read_sdc $file
    report_tns
  } result]
  set messages [utl::teeStringEnd]
  foreach {line id} [regexp -all -inline {\[WARNING ([^]]*)\]} $messages] {
    lappend constraint_warnings $id
  }
  set unmatched [regexp -all -inline -line {^.*'[^']*' not found\..*$} $messages]
  if {$failed} {
    lappend unmatched $result
  }
  verdict "read $mode constraints" [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] faults: [first_few $unmatched]" : "every object named exists"}]
}

# the DEF's design name and instance count
proc def_header {path} {
  set file [open $path]
  set name ""
  set components -1
  while {[gets $file line] >= 0} {
    regexp {^DESIGN (\S+) ;} $line -> name
    if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
      break
    }
  }
  close $file
  list $name $components
}

# the routed database is read alone, every other part on the kit's abstracts
if {$::env(PART) ne "database"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

if {$::env(PART) eq "timing"} {
  define_corners {*}$corners
  foreach lib $slow_libs {
    foreach corner $corners {
      read_liberty -corner $corner [string map [list _SS_ [dict get $corner_libraries $corner]] $lib]
    }
  }
  if {![read_view netlist "read_verilog $views/$design.v; link_design $design"]} {
    exit 1
  }
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  # the functional constraints of the first corner, whose budgets hold there
  set first [lindex $corners 0]
  read_constraints functional $views/${design}_func_$first.sdc
  source $platform/setRC.tcl

  # parasitics of every corner on every net with a load
  foreach corner $corners {
    read_view "$corner parasitics" [list read_spef -corner $corner $views/${design}_$corner.spef]
  }
  set annotation $reports/annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set text [read $file]
  close $file
  set counts {}
  set listed {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $name
    }
  }
  set loaded {}
  foreach name $listed {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  if {[dict size $counts] != 2 || [llength $listed] != [dict get $counts unannotated] + [dict get $counts "partially unannotated"]} {
    verdict "parasitics annotated" 0 "counts and names in $annotation disagree"
  } else {
    verdict "parasitics annotated" [expr {![llength $loaded]}] [expr {[llength $loaded] ?
      "[llength $loaded] loaded drivers without full parasitics: [first_few $loaded]" :
      "each loaded driver, [llength $listed] drivers without a load have none"}]
  }
  puts [format "netlist with parasitics at %s: setup WNS %.1f ps, hold WNS %.1f ps" $first \
    [worst_slack -max -corner $first] [worst_slack -min -corner $first]]

  # abstract: a block whose signal pins are the netlist's ports
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  read_view abstract [list read_lef $views/$design.lef]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    verdict "abstract pins" 0 "no cell $design in $views/$design.lef"
  } else {
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [$mterm getSigType]"
      } else {
        lappend pins [$mterm getName]
      }
    }
    set missing {}
    foreach port [dict keys $ports] {
      if {$port ni $pins} {
        lappend missing $port
      }
    }
    set extra {}
    foreach pin $pins {
      if {![dict exists $ports $pin]} {
        lappend extra $pin
      }
    }
    verdict "abstract class" [expr {[$master getType] eq "BLOCK"}] "[$master getType], [$master getWidth] by [$master getHeight] nm"
    verdict "abstract pins" [expr {![llength $missing] && ![llength $extra]}] [expr {[llength $missing] || [llength $extra] ?
      "[llength $missing] ports without a pin [first_few $missing], [llength $extra] pins without a port [first_few $extra]" :
      "[llength $pins] signal pins, one for each port of the netlist"}]
    verdict "abstract supplies" [expr {[lsort $supplies] eq {{VDD POWER} {VSS GROUND}}}] [join $supplies ", "]
  }

  # Timing models. An input without a check in a model must have no timed
  # path in the netlist either (clocks, inputs under case analysis, unread
  # inputs).
  foreach corner $corners {
    if {![read_view "$corner model" [list read_liberty -corner $corner $views/${design}_$corner.lib]]} {
      continue
    }
    set cell [get_lib_cells ${design}_$corner/$design]
    set checked {}
    set driven {}
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      if {$role in {setup hold recovery removal}} {
        dict set checked [[$arcs to] name] 1
      } elseif {$role in {{Reg Clk to Q} combinational}} {
        dict set driven [[$arcs to] name] 1
      }
    }
    set wrong {}
    set undriven {}
    set unchecked {}
    set pins 0
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      set direction [get_property $pin direction]
      incr pins
      if {![dict exists $ports $name] || [dict get $ports $name] ne $direction} {
        lappend wrong "$name $direction"
      } elseif {$direction eq "output" && ![dict exists $driven $name]} {
        lappend undriven $name
      } elseif {$direction eq "input" && ![dict exists $checked $name]} {
        if {[llength [find_timing_paths -from [get_ports $name] -path_delay min_max]]} {
          lappend unchecked $name
        }
      }
    }
    verdict "$corner model pins" [expr {$pins == [dict size $ports] && ![llength $wrong]}] [expr {[llength $wrong] ?
      "$pins pins for [dict size $ports] ports, [llength $wrong] without a port of that direction: [first_few $wrong]" :
      "$pins pins, one for each port of the netlist"}]
    verdict "$corner model outputs" [expr {![llength $undriven]}] \
      [expr {[llength $undriven] ? "[llength $undriven] without an arc: [first_few $undriven]" : "each has an arc"}]
    verdict "$corner model inputs" [expr {![llength $unchecked]}] \
      [expr {[llength $unchecked] ? "[llength $unchecked] timed inputs without a check: [first_few $unchecked]" : "each timed input has a check"}]
  }
} elseif {$::env(PART) eq "layout"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }

  # fill, decap and tap cells have a layout and no timing
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical "\[WARNING ORD-2011\] LEF master [$master getName] has no liberty cell."
      }
    }
  }
  if {![read_view "netlist with physical cells" "read_verilog $views/${design}_pg.v; link_design $design" $physical]} {
    exit 1
  }
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints shift $views/${design}_shift_[lindex $corners 0].sdc

  # every instance of the routed layout, each supply pin on its supply
  set def $views/$design.def
  lassign [def_header $def] def_design components
  set instances [llength [$block getInsts]]
  verdict "instances" [expr {$instances == $components}] "$instances in the netlist, $components in $def"
  set open_pins {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "supply pins" [expr {$supply_pins && ![llength $open_pins]}] \
    [expr {[llength $open_pins] ? "[llength $open_pins] of $supply_pins off VDD or VSS: [first_few $open_pins]" : "$supply_pins pins on VDD or VSS"}]
} elseif {$::env(PART) eq "database"} {
  if {![read_view "routed database" [list read_db $views/$design.odb]]} {
    exit 1
  }
  set block [ord::get_db_block]
  set def $views/$design.def
  lassign [def_header $def] def_design components
  set instances [llength [$block getInsts]]
  verdict "database design" [expr {[$block getName] eq $def_design}] "[$block getName] in the database, $def_design in $def"
  verdict "database instances" [expr {$instances == $components}] "$instances in the database, $components in $def"

  # the lane table, measured on this database at every corner
  set table $views/lane_timing.rst
  if {![file readable $table]} {
    verdict "lane table layout" 0 "no $table"
  } else {
    set file [open $table]
    set text [regsub -all {\s+} [read $file] " "]
    close $file
    set handed [string range [lindex [exec sha256sum $views/$design.odb] 0] 0 11]
    if {![regexp {database sha256 ([0-9a-f]{12})} $text -> named]} {
      set named "no database"
    }
    verdict "lane table layout" [expr {$named eq $handed}] "the table names $named, the database handed over is $handed"
    set missing {}
    foreach lane {0 1 2 3} {
      foreach corner $corners {
        if {[string first ".. list-table:: Lane $lane at the $corner corner" $text] < 0} {
          lappend missing "lane $lane at $corner"
        }
      }
    }
    verdict "lane table corners" [expr {![llength $missing]}] [expr {[llength $missing] ?
      "[llength $missing] tables missing: [first_few $missing]" : "every lane at [join $corners {, }]"}]
  }
} elseif {$::env(PART) eq "phy"} {
  # the PHY's abstract: one block, whose signal pins every model has too
  set known {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      lappend known [$master getName]
    }
  }
  if {![read_view "PHY abstract" [list read_lef $views/d2d_phy.lef]]} {
    exit 1
  }
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getName] ni $known} {
        lappend masters $master
      }
    }
  }
  if {[llength $masters] != 1 || [[lindex $masters 0] getType] ne "BLOCK"} {
    verdict "PHY abstract cell" 0 "[llength $masters] new cells in $views/d2d_phy.lef, one block expected"
    exit 1
  }
  set master [lindex $masters 0]
  set phy [$master getName]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  verdict "PHY abstract cell" [expr {[llength $pins] > 0}] "$phy, [llength $pins] signal pins"

  # The five clock sources and the link reset output have no timing group by
  # design, and the reader says so once for the last of them in the file.
  define_corners {*}$corners
  foreach corner $corners {
    set before [get_lib_cells -quiet */$phy]
    set lib $views/d2d_phy_$corner.lib
    set allowed {}
    set file [open $lib]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[regexp {^\s*pin \(d2d_rst_n\)} $line]} {
        lappend allowed "\[WARNING STA-9716\] $lib line $number, pin d2d_rst_n of $phy has no timing group, so no path passes it. The same holds in 5 more place(s)."
      }
    }
    close $file
    if {![read_view "PHY $corner model" [list read_liberty -corner $corner $lib] $allowed]} {
      continue
    }
    set cells {}
    foreach cell [get_lib_cells -quiet */$phy] {
      if {$cell ni $before} {
        lappend cells $cell
      }
    }
    if {[llength $cells] != 1} {
      verdict "PHY $corner model pins" 0 "[llength $cells] cells $phy in $views/d2d_phy_$corner.lib"
      continue
    }
    set model [lsort [lmap pin [get_lib_pins -of_objects [lindex $cells 0]] {get_name $pin}]]
    set missing {}
    foreach pin $pins {
      if {$pin ni $model} {
        lappend missing $pin
      }
    }
    set extra {}
    foreach pin $model {
      if {$pin ni $pins} {
        lappend extra $pin
      }
    }
    verdict "PHY $corner model pins" [expr {![llength $missing] && ![llength $extra]}] [expr {[llength $missing] || [llength $extra] ?
      "[llength $missing] abstract pins not in the model [first_few $missing], [llength $extra] model pins not in the abstract [first_few $extra]" :
      "[llength $model] pins, those of the abstract"}]
  }

  # the black box for simulation and netlists
  set file [open $views/d2d_phy_stub.v]
  set text [read $file]
  close $file
  verdict "PHY stub module" [regexp -line "^\\s*module\\s+$phy\\M" $text] "module $phy in $views/d2d_phy_stub.v"
} else {
  error "unknown part $::env(PART)"
}

puts "hand-off views, $::env(PART): $failures failed"
if {$failures} {
  exit 1
}
