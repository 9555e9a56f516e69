# Timing ECO on the routed database

source flow/common.tcl
source flow/backend.tcl

set step $::env(STEP)

# routed database of the swaps and the database they write: the ECO's route
# or the repair's
set eco_routed [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "6_eco_routed"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_eco"}]

# Extract the routed wires in a session of their own, one rule set for both
# corners. Extraction drops the router's patches, and a detailed route after
# it in the same session started from about a million markers.
if {$step eq "extract"} {
  set name $::env(ECO_DB)
  read_db $out_dir/$name.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  file delete $level.totCap
  exit
}

# Read a routed database with its extracted wires at both corners
proc read_routed {name} {
  read_db $::out_dir/$name.odb
  read_corners
  set_wires
  foreach corner [list $::slow_corner $::fast_corner] {
    read_spef -corner $corner $::out_dir/$name.spef
  }
}

# Scale the tiles' early arcs, which the views give as late ones
proc derate_tile_views {} {
  set tiles [get_cells -quiet -filter "ref_name == $::tile_master" *]
  if {[llength $tiles]} {
    set_timing_derate -early -cell_delay $::tile_early_derate $tiles
  }
}

# Hold misses of the scan modes. The flow's constraints time the functional
# mode, in which the register port's flops are on cfg_clk; in shift and
# capture they run on clk through the clock mux, and their paths into the
# clk domain need hold there. Each mode is read in a session of its own and
# its misses are listed for the cells step.
if {$step eq "test_hold"} {
  set mode $::env(MODE)
  read_routed 6_route
  set ::clock_tree_built 1
  read_checked_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  derate_tile_views
  set ends {}
  foreach corner [list $slow_corner $fast_corner] {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner \
                        -group_path_count $eco_paths -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  set file [open $reports/6_eco_hold_$mode.txt w]
  dict for {name slack} $ends {
    puts $file [format "%s %.1f" $name $slack]
  }
  close $file
  puts "eco $mode: [dict size $ends] endpoints under $eco_hold_margin ps of hold"
  exit
}

# Move the gates of failing setup paths to the fastest flavour. The flavours
# share one layout apart from the implant, so the routed wires stay as they
# are and only the GDS changes.
proc swap_setup {} {
  set fast_flavour [lindex $::flavours end]
  set swapped 0
  for {set pass 1} {$pass <= $::eco_passes} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scenes $::slow_corner \
                        -group_path_count $::eco_paths -endpoint_path_count 1 -slack_max 0] {
      # the path's pins run from the endpoint back through the launch clock
      set start_pin [get_full_name [get_property $path_end startpoint]]
      foreach pin [[$path_end path] pins] {
        if {[get_full_name $pin] eq $start_pin} {
          break
        }
        set name [get_full_name [$pin instance]]
        if {$name ne ""} {
          dict set candidates $name 1
        }
      }
    }
    set pass_swaps 0
    foreach name [dict keys $candidates] {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] || $flavour eq $fast_flavour} {
        continue
      }
      set target $stem$fast_flavour
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $target]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      set cell [get_lib_cells -quiet */$target]
      if {![llength $cell]} {
        continue
      }
      replace_cell $inst [lindex $cell 0]
      incr pass_swaps
    }
    incr swapped $pass_swaps
    lassign [corner_slack $::slow_corner max] worst total
    puts [format "eco pass %d: %d cells to %s, setup %.1f ps, TNS %.1f ps" $pass $pass_swaps $fast_flavour $worst $total]
    if {$pass_swaps == 0 || $worst >= 0} {
      break
    }
  }
  return $swapped
}

# Failing hold paths at both corners, each as its endpoint and the
# instances from the endpoint back to the launching register
proc hold_misses {} {
  set misses {}
  foreach corner [list $::slow_corner $::fast_corner] {
    # read each path before the next search, which frees its path ends
    foreach path_end [find_timing_paths -path_delay min -scenes $corner \
                        -group_path_count $::eco_paths -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
      set start_pin [get_full_name [get_property $path_end startpoint]]
      set names {}
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {$name ne ""} {
          lappend names $name
        }
        if {[get_full_name $pin] eq $start_pin} {
          break
        }
      }
      lappend misses [list [get_full_name [get_property $path_end endpoint]] $names \
        [sta::time_sta_ui [$path_end slack]]]
    }
  }
  return $misses
}

# Slow the cells of failing hold paths, the launching register included, to
# the slowest flavour. Most of these paths end on an SRAM input, whose hold
# time is about 50 ps at every corner, so they can miss at the slow corner
# too.
proc swap_hold {} {
  set swapped 0
  for {set pass 1} {$pass <= $::eco_passes} {incr pass} {
    set candidates {}
    foreach miss [hold_misses] {
      foreach name [lindex $miss 1] {
        dict set candidates $name 1
      }
    }
    set pass_swaps 0
    foreach name [dict keys $candidates] {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] || $flavour eq $::hold_flavour} {
        continue
      }
      set cell [get_lib_cells -quiet */$stem$::hold_flavour]
      if {![llength $cell]} {
        continue
      }
      replace_cell $inst [lindex $cell 0]
      incr pass_swaps
    }
    incr swapped $pass_swaps
    lassign [corner_slack $::slow_corner min] slow_worst slow_total
    lassign [corner_slack $::fast_corner min] fast_worst fast_total
    set worst [expr {min($slow_worst, $fast_worst)}]
    puts [format "eco hold pass %d: %d cells to %s, hold %.1f ps at %s and %.1f ps at %s" \
      $pass $pass_swaps $::hold_flavour $slow_worst $::slow_corner $fast_worst $::fast_corner]
    if {$pass_swaps == 0 || $worst >= $::eco_hold_margin} {
      break
    }
  }
  return $swapped
}

