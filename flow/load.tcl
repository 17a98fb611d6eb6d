source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_check.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
