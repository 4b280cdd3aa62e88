yosys -import

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# polarity of each matched flop, as a bit of its group's parameter
set groups {
  target TARGET_INVERTED 64 {[expr {$l * 8 + $s}]}
  grant_q GRANT_INVERTED 64 {[expr {$s * 8 + $l}]}
  waiting WAITING_INVERTED 64 {[expr {$s * 8 + $l}]}
  granted_once GRANTED_ONCE_INVERTED 64 {[expr {$s * 8 + $l}]}
  stage_pmt STAGE_PMT_INVERTED 32 {[expr {$l * 4 + $b}]}
  held_shard HELD_SHARD_INVERTED 24 {[expr {$l * 3 + $b}]}
  held_valid HELD_VALID_INVERTED 8 {$l}
}
set polarity [dict create]
set file [open $::env(REGISTERS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] register instance inverted
  dict set polarity $register $inverted
}
close $file

set parameters {}
foreach {group parameter width index} $groups {
  set bits [lrepeat $width 0]
  dict for {register inverted} $polarity {
    set l 0; set s 0; set b 0
    if {[regexp "^${group}\\\[(\\d)\\\]\\\[(\\d)\\\]$" $register -> first second]} {
      if {$group eq "target"} {
        set l $first; set s $second
      } elseif {$group eq "grant_q"} {
        set s $first; set l $second
      } else {
        set l $first; set b $second
      }
    } elseif {[regexp "^g_shard\\\[(\\d)\\\]\\.${group}\\\[(\\d)\\\]$" $register -> s l]} {
    } elseif {[regexp "^${group}\\\[(\\d)\\\]$" $register -> l]} {
    } else {
      continue
    }
    lset bits [expr [subst $index]] $inverted
  }
  set value [join [lreverse $bits] ""]
  lappend parameters -G "$parameter=$width'b$value"
}

foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib -overwrite $lib
}
set lib_args {}
foreach lib [cell_libs SS $vt_synthesis] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

read_slang -D SYNTHESIS --top eco1_patch {*}$parameters flow/$block/eco1_patch.sv
hierarchy -check -top eco1_patch
synth -top eco1_patch -flatten -run :fine
synth -top eco1_patch -run fine:check -noabc
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${vt_primary}VT_SS_nldm_220123.lib {*}$dont_use_args
opt
abc -D $clock_period_ps {*}$lib_args {*}$dont_use_args
splitnets -ports
opt_clean -purge
autoname
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L

tee -o $out_dir/eco1_patch_check.txt check -assert -mapped
tee -q -o $out_dir/eco1_patch_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/eco1_patch.v
