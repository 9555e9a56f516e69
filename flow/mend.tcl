# Mend the router markers that the repair's route and the trim leave
#
# The repair's route stops after its tenth round (droute_end_iter), and in
# the engine's builds so far it has stopped with 8 to 40 markers still
# falling, all signal to signal once the trim has taken out the grid's via
# stacks beside them. This step goes on from the routed, swapped database:
# it takes the wires off the signal nets in those markers, keeps every
# other net's wires, and runs the router one round at a time. The first
# round sweeps the die and routes only the nets without wires (the router's
# incremental mode holds every net that has its wires); the later rounds
# work only where markers are, as the router's own rounds from its fourth
# on do, with the costs of its own schedule for those rounds.
#
# Inputs: 6_mend_start.odb, a copy of 6_repair.odb from which
# flow/pin_access.tcl may have taken nets after a stop (DRT-1231), and the
# trim's check of the markers' areas.
# Output: 6_mend_routed.odb and reports/6_mend_route.rpt. The router's
# marker count after its last round is the step's figure. Where the trim
# leaves no marker on a signal net, no route runs and the output is the
# input as it stands.

source flow/common.tcl
source flow/backend.tcl

set step $::env(STEP)

# the router's marker count after its last round, from the session's log
proc last_marker_count {log} {
  set count ""
  set file [open $log]
  foreach line [split [read $file] \n] {
    regexp {Number of violations = ([0-9]+)} $line -> count
  }
  close $file
  return $count
}

# search-and-repair rounds after the first: the router's own rounds 3 to 16
# and 18 to 24 (its rounds 17 and 25 rip up every net of the die and are
# left out). Fields: size, offset, maze rounds, shape cost, marker cost,
# fixed-shape cost, marker decay, rip-up mode (0 markers, 2 near markers),
# follow guides.
set shape_cost 8
set marker_cost 32
set mend_rounds {}
foreach {offset drc fixed} {0 1 2 -1 1 2 -2 1 2 -3 1 2 -4 1 2 -5 1 2 -6 1 2
                            0 2 3 -1 2 3 -2 2 3 -3 2 3 -4 2 3 -5 2 4 -6 2 4
                            0 4 4 -1 4 4 -2 4 10 -3 4 10 -4 4 10 -5 1 10 -6 4 10} {
  set mode [expr {$offset == -5 && $fixed == 10 ? 2 : 0}]
  lappend mend_rounds [list 7 $offset 8 [expr {$drc * $shape_cost}] $marker_cost \
                         [expr {$fixed * $shape_cost}] 0.95 $mode 0]
}

# signal nets of two pins or more without wires
proc unrouted_nets_mend {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

if {$step eq "route"} {
  read_db $out_dir/6_mend_start.odb
  set start [clock seconds]
  set markers [lsort -unique [router_markers $reports/6_repair_trim_drc.rpt]]
  set block [ord::get_db_block]
  set names {}
  foreach marker $markers {
    foreach name [lindex $marker 1] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "mend: net $name of the trim's markers is not in 6_mend_start.odb"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set names $name 1
      }
    }
  }
  set names [lsort [dict keys $names]]
  if {![llength $names]} {
    # nothing for the router to mend: the layout goes on as it stands, and
    # the finish's and sign-off's checks judge any supply-net marker left
    write_db $out_dir/6_mend_routed.odb
    set left [unrouted_nets_mend]
    write_report 6_mend_route.rpt [list \
      [format "%-22s %d" trim_markers [llength $markers]] \
      [format "%-22s %d" nets_unwired 0] \
      [format "%-22s %d" rounds 0] \
      [format "%-22s %d" nets_without_wires $left] \
      [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]
    puts "mend: no signal net in the trim's markers, no route run"
    if {$left} {
      error "mend: $left nets without wires"
    }
    exit
  }
  foreach name $names {
    set net [$block findNet $name]
    if {![llength [$net getGuides]]} {
      error "mend: net $name has no guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "mend: wires of [llength $names] nets taken off: [join $names { }]"

  detailed_route -single_step_dr -output_drc $reports/6_mend_drc.rpt
  # first round: the router's round 0, incremental, over the whole die
  drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
  foreach round $mend_rounds {
    drt::step_dr {*}$round
  }
  drt::step_end
  set drc_count [drt::detailed_route_num_drvs]
  write_db $out_dir/6_mend_routed.odb
  set left [unrouted_nets_mend]
  write_report 6_mend_route.rpt [list \
    [format "%-22s %d" trim_markers [llength $markers]] \
    [format "%-22s %d: %s" nets_unwired [llength $names] [join $names { }]] \
    [format "%-22s %d" rounds [expr {1 + [llength $mend_rounds]}]] \
    [format "%-22s %d" nets_without_wires $left] \
    [format "%-22s %d" drc_violations $drc_count] \
    [format "%-22s %d s" run_time [expr {[clock seconds] - $start}]]]
  if {$left} {
    error "mend: $left nets without wires after the route"
  }
  exit
}
