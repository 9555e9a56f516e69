# Back-end steps

set fast_corner FF
set clock_buffer BUFx12f_ASAP7_75t_$first_flavour
set clock_layers(sae_tile) M4-M6
set clock_layers(sae_engine) M4-M7

# Read the slow and fast Liberty, with the macros' views at both corners
proc read_corners {} {
  global slow_corner fast_corner sram_lib engine_top tile_master
  suppress_message STA 1212
  # the fast Liberty lacks arcs of HAxp5, XOR2 and XNOR2 cells that repair never uses
  suppress_message STA 1111
  define_corners $slow_corner $fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {$::level eq $engine_top} {
      read_liberty -corner $corner build/$tile_master/views/${tile_master}_$corner.lib
    }
  }
}

# Free the kit's delay cells for hold repair. The shift paths run flop to
# flop with no logic, so nearly every chain link needs delay, and one delay
# cell takes the place of several small buffers.
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Read the functional SDC for the built tree, then free scan_en so that the
# shift paths get hold repair beside the functional ones; sign-off's modes
# hold it by case analysis.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_checked_sdc constraints/$::level/func.sdc
  unset_case_analysis [get_ports scan_en]
  # flow only: scan_en settles over several slow shift cycles
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Set the kit's wire RC, with clock wires at M5's, and the routing layers
proc set_wires {} {
  global kit_dir min_layer max_layer clock_layers level
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
}

# Worst and total slack of one corner in ps, max for setup and min for hold
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Report lines of setup and hold slack at both corners
proc slack_lines {} {
  set lines {}
  foreach corner [list $::slow_corner $::fast_corner] {
    foreach {check side} {setup max hold min} {
      lassign [corner_slack $corner $side] worst total
      lappend lines [format "%-22s %.1f ps, TNS %.1f ps" "${check}_$corner" $worst $total]
    }
  }
  return $lines
}

# Insertion delay and skew of the register tree at one corner in ps,
# measured as sign-off does, from the mean of early and late arrival
proc clock_figures {clock corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners $corner]} {
      lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  return [list $latest [expr {$latest - $earliest}] [llength $arrivals]]
}

# Worst slew at the registers' clock pins over the loaded corners, in ps
proc clock_pin_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The output net of the register tree's leaf buffer nearest to an instance.
# Leaf buffers of clk's register tree carry the name clkbuf_leaf_*_clk_regs.
proc nearest_leaf_net {inst} {
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the register tree found"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "leaf buffer [$best getName] has no output net"
}

# Report lines of the clock tree at both corners
proc clock_lines {} {
  set lines {}
  foreach corner [list $::slow_corner $::fast_corner] {
    lassign [clock_figures clk $corner] insertion skew sinks
    lappend lines [format "%-22s %.1f ps, skew %.1f ps over %d sinks" "clock_$corner" $insertion $skew $sinks]
  }
  lappend lines [format "%-22s %.1f ps" clock_pin_slew [clock_pin_slew]]
  return $lines
}

# Cell area and utilization of the core, fill and decap left out
proc area_lines {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list \
    [format "%-22s %d" cells $cells] \
    [format "%-22s %.1f um2" cell_area $area] \
    [format "%-22s %.2f%%" utilization [expr {100.0 * $area / $core_area}]]]
}
