source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# The kit's SIMPLE libraries hold timing groups on output pins, which OpenSTA ignores.
suppress_message STA 1212

# slow corner only until the clock tree, and one corner per session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat [kit_libs $corner $base_flavor] [kit_libs $corner $fast_flavor]] {
  read_liberty $lib
}
if {[info exists macro_libs]} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc write_stage_db {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}
