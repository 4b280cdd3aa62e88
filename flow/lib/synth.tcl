yosys -import

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

set libs [cell_libs SS]
set lib_args {}
foreach lib [concat [cell_libs SS $vt_synthesis] $macro_libs] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# read
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach module [concat $black_boxes [list fakeram_256x64 $clock_gate_cell]] {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $top_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove
delete {t:$print}
setattr -mod -set gate_cost_equivalent 1 =A:blackbox

# coarse, then flatten the small modules
synth -top $design -run :fine
keep_hierarchy -min_cost $keep_min_cost
synth -flatten -top $design -run coarse:fine

# clock gates stand in the RTL behind denc_clock_gate, so synthesis infers none
synth -top $design -run fine:check -noabc
opt -purge

# flops, then gates mapped for delay at the clock period
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${vt_primary}VT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
abc -D $clock_period_ps {*}$lib_args {*}$dont_use_args
splitnets

# the netlist reader takes no parameters on a black box instance
foreach {module parameter} $black_box_parameters {
  setparam -unset $parameter t:$module
}
opt_clean -purge
autoname
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L

# checks and counts
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -q -o $out_dir/synth_stat.txt stat -top $design {*}$lib_args
tee -q -o $out_dir/synth_stat.json stat -json -top $design {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
