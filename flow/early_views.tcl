# Early timing views of the hardened blocks, for hold
# A block's late view gives each output one clock-to-output arc near its latest path
# (views_early.tcl); its early view, read here for min analysis at every loaded corner, gives the
# earliest. The timer takes a view read with -min only when it comes before the design is linked,
# so a stage sources this before read_db.
if {[info exists macro_libs]} {
  foreach name $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    foreach lib $macro_libs {
      set early [string map [list _ss.lib _[string tolower $name]_early.lib] $lib]
      if {$early eq $lib || ![file readable $early]} {
        error "early_views: no early view $early for $lib at $name"
      }
      read_liberty {*}$corner_option -min $early
    }
  }
}
