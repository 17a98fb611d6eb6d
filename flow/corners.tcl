source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_check.tcl]
set_thread_count $threads

# slow and fast corners, the SRAMs' typical view in both
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