# Pins over the slew limit, from the checker's own list
proc slew_violators {} {
  set report [file join $::reports 6_eco_slew.rpt]
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> name slack]} {
      dict set pins $name 1
    }
  }
  close $file
  return [dict keys $pins]
}

# the next drive strength of a cell's function and flavour, or nothing
proc larger_cell {master} {
  if {![regexp {^(.*)x([0-9p]+)f?_ASAP7_75t_([A-Z]+)$} $master -> base size flavour]} {
    return {}
  }
  set drive [string map {p .} $size]
  set best {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    regexp {x([0-9p]+)f?_ASAP7} $name -> other_size
    set other [string map {p .} $other_size]
    set barred 0
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && $other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $cell
      set best_drive $other
    }
  }
  return $best
}

# the driving instance pin of a pin's net
proc net_driver {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return $driver
  }
  return {}
}

# Upsize the drivers of pins over the slew limit, a step a pass; the count
# of cells upsized
proc upsize_slew_drivers {} {
  set resized {}
  for {set pass 1} {$pass <= $::eco_passes} {incr pass} {
    set pass_drivers {}
    foreach name [slew_violators] {
      set driver [net_driver [get_pins $name]]
      if {$driver eq "" || [get_property $driver is_port]} {
        continue
      }
      set inst [get_cells -of_objects $driver]
      set cell [larger_cell [get_property $inst ref_name]]
      if {$cell eq "" || [dict exists $pass_drivers [get_full_name $inst]]} {
        continue
      }
      dict set pass_drivers [get_full_name $inst] 1
      replace_cell $inst $cell
      dict set resized [get_full_name $inst] 1
    }
    puts "slew pass $pass: [dict size $pass_drivers] drivers upsized, [sta::max_slew_violation_count] pins over the limit"
    if {![dict size $pass_drivers]} {
      break
    }
  }
  return [dict size $resized]
}

# Copy of a SPEF file without the named nets' parasitics, so that a net
# that the ECO has changed keeps its estimate when the rest is read back
proc filter_spef {in out drop} {
  set dropped {}
  foreach name $drop {
    dict set dropped $name 1
  }
  set src [open $in]
  set dst [open $out w]
  set index {}
  set mapping 0
  set skip 0
  set count 0
  while {[gets $src line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set mapping 1
    } elseif {$mapping && [regexp {^\*([0-9]+) (\S+)$} $line -> key name]} {
      dict set index $key [string map {\\ {}} $name]
    } elseif {[regexp {^\*(PORTS|D_NET)} $line]} {
      set mapping 0
    }
    if {[regexp {^\*D_NET \*([0-9]+) } $line -> key] && [dict exists $dropped [dict get $index $key]]} {
      set skip 1
      incr count
      continue
    }
    puts $dst $line
  }
  close $src
  close $dst
  if {$count != [dict size $dropped]} {
    error "filter_spef: [dict size $dropped] nets to drop, $count found in $in"
  }
}

# Unit scale of a SPEF header line such as "*C_UNIT 1 PF"
proc spef_unit {file key} {
  set units {FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6 OHM 1.0 KOHM 1e3 MOHM 1e6}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\*$key (\[0-9.eE+-\]+) (\\S+)" $line -> value unit]} {
      close $channel
      return [expr {$value * [dict get $units [string toupper $unit]]}]
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  error "spef_unit: no $key in $file"
}

# Append the named nets' sections of an estimate SPEF to a SPEF, in its units
proc append_spef_nets {estimate out nets} {
  set wanted {}
  foreach name $nets {
    dict set wanted $name 1
  }
  set cap_scale [expr {[spef_unit $estimate C_UNIT] / [spef_unit $out C_UNIT]}]
  set res_scale [expr {[spef_unit $estimate R_UNIT] / [spef_unit $out R_UNIT]}]
  set src [open $estimate]
  set dst [open $out a]
  set section ""
  set found 0
  set keep 0
  while {[gets $src line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set keep [dict exists $wanted [string map {\\ {}} $name]]
      if {$keep} {
        incr found
        puts $dst ""
        puts $dst "*D_NET $name [expr {$total * $cap_scale}]"
      }
      continue
    }
    if {!$keep} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      puts $dst $line
      if {$section eq "END"} {
        set keep 0
      }
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 3 && $section in {CAP RES}} {
      set scale [expr {$section eq "CAP" ? $cap_scale : $res_scale}]
      lset fields end [expr {[lindex $fields end] * $scale}]
      puts $dst [join $fields " "]
    } else {
      puts $dst $line
    }
  }
  close $src
  close $dst
  if {$found != [dict size $wanted]} {
    error "append_spef_nets: [dict size $wanted] nets wanted, $found found in $estimate"
  }
}

