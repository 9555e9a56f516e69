# Fill, final reports and GDS

source flow/common.tcl
source flow/backend.tcl

if {$level in $eco_levels} {
  read_db $out_dir/6_mended.odb
} else {
  read_db $out_dir/6_swapped.odb
}
read_corners
set_wires
set start [clock seconds]
set block [ord::get_db_block]

# Fill the rows with plain fillers of every flavour, each gap by its
# neighbours' implant: the decap cells carry M1 that the router has not seen
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $out_dir/6_final.v

# extract, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
file delete $level.totCap
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/6_final.spef
}

# functional mode as sign-off reads it
set ::clock_tree_built 1
read_checked_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set func_lines [slack_lines]
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew > $reports/6_final_skew.rpt
set tree_lines [clock_lines]

# shift and functional paths together, scan_en free as in repair
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set free_lines [lmap line [slack_lines] {string map {setup_ flow_setup_ hold_ flow_hold_} $line}]
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/6_final_hold_flow.rpt

# Give KLayout a technology file whose LEF paths are absolute, as relative
# ones count from the DEF's folder and lose the vias without an error.
set lefs [concat [list $tech_lef] $cell_lefs]
if {$level eq $engine_top} {
  lappend lefs $sram_lef build/$tile_master/views/$tile_master.lef
}
set file [open $kit_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set lyt $out_dir/6_final.lyt
set file [open $lyt w]
puts -nonewline $file $technology
close $file

# stream the DEF with the cells' layouts
set gds_files [lmap flavour $flavours {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $kit_dir $flavour}]
if {$level eq $engine_top} {
  lappend gds_files build/$tile_master/6_final.gds
}
# the kit's SRAM has an abstract and no layout
if {$level eq $engine_top} {
  set ::env(GDS_ALLOW_EMPTY) "^${sram_master}\$"
}
set stream_start [clock seconds]
exec klayout -zz -rd design_name=$level -rd in_def=$out_dir/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_dir/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >& $out_dir/logs/6_gds.log
puts "gds: wrote $out_dir/6_final.gds in [expr {[clock seconds] - $stream_start}] s"

# picture of the routed layout
exec klayout -zz -rd gds=$out_dir/6_final.gds -rd png=$reports/6_final.png \
  -r flow/layout_image.py \
  >& $out_dir/logs/6_image.log
puts "image: wrote $reports/6_final.png"

# report
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
write_report 6_final.rpt [concat $func_lines $free_lines $tree_lines [area_lines] [list \
  [format "%-22s %.3f x %.3f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]]
