set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_libs $::env(KIT_LIB_DIR)

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# liberty by corner and flavor
proc kit_libs {corner flavors} {
  set files {}
  foreach flavor $flavors {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                   SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      lappend files $::kit_libs/asap7sc7p5t_[format $group $flavor $corner].lib
    }
  }
  return $files
}

set base_flavor LVT
set fast_flavor SLVT

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set site asap7sc7p5t
set row_height 0.27
set tie_lo_cell TIELOx1_ASAP7_75t_L
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