# Time the changed netlist again: the routed extraction on every net that
# the ECO left alone, and the placement estimate on the changed and new
# nets. Reading a SPEF drops the estimate of every net that it does not
# hold, so the estimate's sections of these nets are added to a copy of the
# extraction. The network must be marked changed first, or the clock
# buffers just put in stay untimed.
proc read_hybrid_parasitics {spef changed new} {
  sta::network_changed_non_sdc
  set estimate [file join $::out_dir 6_repair_estimate.spef]
  estimate_parasitics -placement -spef_file $estimate
  set filtered [file join $::out_dir 6_repair_filtered.spef]
  filter_spef $spef $filtered $changed
  foreach corner [list $::slow_corner $::fast_corner] {
    set merged [file join $::out_dir 6_repair_hybrid_$corner.spef]
    file copy -force $filtered $merged
    append_spef_nets [file rootname $estimate]_$corner.spef $merged [concat $changed $new]
    read_spef -corner $corner $merged
    file delete $merged [file rootname $estimate]_$corner.spef
  }
  file delete $filtered
}

# Clock nets with an input pin over the trigger slew in ps, each with its
# input pins over the target slew, as a dict by net
proc clock_slew_nets {trigger target} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    set over {}
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        lappend over $pin
      }
    }
    if {$worst > $trigger} {
      dict set found [$net getName] $over
    }
  }
  return $found
}

# Count and worst slew in ps of the clock nets' input pins over a limit
proc clock_slew_figures {limit} {
  set count 0
  set worst 0.0
  set pins 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      incr pins
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr count
      }
    }
  }
  return [list $count $pins $worst]
}

