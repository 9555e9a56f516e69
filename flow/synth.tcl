# Synthesis

yosys -import
source flow/settings.tcl

set top $::env(TOP)
set out $::env(OUT)
set reports [file dirname $out]/reports
file mkdir $reports

# slow-corner cells as black boxes, with the SRAM
set libs [concat [corner_libs $slow_corner] [list $sram_lib]]
foreach lib $libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# elaborate, with the hardened blocks left as black boxes
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOX) {
  lappend slang_args --blackboxed-module $module
}
if {[llength $spine_bottom($top)] || [llength $separate_modules($top)]} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top

# Map the kept instances' modules on their own, so that their cells carry
# the instance names for placement regions; flatten the rest.
foreach instance $spine_bottom($top) {
  setattr -mod -set keep_hierarchy 1 "*\$$top.$instance"
}

# Keep each tile's link registers beside its tile. Flat optimization merges
# the eight equal copies into one flop that drives every tile.
foreach module $separate_modules($top) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# generic synthesis without the generic mapping
synth -flatten -top $top -run :fine
synth -top $top -run fine: -noabc
opt -purge

# name registers after the wires they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# map flops to the first flavour, without DFFHQx4
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline [corner_libs $slow_corner] *SEQ_[dict get $flavour_name $first_flavour]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# map logic for delay at the clock period
set constraints [file dirname $out]/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_flavour"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib [corner_libs $slow_corner] {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period

# name the kept modules' cells, then flatten them under their instances
foreach instance $spine_bottom($top) {
  yosys rename -enumerate -pattern c%_ "*\$$top.$instance"
}
setattr -mod -unset keep_hierarchy
flatten
opt_clean

# drop the parameters that the elaborator leaves on black-box instances
foreach module $::env(BLACKBOX) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$first_flavour A Y

# check and report
tee -o $reports/1_synth_check.rpt check -assert -mapped
set stat [tee -s result.string -o $reports/1_synth_stat.rpt stat {*}$liberty_args -liberty $sram_lib]
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat -> area
regexp {^([0-9]+)} [tee -q -s result.string select -count t:* {t:$scopeinfo} %d] -> cells
regexp {^([0-9]+)} [tee -q -s result.string select -count t:*_ASAP7_75t_*] -> standard_cells
regexp {^([0-9]+)} [tee -q -s result.string select -count t:*_ASAP7_75t_SL] -> slvt_cells
regexp {^([0-9]+)} [tee -q -s result.string select -count {t:*DFF*} {t:SDF*}] -> flops
set summary [open $reports/1_synth.rpt w]
puts $summary [format "%-18s %s" design $top]
puts $summary [format "%-18s %d" instances $cells]
puts $summary [format "%-18s %d" standard_cells $standard_cells]
puts $summary [format "%-18s %d" flops $flops]
puts $summary [format "%-18s %.1f um2, SRAMs included" area $area]
puts $summary [format "%-18s %d (%.1f%% of the standard cells)" slvt_instances $slvt_cells [expr {100.0 * $slvt_cells / $standard_cells}]]
close $summary
puts [exec cat $reports/1_synth.rpt]

write_verilog -noattr -noexpr -nohex -nodec $out
