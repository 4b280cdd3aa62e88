set kit_dir $::env(KIT_DIR)
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# vt flavours, the first gives the flops, clock buffers and taps
set vt_flavours {L R SL}
set vt_primary [lindex $vt_flavours 0]

# abc takes the first flavour that has a function, so SLVT comes in only
# through timing repair, where its share can be held
set vt_synthesis {L R}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeram_256x64.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib]

proc cell_libs {corner {flavours {}}} {
  global lib_dir vt_flavours
  if {$flavours eq {}} {
    set flavours $vt_flavours
  }
  set libs {}
  foreach vt $flavours {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}

# DFFHQx4 has no scan twin, and the scan and gate cells are placed on purpose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_low_cell TIELOx1_ASAP7_75t_$vt_primary
set tie_high_cell TIEHIx1_ASAP7_75t_$vt_primary
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set clock_gate_cell ICGx1_ASAP7_75t_R
set site asap7sc7p5t