# Groups of pins, halved along the longer side until each spans at most
# span um (half perimeter); each group as a list of {pin x y}
proc pin_groups {pins span} {
  set todo [list [lmap pin $pins {list $pin {*}[pin_centre [sta::sta_to_db_pin $pin]]}]]
  set groups {}
  while {[llength $todo]} {
    set group [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span || [llength $group] == 1} {
      lappend groups $group
      continue
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend todo [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Split the clock nets with a load over the trigger slew, taking their loads
# over the target slew onto new buffers. A net driven
# from a port gets a clock buffer beside the port; a driver that is not
# the largest clock buffer is upsized; otherwise the loads over the target
# are grouped by place and each group goes onto a clock buffer halfway
# from the driver to the group's centre, so that each half of the wire
# sees a quarter of its RC. After each pass the netlist is timed again
# with the new and changed nets estimated. Returns the buffers added, the
# drivers upsized, the routed nets whose loads changed and the new nets.
proc split_clock_nets {spef trigger target span passes} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set changed {}
  set new {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set nets [clock_slew_nets $trigger $target]
    if {![dict size $nets]} {
      break
    }
    # Upsize first: a resize leaves parasitics pending, and the insertion
    # then refuses the netlist (EST-0104) until they are estimated again.
    set splits {}
    dict for {name over} $nets {
      set driver [net_driver [lindex $over 0]]
      if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        if {![string match "${::clock_buffer}*" [get_property $cell ref_name]]} {
          set larger [larger_cell [get_property $cell ref_name]]
          if {$larger ne ""} {
            replace_cell $cell $larger
            incr resized
            continue
          }
        }
      }
      dict set splits $name $over
    }
    estimate_parasitics -placement
    dict for {name over} $splits {
      set driver [net_driver [lindex $over 0]]
      if {$driver eq ""} {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
          error "split_clock_nets: net $name has neither a driver nor a port"
        }
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        set groups [list [lmap pin $loads {list $pin}]]
        lassign [pin_centre $port] x y
        set points [list [list $x $y]]
      } else {
        lassign [pin_centre [sta::sta_to_db_pin $driver]] driver_x driver_y
        set groups [pin_groups $over $span]
        set points {}
        foreach group $groups {
          set x 0.0
          set y 0.0
          foreach point $group {
            set x [expr {$x + [lindex $point 1] / [llength $group]}]
            set y [expr {$y + [lindex $point 2] / [llength $group]}]
          }
          lappend points [list [expr {0.5 * ($driver_x + $x)}] [expr {0.5 * ($driver_y + $y)}]]
        }
      }
      foreach group $groups point $points {
        set group_pins [lmap member $group {lindex $member 0}]
        insert_buffer -buffer_cell $::clock_buffer -net [get_nets $name] -load_pins $group_pins \
          -location $point -buffer_name eco_clock_$added -net_name eco_clock_net_$added
        # the insertion may name the net otherwise; take it from a load
        set net [sta::sta_to_db_net [get_nets -of_objects [lindex $group_pins 0]]]
        $net setSigType CLOCK
        dict set new [$net getName] 1
        incr added
      }
      # the new nets have no extracted wires; a routed net that lost loads
      # must not keep its old ones
      if {![dict exists $new $name]} {
        lappend changed $name
      }
    }
    detailed_placement
    read_hybrid_parasitics $spef [lsort -unique $changed] [dict keys $new]
    puts "clock split pass $pass: [dict size $nets] nets over $trigger ps, $added buffers, $resized drivers upsized"
  }
  return [list $added $resized [lsort -unique $changed] [dict keys $new]]
}

if {$step eq "route"} {
  # Route the cells step's layout again from the start. A route of the
  # changed nets alone lost wires: this OpenROAD's detailed router, given
  # guides for only those nets, wrote 35,766 held nets back without their
  # wires (run 10).
  read_db $out_dir/6_eco_cells.odb
  read_corners
  set_wires
  set start [clock seconds]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {layers adjustment} $layer_adjustments($level) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations $congestion_rounds($level) {*}$congestion_args($level) \
    -congestion_report_file $reports/6_eco_congestion.rpt
  detailed_route -output_drc $reports/6_eco_drc.rpt {*}$droute_args($level)
  set drc_count [drt::detailed_route_num_drvs]
  write_db $out_dir/6_eco_routed.odb
  write_report 6_eco_route.rpt [list \
    [format "%-22s %d gcells" overflow [congestion_count $reports/6_eco_congestion.rpt]] \
    [format "%-22s %d" drc_violations $drc_count] \
    [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]
  exit
}

# Wires of a list of nets taken off, so that the router lays them again
proc rip_nets {names} {
  set block [ord::get_db_block]
  set ripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  return $ripped
}

# signal nets without wires
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

# nets in a router marker report
proc marker_nets {report} {
  set names {}
  foreach marker [router_markers $report] {
    foreach name [lindex $marker 1] {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

if {$step eq "repair"} {
  # Last fixes on the routed database: pins still over the slew limit, hold
  # with the tiles' early arcs scaled, and the nets in the router's markers.
  # Incremental global routing takes the wires off every net that the
  # changes touch and gives them new guides; all other wires stay, and the
  # router then lays only the nets without wires.
  read_db $out_dir/6_eco.odb
  read_corners
  set_wires
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $out_dir/6_eco_routed.spef
  }
  read_flow_constraints
  derate_tile_views
  set start [clock seconds]
  set block [ord::get_db_block]
  set before_lines [slack_lines]
  puts [join $before_lines \n]

  # take the marked nets off first, so that global routing sees their room
  set marked [marker_nets $reports/6_eco_drc.rpt]
  set ripped [rip_nets $marked]
  puts "repair: [llength $marked] nets in the route's markers, $ripped taken off"

  foreach {layers adjustment} $layer_adjustments($level) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -start_incremental

  # Clock-tree slew first, since the split moves the sinks' arrivals and
  # hold below is timed on them. Legalization must be set up before a
  # buffer goes in, and the insertion wants estimated parasitics (EST-0104);
  # the routed extraction is then read back over the estimate. With no
  # passes set the step leaves the tree as it is.
  lassign [clock_slew_figures $clock_slew_limit] clock_over clock_pins clock_worst
  set clock_before [format "%d of %d tree inputs over %d ps, worst %.1f ps, extracted" \
    $clock_over $clock_pins $clock_slew_limit $clock_worst]
  puts "repair: clock slew $clock_before"
  set clock_buffers 0
  set clock_resized 0
  set clock_nets {}
  set clock_after "not split"
  set clock_split_lines {}
  if {$clock_split_passes > 0} {
    free_hold_cells
    detailed_placement
    estimate_parasitics -placement
    foreach corner [list $slow_corner $fast_corner] {
      read_spef -corner $corner $out_dir/6_eco_routed.spef
    }
    lassign [split_clock_nets $out_dir/6_eco_routed.spef $clock_split_trigger $clock_split_target \
               $clock_split_span $clock_split_passes] clock_buffers clock_resized clock_nets clock_new_nets
    lassign [clock_slew_figures $clock_slew_limit] clock_over clock_pins clock_worst
    set clock_after [format "%d of %d tree inputs over %d ps, worst %.1f ps, changed nets estimated" \
      $clock_over $clock_pins $clock_slew_limit $clock_worst]
    set clock_split_lines [lmap line [clock_lines] {format "split_%s" $line}]
    puts "repair: clock split $clock_buffers buffers, $clock_resized drivers upsized, [llength $clock_nets] routed nets changed; $clock_after"
    puts [join $clock_split_lines \n]
    puts [join [slack_lines] \n]
  }

  set_max_transition $eco_repair_slew_target [current_design]
  set resized [upsize_slew_drivers]

  # Nets still over the target. A flop or gate that has no larger size
  # gets a buffer beside it, so that it drives a short wire. Where the
  # driver is a buffer or inverter already at its largest size, the wire
  # itself is too long, and its loads over the target go to a buffer on the
  # way to them: in run 12 a small buffer beside such a driver left its
  # loads at up to 482 ps.
  set slew_nets {}
  set slew_loads {}
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set driver [net_driver $pin]
    if {$driver eq "" || [get_property $driver is_port]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $driver]]
    if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict set slew_nets $net [get_full_name $driver]
    } elseif {[get_property $pin direction] eq "input"} {
      dict lappend slew_loads $net $name
    }
  }

  # delay cells in front of each endpoint under the margin
  set eco_hold_margin $eco_repair_hold_margin
  set hold_needs {}
  foreach miss [hold_misses] {
    lassign $miss name - slack
    if {![dict exists $hold_needs $name] || $slack < [dict get $hold_needs $name]} {
      dict set hold_needs $name $slack
    }
  }

  # Tile inputs are repaired to a larger margin, because the view's hold
  # check leaves out the OCV of the tile's own clock and data paths and
  # flat timing takes the input ports from another reference register.
  # The extra margin is counted into the slack, so that the delay cells
  # below bring these pins to it. A pin without the setup slack for its
  # cells is listed and left.
  set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] \
    -filter "direction == input && is_clock == 0"]
  set tile_pin_needs 0
  set tile_pins_short {}
  set tile_pin_slacks {}
  foreach corner [list $slow_corner $fast_corner] {
    # read each path before the setup query below, which frees them
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $tile_inputs \
                        -group_path_count $eco_paths -endpoint_path_count 1 \
                        -slack_max [expr {$eco_repair_hold_margin + $tile_pin_hold_margin}]] {
      lappend tile_pin_slacks [get_full_name [get_property $path_end endpoint]] \
        [expr {[sta::time_sta_ui [$path_end slack]] - $tile_pin_hold_margin}]
    }
  }
  foreach {name slack} $tile_pin_slacks {
    set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $hold_step)))}]
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $count * $hold_cell_setup_cost} {
      lappend tile_pins_short $name
      continue
    }
    if {![dict exists $hold_needs $name] || $slack < [dict get $hold_needs $name]} {
      if {![dict exists $hold_needs $name]} {
        incr tile_pin_needs
      }
      dict set hold_needs $name $slack
    }
  }
  puts "repair: [dict size $hold_needs] hold endpoints, $tile_pin_needs of them tile inputs under the tile margin alone, [llength $tile_pins_short] short of setup slack"

  # put in the cells and legalize; legalization must be set up before a
  # buffer goes in, and the insertion wants estimated parasitics (EST-0104)
  free_hold_cells
  detailed_placement
  estimate_parasitics -placement
  set delay_cells 0
  set port_ends {}
  dict for {name slack} $hold_needs {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend port_ends $name
      continue
    }
    lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
    set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $hold_step)))}]
    for {set link 0} {$link < $count} {incr link} {
      insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name eco_repair_hold_$delay_cells -net_name eco_repair_hold_$delay_cells
      incr delay_cells
    }
  }
  set slew_buffers 0
  dict for {net driver} $slew_nets {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    lassign [pin_centre [sta::sta_to_db_pin [get_pins $driver]]] x y
    insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell $slew_buffer \
      -location [list $x $y] -buffer_name eco_repair_slew_$slew_buffers -net_name eco_repair_slew_$slew_buffers
    incr slew_buffers
  }
  dict for {net names} $slew_loads {
    # a delay cell may have taken a load onto a net of its own
    set loads [lmap name [lsort -unique $names] {
      expr {[get_full_name [get_nets -of_objects [get_pins $name]]] eq $net ? $name : [continue]}
    }]
    if {![llength $loads]} {
      continue
    }
    # Place the buffer halfway from the driver to the loads' centre, so
    # that each half of the wire sees a quarter of its RC. At the centre
    # itself, run 13's first repair put one beside its single far load.
    lassign [pin_centre [sta::sta_to_db_pin [net_driver [get_pins [lindex $loads 0]]]]] driver_x driver_y
    set x [expr {0.5 * $driver_x}]
    set y [expr {0.5 * $driver_y}]
    foreach load $loads {
      lassign [pin_centre [sta::sta_to_db_pin [get_pins $load]]] load_x load_y
      set x [expr {$x + 0.5 * $load_x / [llength $loads]}]
      set y [expr {$y + 0.5 * $load_y / [llength $loads]}]
    }
    insert_buffer -net [get_nets $net] -load_pins [get_pins $loads] -buffer_cell $slew_buffer \
      -location [list $x $y] -buffer_name eco_repair_slew_$slew_buffers -net_name eco_repair_slew_$slew_buffers
    incr slew_buffers
  }
  detailed_placement
  estimate_parasitics -placement

  # Upsize the new buffers where their own wires are too long for them. In
  # run 12 a BUFx4f drove 45 fF of wire to two tiles' resets at 482 ps.
  set buffers_resized [upsize_slew_drivers]
  detailed_placement
  check_placement
  estimate_parasitics -placement
  set slew_estimate [sta::max_slew_violation_count]

  # guides for the touched nets
  global_route -end_incremental {*}$congestion_args($level) -congestion_report_file $reports/6_repair_congestion.rpt
  set unrouted [unrouted_nets]
  write_db $out_dir/6_repair_cells.odb
  puts "repair: $delay_cells delay cells at [dict size $hold_needs] endpoints, $resized drivers upsized, $slew_buffers slew buffers, $buffers_resized upsized after, $unrouted nets to route"
  write_report 6_repair_cells.rpt [concat \
    [lmap line $before_lines {string map {setup_ routed_setup_ hold_ routed_hold_} $line}] \
    [list \
      [format "%-22s %d of %d" marker_nets_ripped $ripped [llength $marked]] \
      [format "%-22s %s" clock_slew_before $clock_before] \
      [format "%-22s %d buffers, %d drivers upsized, %d routed nets changed" clock_split \
         $clock_buffers $clock_resized [llength $clock_nets]] \
      [format "%-22s %s" clock_slew_after $clock_after] \
      {*}$clock_split_lines \
      [format "%-22s %d at %d endpoints" hold_cells $delay_cells [dict size $hold_needs]] \
      [format "%-22s %s" hold_ports_left [expr {[llength $port_ends] ? $port_ends : "none"}]] \
      [format "%-22s %d" hold_tile_inputs $tile_pin_needs] \
      [format "%-22s %s" hold_tile_inputs_left [expr {[llength $tile_pins_short] ? $tile_pins_short : "none"}]] \
      [format "%-22s %d" slew_upsized $resized] \
      [format "%-22s %d" slew_buffers $slew_buffers] \
      [format "%-22s %d" slew_upsized_after $buffers_resized] \
      [format "%-22s %d pins over %d ps, estimated from placement" slew_left $slew_estimate $eco_repair_slew_target] \
      [format "%-22s %d" nets_to_route $unrouted] \
      [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]]
  exit
}

