set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
source flow/lib/checks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}

# setup at the slow corner and hold at both, the macros' typical view in each
set corners {SS FF}
define_corners {*}$corners
source $kit_dir/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs [subst $block_libs]] {
    read_liberty -corner $corner $lib
  }
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
}
