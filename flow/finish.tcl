source $::env(FLOW_DIR)/session.tcl

# the last ECO stage's database: eco_fix, or eco_trim where a level has it (Makefile, FINISH_FROM)
read_db $build/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco_fix"}].odb

# fill every row
# Decaps draw M1 beside their rails, which the router never saw, so only plain fillers go in after
# routing. The placer matches each gap to the implant of its neighbours, so both flavors are offered.
# The kit's DRC deck has no density rule, so no metal fill is added.
set fill_cells {}
foreach flavor {L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_stage_db $build/final.odb
write_def $build/final.def

# netlist for hand-off, without the physical-only cells
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# stream out, with the tile's own GDS beside its abstract at the top
set lefs [concat [list $tech_lef] $cell_lefs]
set layouts [list $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs {
    lappend lefs $lef
    lappend layouts [file rootname $lef].gds
  }
}
exec env ODB=$build/final.odb OUT=$build/final_patches.txt openroad -python -no_init -no_splash -exit \
  $::env(FLOW_DIR)/wire_patches.py >@ stdout 2>@ stderr
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_DIR)/gds.py --def $build/final.def --top $design --tech $kit_dir/KLayout/asap7.lyt \
  --lef {*}$lefs --gds {*}$layouts --patches $build/final_patches.txt --out $build/final.gds >@ stdout 2>@ stderr