if {$step eq "repair_route"} {
  # Route the nets without wires. The router holds every net that has its
  # wires in its first three rounds and then repairs its markers as usual.
  read_db $out_dir/6_repair_cells.odb
  read_corners
  set_wires
  set start [clock seconds]
  set unrouted [unrouted_nets]
  detailed_route -output_drc $reports/6_repair_drc.rpt {*}$droute_args($level)
  set drc_count [drt::detailed_route_num_drvs]
  set left [unrouted_nets]
  write_db $out_dir/6_repair_routed.odb
  write_report 6_repair_route.rpt [list \
    [format "%-22s %d" nets_routed $unrouted] \
    [format "%-22s %d" nets_without_wires $left] \
    [format "%-22s %d" drc_violations $drc_count] \
    [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]
  if {$left} {
    error "$left nets without wires after the repair's route"
  }
  exit
}

# Take out the grid's via stacks that a signal wire runs into. A stack from
# an M2 rail to an M5 strap puts a pad across three M3 tracks, and each of
# the 17 markers left by run 12's repair route lay between such a pad and a
# signal wire. The rail keeps its stacks at the next straps of its net,
# 1.35 um away on either side.
proc trim_grid_vias {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  set stack_layers {M3 M4}
  set areas {}
  foreach marker $markers {
    lassign $marker type nets layer box
    set supplies [lmap name $nets {expr {$name in {VDD VSS} ? $name : [continue]}}]
    if {[llength $nets] != 2 || [llength $supplies] != 1 || $layer ni $stack_layers} {
      continue
    }
    lassign $box x1 y1 x2 y2
    dict lappend areas [lindex $supplies 0] [list \
      [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
      [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
  }

  # group the net's shapes on M3 and M4 and its vias from M2 to M5 by
  # centre, and mark the centres that touch a marker
  set stacks 0
  set shapes_removed 0
  dict for {name net_areas} $areas {
    set net [$block findNet $name]
    set centres {}
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} {
            continue
          }
        } elseif {[[$sbox getTechLayer] getName] ni $stack_layers} {
          continue
        }
        set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        dict lappend shapes $centre $sbox
        foreach area $net_areas {
          lassign $area x1 y1 x2 y2
          if {[$sbox xMax] >= $x1 && [$sbox xMin] <= $x2 && [$sbox yMax] >= $y1 && [$sbox yMin] <= $y2} {
            dict set centres $centre 1
          }
        }
      }
    }

    # remove each marked stack whole
    foreach centre [dict keys $centres] {
      foreach sbox [dict get $shapes $centre] {
        odb::dbSBox_destroy $sbox
        incr shapes_removed
      }
      incr stacks
      puts "trim: $name stack at [lmap value $centre {format %.3f [expr {double($value) / $dbu}]}] removed"
    }
  }
  return [list $stacks $shapes_removed]
}

