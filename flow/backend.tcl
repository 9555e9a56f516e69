# Back-end steps

set fast_corner FF
set clock_buffer BUFx12f_ASAP7_75t_$first_flavour
set clock_layers(sae_tile) M4-M6
set clock_layers(sae_engine) M4-M7
# global-route rounds, and whether overflow may be left to detailed routing
set congestion_rounds(sae_tile) 50
set congestion_rounds(sae_engine) 10
set congestion_args(sae_tile) {}
set congestion_args(sae_engine) {-allow_congestion}

# Global-route capacity kept back on each layer. The tile keeps most of M2
# and M3 for pin access: at 0.3 they were half full and the detailed
# router's first pass took 25 minutes over 8,900 markers, most of them
# end-of-line rules on M2. At the engine the reads of all 16 banks meet the
# crossbar in the strip's middle, where 0.45 on M3 and 0.2 above left 169
# gcells over capacity after ten rounds; 0.3 and 0.1 left none.
set layer_adjustments(sae_tile) {M2 0.6 M3 0.45 M4-M6 0.2}
set layer_adjustments(sae_engine) {M2 0.6 M3 0.3 M4-M7 0.1}

# Repairs after global route, and the detailed router's last round. At the
# engine, repair at global route ran single-threaded: setup repair did not
# end its first pass in 20 minutes, on all 628 failing endpoints or on the
# worst alone, nor hold repair in 10 minutes on five endpoints. The engine
# goes from global to detailed routing without them, the router stops after
# ten rounds, and what is left is reported for repair on the routed
# database.
set route_repairs(sae_tile) {setup hold}
set route_repairs(sae_engine) {}
set droute_args(sae_tile) {}
set droute_args(sae_engine) {-droute_end_iter 10}

# Timing ECO on the routed engine: rounds that move the gates of the worst
# setup paths to SLVT and those of hold paths to RVT, up to this many paths
# a round
set eco_levels {sae_engine}
set hold_flavour R
set hold_cell HB2xp67_ASAP7_75t_R
# delay in ps that one hold cell adds at the fast corner (18 to 20 ps in the
# kit's tables at light load)
set hold_step 16
set eco_passes 6
# Hold is repaired to this slack in ps. The tile's views hold its late
# arcs, which the engine also takes as early ones, and flat timing read
# tile-to-bank hold 8.7 to 11.8 ps worse than the views at the fast corner
# on run 08's layout.
set eco_hold_margin 15
# Scale of the tile views' arcs in hold sessions. A view holds one arc for
# each pin, taken from the late path, and the engine times hold with it
# too. On run 11's layout flat timing read the tile's clock-to-output 153 ps
# at the fast corner where the view gives 171 ps.
set tile_early_derate 0.88
# Hold margin in ps of the repair step on the routed database, timed with
# the tiles' early arcs scaled
set eco_repair_hold_margin 5
# Extra hold margin in ps at the tiles' inputs in the repair step. On run
# 12's layout flat timing read these pins 17 ps worse than the views: 9 to
# 10 ps of OCV that the view's hold check leaves out, and 8.5 ps from the
# reference register of the input ports.
set tile_pin_hold_margin 20
# setup slack in ps that one delay cell at a tile input takes at the slow
# corner, with room for the wire to it
set hold_cell_setup_cost 50
# Slew in ps that the repair step works to, 60 ps under the kit's limit as
# the ECO's, since the repair's route also lays every net again. A channel
# net that the ECO's wires held under 290 ps read 343 ps after the repair's
# route of the release build, on 37% more capacitance at the same length.
set eco_repair_slew_target 260
# Hold margin in ps of the scan modes' flavour swaps on the final wires,
# kept small because a swap there slows functional paths that no session
# of that step times
set eco_test_hold_margin 5
# slew in ps that the ECO repairs to before its route, 60 ps under the
# kit's limit of 320 ps. The worst pin of run 10 read 394 ps on the new
# route where the old wires had kept it under the limit.
set eco_slew_target 260
# buffer for a net whose driver has no larger size, in the fastest flavour
# as it lands on timed paths
set slew_buffer BUFx4f_ASAP7_75t_SL
set eco_paths 3000

# The kit's slew limit in ps on clock-tree pins, and the repair step's
# split of long clock nets: the slew of a load that makes a net split, 5 ps
# under the limit; the slew that the split works to, below the limit for
# the route's difference from the estimate; the span in um (half
# perimeter) of the loads that go onto one new buffer; and its passes. On
# run 13's tree the nets over the limit were fifth-level nets of 106 to 191
# um from one BUFx12f to 8 to 17 leaf buffers. Nets under the limit keep
# their wires: in run 15 a split of every net with a load over 45 ps also
# moved the root's nets (clknet_0_clk at 47 ps) through the spine's densest
# column beside the clock root, and the route ended with 98 markers there.
# The split is off (no passes): in run 15 it raised flat timing's skew to
# 103.4 ps at SS, and hold at FF missed by 10.7 ps behind split nets, whose
# estimate puts their sinks early; the tile's own tree is over the limit
# too. Runs 15 and 16 ran it with 3 passes.
set clock_slew_limit 60
set clock_split_trigger 55
set clock_split_target 45
set clock_split_span 30
set clock_split_passes 0

