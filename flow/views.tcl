source $::env(FLOW_DIR)/session.tcl

# write_timing_model counts an input's driving cell into every arc, so the SDC is read
# without drivers here.
set ::env(VXU_VIEWS) 1
read_db $build/place.odb
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
set view [string tolower ${design}_$corner]
write_timing_model -library_name $view -cell_name $design $build/views/$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