# Run the router's checker in a box 2 um round each marker. Returns the
# route's markers found again and the checker's other markers there.
proc check_marker_areas {markers report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  set output [open $report w]
  foreach marker $markers {
    set box [lmap value [lindex $marker 3] sign {-1 -1 1 1} {expr {round(($value + $sign * 2.0) * $dbu)}}]
    set area_report $report.area
    drt::check_drc -box $box -output_file $area_report
    foreach area_marker [router_markers $area_report] {
      dict set found $area_marker 1
    }
    set file [open $area_report]
    puts -nonewline $output [read $file]
    close $file
    file delete $area_report
  }
  close $output
  set left 0
  foreach marker $markers {
    if {[dict exists $found $marker]} {
      incr left
    }
  }
  return [list $left [expr {[dict size $found] - $left}]]
}

if {$step eq "trim"} {
  # Take out the grid's vias under the repair route's markers, then check
  # the trimmed layout round each marker. The checker keeps the copy of the
  # layout that it first reads, so it must not run before the trim, nor in
  # the route's session.
  read_db $out_dir/6_repair_routed.odb
  set start [clock seconds]
  set markers [router_markers $reports/6_repair_drc.rpt]
  lassign [trim_grid_vias $markers] stacks shapes
  write_db $out_dir/6_repair_trimmed.odb
  lassign [check_marker_areas $markers $reports/6_repair_trim_drc.rpt] left other
  puts "trim: $stacks stacks removed for [llength $markers] markers, $left markers left, $other other markers in their areas"
  write_report 6_repair_trim.rpt [list \
    [format "%-22s %d" route_markers [llength $markers]] \
    [format "%-22s %d, %d shapes" stacks_removed $stacks $shapes] \
    [format "%-22s %d" markers_left $left] \
    [format "%-22s %d" other_markers $other] \
    [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]
  exit
}

if {$step eq "test_swaps"} {
  # Hold in a scan mode by flavour alone, after the functional swaps. The
  # register port's flops run on clk through the clock mux in shift and
  # capture, and their paths there are timed in no other session.
  set mode $::env(MODE)
  read_db $out_dir/$eco_out.odb
  read_corners
  set_wires
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $out_dir/$eco_routed.spef
  }
  set ::clock_tree_built 1
  read_checked_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  derate_tile_views
  set start [clock seconds]
  set before_lines [slack_lines]
  puts [join $before_lines \n]
  set eco_hold_margin $eco_test_hold_margin
  set hold_swaps [swap_hold]
  write_db $out_dir/$eco_out.odb
  set after_lines [slack_lines]
  puts [join $after_lines \n]
  write_report ${eco_out}_$mode.rpt [concat \
    [lmap line $before_lines {string map {setup_ before_setup_ hold_ before_hold_} $line}] \
    $after_lines \
    [list \
      [format "%-22s %d to %s" hold_swaps $hold_swaps $hold_flavour] \
      [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]]
  exit
}

if {$step eq "swaps"} {
  # Setup and hold by flavour alone on the final routed wires, so that no
  # wire moves after the last extraction
  read_routed $eco_routed
  read_flow_constraints
  derate_tile_views
  set start [clock seconds]
  set before_lines [slack_lines]
  puts [join $before_lines \n]

  # move the drivers of pins over the slew limit to the fastest flavour,
  # which keeps their footprint and wires
  set fast_flavour [lindex $flavours end]
  set slew_swaps 0
  foreach name [slew_violators] {
    set driver [net_driver [get_pins $name]]
    if {$driver eq "" || [get_property $driver is_port]} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] || $flavour eq $fast_flavour
        || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      continue
    }
    set cell [get_lib_cells -quiet */$stem$fast_flavour]
    if {[llength $cell] && [lsearch -exact $flavours $flavour] >= 0} {
      replace_cell $inst [lindex $cell 0]
      incr slew_swaps
    }
  }
  puts "eco slew: $slew_swaps drivers to $fast_flavour, [sta::max_slew_violation_count] pins over the limit"

  set setup_swaps [swap_setup]
  set hold_swaps [swap_hold]

  # setup comes first where a hold swap took a cell of a failing path
  if {[lindex [corner_slack $slow_corner max] 0] < 0} {
    incr setup_swaps [swap_setup]
  }
  write_db $out_dir/$eco_out.odb
  set after_lines [slack_lines]
  puts [join $after_lines \n]
  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${eco_out}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${eco_out}_hold.rpt
  write_report $eco_out.rpt [concat \
    [lmap line $before_lines {string map {setup_ routed_setup_ hold_ routed_hold_} $line}] \
    $after_lines \
    [list \
      [format "%-22s %d to %s" setup_swaps $setup_swaps [lindex $flavours end]] \
      [format "%-22s %d to %s" hold_swaps $hold_swaps $hold_flavour] \
      [format "%-22s %d to %s" slew_swaps $slew_swaps $fast_flavour] \
      [format "%-22s %d pins over the limit" slew_left [sta::max_slew_violation_count]] \
      [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]]
  exit
}

