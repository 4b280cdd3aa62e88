set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
source flow/lib/checks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
# one corner a session, the slow one unless told otherwise
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner] $macro_libs [subst $block_libs]] {
  read_liberty $lib
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
}
