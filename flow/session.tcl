source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/backend.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/backend.tcl
}
if {[info exists hold_buffer] && ![info exists scan_hold_buffer]} {
  set scan_hold_buffer $hold_buffer
}
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# The kit's SIMPLE libraries hold timing groups on output pins, which OpenSTA ignores.
suppress_message STA 1212

# slow corner only until the clock tree, then slow and fast for hold repair
# Timing views are written one corner per session, because a second corner changes the first's arcs.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach lib [concat [kit_libs $name $base_flavor] [kit_libs $name $fast_flavor]] {
    read_liberty {*}$corner_option $lib
  }
  if {[info exists macro_libs]} {
    foreach lib $macro_libs {
      read_liberty {*}$corner_option [string map [list _ss.lib _[string tolower $name].lib] $lib]
    }
  }
}

proc write_stage_db {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}