# Cells step: swaps, then the changes that move cells
read_routed 6_route
read_flow_constraints
derate_tile_views
set start [clock seconds]
set block [ord::get_db_block]
set before_lines [slack_lines]
puts [join $before_lines \n]

# functional hold slack in ps at a pin, or nothing where it is untimed
proc hold_slack {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return {}
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return {}
  }
  return $slack
}

# the scan modes' misses, with their functional slack before the swaps
set test_ends {}
foreach mode {shift capture} {
  set file [open $reports/6_eco_hold_$mode.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name slack
    if {$name ne "" && (![dict exists $test_ends $name] || $slack < [lindex [dict get $test_ends $name] 0])} {
      dict set test_ends $name [list $slack [hold_slack $name]]
    }
  }
  close $file
}

set setup_swaps [swap_setup]
set hold_swaps [swap_hold]

# Repair slew to a target under the limit, because the route that follows
# lays the long wires out again. Run 10's route left 83 pins over the limit
# where the old wires had 59.
set_max_transition $eco_slew_target [current_design]

# Upsize the drivers of pins over the target, by the extracted wires, a
# step at a time. Resizing keeps the net's wires, so each pass reads them
# exactly.
set resized {}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set pass_sizes 0
  set pass_drivers {}
  foreach name [slew_violators] {
    set driver [net_driver [get_pins $name]]
    if {$driver eq "" || [get_property $driver is_port]} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [larger_cell [get_property $inst ref_name]]
    if {$cell eq "" || [dict exists $pass_drivers [get_full_name $inst]]} {
      continue
    }
    dict set pass_drivers [get_full_name $inst] 1
    replace_cell $inst $cell
    dict set resized [get_full_name $inst] 1
    incr pass_sizes
  }
  set left [sta::max_slew_violation_count]
  puts "eco slew pass $pass: $pass_sizes drivers upsized, $left pins over $eco_slew_target ps"
  if {$pass_sizes == 0 || $left == 0} {
    break
  }
}