# leaf clusters: sinks and diameter in um. At the engine, clusters of 20
# within 20 um gave 122 ps of skew and 273 ps of slew at some pins, against
# 63 ps and 43 ps at 30 within 30 um.
set cts_cluster(sae_tile) {30 30}
set cts_cluster(sae_engine) {30 30}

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

# Router markers as lists: type, nets, layer and box in um. The sources
# are split at spaces, not read as a Tcl list, since a list read would drop
# the backslashes of escaped names (u_xbar.selected\[580\]) and the
# database would not find the net.
proc router_markers {report} {
  set markers {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type [lsort $nets] $layer [list $x1 $y1 $x2 $y2]]
    }
  }
  close $file
  return $markers
}

# Gcells with overflow in a congestion report; the router writes none when
# there is no overflow
proc congestion_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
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

# The register tree's leaf buffer nearest to an instance. Leaf buffers of
# clk's register tree carry the name clkbuf_leaf_*_clk, with _regs added
# when the builder splits off a tree for other sinks.
proc nearest_leaf {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_clk(_regs)?$} [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the register tree found"
  }
  return $best
}

# Centre of an instance pin or a block pin in um
proc pin_centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Points every step um along a path of straight segments, the first at
# first um from its start and the last at last um before its end
proc points_along {path step first last} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil(($length - $first - $last) / $step)) + 1)}]
  set spacing [expr {$count > 1 ? ($length - $first - $last) / ($count - 1) : 0.0}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {$first + $index * $spacing}]
    set walked 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$walked + $segment >= $target || ($x1 == [lindex $path end-1] && $y1 == [lindex $path end])} {
        set fraction [expr {$segment > 0 ? min(1.0, ($target - $walked) / $segment) : 0.0}]
        lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        break
      }
      set walked [expr {$walked + $segment}]
    }
  }
  return $points
}

# A chain of clock buffers at the given points from a net to an instance
# pin; returns the buffers
proc clock_chain {name from_net points iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set net $from_net
  set buffers {}
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
    incr index
  }
  $iterm connect $net
  return $buffers
}

# Mean arrival of clk at the registers' clock pins at one corner, in ps
proc register_mean {corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Arrival of clk at an instance pin at one corner, midway between early and late, in ps
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
}

# Insertion delay inside the tile at one corner in ps, from its timing view
proc tile_insertion {corner side} {
  set file [open build/$::tile_master/views/${::tile_master}_$corner.lib]
  set text [read $file]
  close $file
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $side]
  if {![regexp $pattern $text -> value]} {
    error "no ${side}_clock_tree_path in the tile's $corner view"
  }
  return $value
}

# Report lines of the tiles' clock pins at the engine: the spread of their
# arrivals, and the latest arrival at a tile flop with the tile's own tree
proc tile_clock_lines {} {
  if {$::level ne $::engine_top} {
    return {}
  }
  set lines {}
  foreach corner [list $::slow_corner $::fast_corner] {
    set arrivals {}
    foreach pin [get_pins u_tile_*/clk] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend arrivals [sta::time_sta_ui [dict get $times clk $corner]]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    lappend lines [format "%-22s %.1f to %.1f ps at the pins, tile flops %.1f to %.1f ps" \
      "tile_clock_$corner" $earliest $latest \
      [expr {$earliest + [tile_insertion $corner min]}] [expr {$latest + [tile_insertion $corner max]}]]
  }
  return $lines
}

# Worst slew at the registers' clock pins over the loaded corners, in ps
proc clock_pin_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Report lines of the clock tree at both corners
proc clock_lines {} {
  set lines {}
  foreach corner [list $::slow_corner $::fast_corner] {
    lassign [clock_figures clk $corner] insertion skew sinks
    lappend lines [format "%-22s %.1f ps, skew %.1f ps over %d sinks" "clock_$corner" $insertion $skew $sinks]
  }
  lappend lines [format "%-22s %.1f ps" clock_pin_slew [clock_pin_slew]]
  return [concat $lines [tile_clock_lines]]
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

# Take a chain of buffers out again and leave the instance pin unconnected
proc remove_chain {buffers iterm} {
  $iterm disconnect
  foreach buffer $buffers {
    set nets {}
    foreach buffer_iterm [$buffer getITerms] {
      set net [$buffer_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [string match *_net_* [$net getName]]} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $buffer
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

# Mean arrival of clk at a list of clock pins at one corner, in ps
proc pin_mean {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}
