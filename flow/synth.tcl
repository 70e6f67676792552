yosys -import

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set out $::env(BUILD_DIR)

set map_libs [kit_libs SS $base_flavor]
set seq_lib [lindex $map_libs end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# cells and sources
read_liberty -overwrite -setattr liberty_cell -lib {*}$map_libs
set blackbox_args {}
foreach module $blackbox_modules {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --threads $::env(THREADS) --top $design --keep-hierarchy \
  --ignore-assertions {*}$blackbox_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# read_slang names a kept module after its instance (module$path)
foreach module $keep_modules {
  set matches {}
  foreach name [tee -q -s result.string select -list-mod *] {
    if {$name eq $module || [string match "${module}\$*" $name]} {
      lappend matches $name
    }
  }
  if {[llength $matches] == 0} {
    error "module $module to be kept is not in the design"
  }
  setattr -mod -set keep_hierarchy 1 {*}$matches
}

# generic synthesis
# The kit's adder map (FAx1, HAxp5) gives slow ripple adders, so adders are left to
# the Kogge-Stone carry map and ABC.
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -run :fine -extra-map $lcu_map
synth -top $design -flatten -noabc -run fine: -extra-map $lcu_map
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# gates
# abc sizes for a BUFx2 driver and a load of four small buffer inputs
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc_delay.script {*}$liberty_args {*}$dont_use_args \
  -constr $constr

splitnets
opt_clean -purge

# A hardened block is a plain cell in the netlist, without the constants of its RTL.
foreach module $blackbox_modules {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if {[regexp {^\s+parameter \\(\S+) } $line -> name] && $name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    setparam -unset $name t:$module
  }
}
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $out/reports/synth_check.rpt check
tee -o $out/reports/synth_stat.rpt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v.tmp