# A net whose driver pin is still over the target gets a buffer beside the
# driver, which then sees a short wire. Loads still over it are split off
# onto a buffer placed among them, which cuts the wire that they see.
set slew_groups {}
set slew_drivers {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "output"} {
    dict set slew_drivers $net $name
  }
}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] ne "output" && ![dict exists $slew_drivers $net]} {
    dict lappend slew_groups $net $name
  }
}
dict for {net name} $slew_drivers {
  dict set slew_groups $net {}
}

# Delay cells in front of each endpoint that still misses hold, as many as
# its miss needs. A scan-mode miss moves with the swaps as the functional
# slack at its endpoint did, and stands as listed where that is untimed.
set hold_needs {}
foreach miss [hold_misses] {
  lassign $miss name - slack
  if {![dict exists $hold_needs $name] || $slack < [dict get $hold_needs $name]} {
    dict set hold_needs $name $slack
  }
}
dict for {name test} $test_ends {
  lassign $test slack before
  set after [hold_slack $name]
  if {$before ne "" && $after ne ""} {
    set slack [expr {$slack + $after - $before}]
  }
  if {$slack < $eco_hold_margin && (![dict exists $hold_needs $name] || $slack < [dict get $hold_needs $name])} {
    dict set hold_needs $name $slack
  }
}
set hold_chains {}
dict for {name slack} $hold_needs {
  dict set hold_chains $name [list $hold_cell [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $hold_step)))}]]
}

# Put in the cells and legalize. The route step routes the result.
set moved 0
set port_ends {}
set delay_cells 0
if {[dict size $hold_chains] || [dict size $resized] || [dict size $slew_groups]} {
  free_hold_cells
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }

  # Legalization must be set up before a buffer is inserted, or the
  # insertion crashes in the placer, and the insertion wants estimated
  # parasitics rather than extracted ones (EST-0104).
  detailed_placement
  estimate_parasitics -placement
  set index 0
  set port_ends {}
  dict for {name chain} $hold_chains {
    lassign $chain cell count
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend port_ends $name
      continue
    }
    lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
    for {set link 0} {$link < $count} {incr link} {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name eco_hold_$index -net_name eco_hold_$index
      incr index
    }
  }
  set delay_cells $index
  set index 0
  dict for {net loads} $slew_groups {
    set x 0.0
    set y 0.0
    # the delay cells may have taken some loads onto nets of their own
    if {[dict exists $slew_drivers $net]} {
      set loads [lmap load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {get_full_name $load}]
    }
    set loads [lmap load [lsort -unique $loads] {
      expr {[get_full_name [get_nets -of_objects [get_pins $load]]] eq $net ? $load : [continue]}
    }]
    if {![llength $loads]} {
      continue
    }
    if {[dict exists $slew_drivers $net]} {
      lassign [pin_centre [sta::sta_to_db_pin [get_pins [dict get $slew_drivers $net]]]] x y
    } else {
      foreach load $loads {
        lassign [pin_centre [sta::sta_to_db_pin [get_pins $load]]] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
      }
    }
    insert_buffer -net [get_nets $net] -load_pins [get_pins $loads] -buffer_cell $slew_buffer \
      -location [list $x $y] -buffer_name eco_slew_$index -net_name eco_slew_$index
    incr index
  }

  # legalize
  detailed_placement

  # count the cells that legalization moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $delay_cells delay cells, [dict size $slew_groups] slew buffers, [dict size $resized] drivers upsized, $moved cells moved"
}

write_db $out_dir/6_eco_cells.odb
set after_lines [slack_lines]
puts [join $after_lines \n]
write_report 6_eco_cells.rpt [concat \
  [lmap line $before_lines {string map {setup_ routed_setup_ hold_ routed_hold_} $line}] \
  [lmap line $after_lines {string map {setup_ estimated_setup_ hold_ estimated_hold_} $line}] \
  [list \
    [format "%-22s %d to %s" setup_swaps $setup_swaps [lindex $flavours end]] \
    [format "%-22s %d to %s" hold_swaps $hold_swaps $hold_flavour] \
    [format "%-22s %d at %d endpoints" hold_cells $delay_cells [dict size $hold_chains]] \
    [format "%-22s %s" hold_ports_left [expr {[llength $port_ends] ? $port_ends : "none"}]] \
    [format "%-22s %d" slew_upsized [dict size $resized]] \
    [format "%-22s %d, %d beside their drivers" slew_buffers [dict size $slew_groups] [dict size $slew_drivers]] \
    [format "%-22s %d" moved_cells $moved] \
    [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]]
