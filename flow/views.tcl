# Tile views for the engine

source flow/common.tcl
set corner $::env(CORNER)
set views $out_dir/views
file mkdir $views

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the engine.
read_db $out_dir/6_final.odb
read_timing $corner
read_spef $out_dir/6_final.spef

# Leave the ports' driving cells out of the views' constraints, since
# write_timing_model would count the clock port's driver into every arc.
set file [open constraints/$level/func.sdc]
set lines [split [read $file] \n]
close $file
set file [open $views/views_$corner.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
read_checked_sdc $views/views_$corner.sdc

# timing model of this corner
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Write the abstract once, and replace the old one only when it differs,
# so that the engine's placement is not redone for a new timing view.
set written [list $views/${level}_$corner.lib]
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.new

  # Obstruct the whole footprint on every layer of the abstract. The writer
  # stops at the last row's shapes and leaves a strip under the top edge
  # free, where a router at the level above would meet the rails.
  set file [open $views/$level.lef.new]
  set abstract [read $file]
  close $file
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set footprint [format "RECT  0 0 %g %g ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  set obstruction_start [string first "  OBS" $abstract]
  set obstruction_end [string first "  END" $abstract $obstruction_start]
  set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} \
    [string range $abstract $obstruction_start $obstruction_end] $footprint]
  set abstract [string replace $abstract $obstruction_start $obstruction_end $obstructions]
  set file [open $views/$level.lef.new w]
  puts -nonewline $file $abstract
  close $file
  if {[file exists $views/$level.lef] && ![catch {exec cmp -s $views/$level.lef.new $views/$level.lef}]} {
    file delete $views/$level.lef.new
    puts "views: $views/$level.lef unchanged"
  } else {
    file rename -force $views/$level.lef.new $views/$level.lef
    lappend written $views/$level.lef
  }
}

# report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
write_report views_$corner.rpt [list \
  [format "%-22s %s" written [join $written {, }]] \
  [format "%-22s %.3f x %.3f um" size [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  [format "%-22s %d" signal_pins [llength [get_ports *]]] \
  [format "%-22s %.1f ps" worst_setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
