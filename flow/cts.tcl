# Clock tree

source flow/common.tcl
source flow/backend.tcl

read_db $out_dir/4_place.odb
read_corners
read_checked_sdc constraints/$level/func.sdc
set_wires
apply_dont_use
free_hold_cells
set start [clock seconds]
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# Buffer scan_en at its port and split its fanout. Placement passes it by,
# as a constant in the functional SDC, which leaves one net on every flop.
unset_case_analysis [get_ports scan_en]
set scan_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set scan_box [$scan_pin getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_$first_flavour \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered \
  -location [list [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0 / $dbu}] \
    [expr {([$scan_box yMin] + [$scan_box yMax]) / 2.0 / $dbu}]]
estimate_parasitics -placement
repair_design
detailed_placement

# Take the SRAMs' clock pins off the net before the tree is built. The
# builder would put them on its macro tree with the tiles and clock them
# well ahead of the flops; they join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Build the tree from one strong buffer in small clusters: clock-pin slew
# stays under the kit's 60 ps, and the gated branches and the tiles are
# balanced against the free flops by their insertion delay.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load -repair_clock_nets

# hang each SRAM on the nearest leaf buffer of the register tree
foreach iterm $sram_clock_pins {
  set net [nearest_leaf_net [$iterm getInst]]
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName]/clk on [$net getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_lines [clock_lines]
puts [join $tree_lines \n]

# legalize the tree
detailed_placement

# port budgets against the built tree
read_flow_constraints
estimate_parasitics -placement
puts [join [slack_lines] \n]

# setup, then hold, at both corners
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
estimate_parasitics -placement

# legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_hold.rpt
report_clock_skew > $reports/5_cts_skew.rpt
report_cell_usage -file $reports/5_cts_cells.rpt

write_db $out_dir/5_cts.odb

# report
write_report 5_cts.rpt [concat \
  [list [format "%-22s %d (%+d in the tree and repair)" instances [llength [$block getInsts]] \
    [expr {[llength [$block getInsts]] - $before}]]] \
  [lmap line $tree_lines {string map {clock_ tree_} $line}] \
  [clock_lines] [slack_lines] [area_lines] \
  [list [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]]
