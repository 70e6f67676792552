source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/stage_report.tcl

read_db $build/floorplan.odb
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells

# constraints must match the design
utl::redirectStringBegin
read_sdc $::env(SDC)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|unconstrained|no clock|multiple clocks|loop} $line]} {
    error "global place: constraints do not fit the design: $line"
  }
}

# every supply pin on its net
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr missing
    }
  }
}
if {$missing > 0} {
  error "global place: $missing supply pins without a net"
}

buffer_ports
set placement_modes -timing_driven
if {$place_routability} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $place_density
estimate_parasitics -placement
report_stage "global placement"

write_stage_db $build/global.odb
