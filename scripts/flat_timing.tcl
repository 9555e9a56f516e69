# Flat engine timing

source flow/settings.tcl

# Read a session input from the FLAT_* environment that scripts/flat_timing
# sets; an input without a default must be given
proc setting {name {default ""}} {
  set key FLAT_[string toupper $name]
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  if {$default eq ""} {
    error "$key is not set"
  }
  return $default
}

proc need_file {file} {
  if {![file readable $file]} {
    error "$file is missing"
  }
  return $file
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc ui {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# session inputs
set start [clock seconds]
set mode [setting mode]
set corner [setting corner]
set engine_netlist [setting engine_netlist build/$engine_top/6_final.v]
set tile_netlist [setting tile_netlist build/$tile_master/6_final.v]
set engine_spef [setting engine_spef build/$engine_top/6_final.spef]
set tile_spef [setting tile_spef build/$tile_master/6_final.spef]
set sdc [setting sdc constraints/$engine_top/$mode.sdc]
set report [setting report]
set results [setting results]
puts "flat_timing: $mode $corner"

# read the corner's Liberty, without the tile's model
# the kit's Liberty has timing groups on output pins of a few cells
suppress_msg 1212
foreach lib [concat [corner_libs $corner] [list $sram_lib]] {
  if {![file readable $lib]} {
    error "$lib is missing: run make kit"
  }
  read_liberty $lib
}
puts "flat_timing: Liberty read, [elapsed]"

# link both netlists, with the tile copies expanded
read_verilog [need_file $tile_netlist]
read_verilog [need_file $engine_netlist]
link_design -no_black_boxes $engine_top
set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
if {![llength $tiles]} {
  error "$engine_netlist holds no $tile_master instance"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    error "[get_full_name $tile] is empty: $tile_netlist does not define $tile_master"
  }
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
if {![llength $srams]} {
  error "$engine_netlist holds no $sram_master instance"
}
puts "flat_timing: linked $engine_top with [llength $tiles] $tile_master copies and [llength $srams] $sram_master macros, [elapsed]"

# Read the engine's parasitics first: each copy of the tile's then joins
# its port nets to the engine's nets at the tile pins.
read_spef [need_file $engine_spef]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need_file $tile_spef]
}

# count the loaded drivers left without parasitics
# An unused input port has no net in the SPEF and is let through.
set annotation [file rootname $report]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set lines [split [read $file] \n]
close $file
set listed 0
set counted 0
set unannotated {}
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr counted $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  incr listed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "unannotated driver $name not found in the netlist"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend unannotated $name
      break
    }
  }
  $edges finish
}
if {$listed != $counted} {
  error "$annotation lists $listed drivers against $counted counted"
}
puts "flat_timing: parasitics read, $listed drivers unannotated, [llength $unannotated] of them loaded, [elapsed]"
foreach name [lrange $unannotated 0 9] {
  puts "flat_timing: no parasitics on the loaded driver $name"
}

# Read the SDC for a built tree. Every object query must match, as in the
# flow, and a max transition that covers clock paths is kept as the limit
# on clock slew.
# The query runs through uplevel on a plain list: sta's warnings parse the
# calling command as a list, which {*}$args is not.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query {}
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::sta::QUERY]]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
set sdc_clock_slew ""
rename ::set_max_transition ::flat_set_max_transition
proc ::set_max_transition {args} {
  set value [lsearch -inline -regexp $args {^[0-9.eE+-]+$}]
  set clock_path [expr {"-clock_path" in $args || [lindex $args end] eq [current_design]}]
  if {$clock_path && "-data_path" ni $args && $value ne ""} {
    if {$::sdc_clock_slew eq "" || $value < $::sdc_clock_slew} {
      set ::sdc_clock_slew $value
    }
  }
  uplevel 1 [linsert $args 0 ::flat_set_max_transition]
}
set ::clock_tree_built 1
set failed [catch {read_sdc [need_file $sdc]} message]
foreach query $queries {
  rename ::$query {}
  namespace eval :: [list namespace import ::sta::$query]
}
rename ::set_max_transition {}
rename ::flat_set_max_transition ::set_max_transition
if {$failed} {
  error "$sdc: $message"
}
set_propagated_clock [all_clocks]
puts "flat_timing: $sdc read, [elapsed]"

# start the report with the inputs
set file [open $report w]
puts $file "Flat timing of $engine_top, mode $mode, corner $corner"
puts $file "netlists $engine_netlist, $tile_netlist"
puts $file "parasitics $engine_spef, $tile_spef on [llength $tiles] copies"
puts $file "constraints $sdc"

# name the register that each clock's port budgets count from
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> name pin
    puts $file "port budgets of $name count from $pin"
  }
}
puts $file ""
close $file

# report setup and hold, with the five worst paths of each
set figures [dict create mode $mode corner $corner tiles [llength $tiles] \
  srams [llength $srams] unannotated_drivers [llength $unannotated]]
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks path_options full 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    error "no constrained $check path"
  }
  dict set figures ${check}_wns_ps [ui $worst]
  dict set figures ${check}_tns_ps [ui [sta::total_negative_slack_cmd $side]]
  dict set figures ${check}_violators [sta::endpoint_violation_count $side]
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack] 0 4]
  set file [open $report a]
  puts $file [format "%s: worst slack %s ps, TNS %s ps, %d violating endpoints" $check \
    [dict get $figures ${check}_wns_ps] [dict get $figures ${check}_tns_ps] \
    [dict get $figures ${check}_violators]]
  puts $file "$check: the [llength $ends] worst paths\n"
  close $file
  sta::redirect_file_append_begin $report
  sta::report_path_ends $ends
  sta::redirect_file_end
}
puts "flat_timing: slack reported, [elapsed]"

# Find the clock edge that a sink pin responds to, from its check or launch arcs
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold "Reg Clk to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Give the earliest (min) or latest (max) arrival of one clock at a pin for
# one pin edge, counted from the clock's source edge; empty where the clock
# does not reach the pin
proc clock_arrival {pin edge side clock} {
  set clock_name [sta::get_name $clock]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[string first "(clock " $tag] < 0} {
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} $tag -> name mark kind]} {
      $paths finish
      error "unparsed clock tag at [get_full_name $pin]: $tag"
    }
    if {$name ne $clock_name} {
      continue
    }
    if {$kind ne "prop"} {
      $paths finish
      error "$name is not propagated at [get_full_name $pin]"
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [$clock time $source_edge]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

if {[setting measure_tree 0]} {
  set tree_clock [setting clock clk]
  set clock [sta::find_clock $tree_clock]
  if {$clock eq "NULL" || $clock eq ""} {
    error "no clock $tree_clock in $sdc"
  }

  # collect the flop and SRAM clock pins
  # Clock gates are no sinks of the tree, and latches are left out.
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/clk]
    dict set sinks [get_full_name $pin] $pin
  }

  # Measure the insertion delay at each sink midway between the early and
  # the late arrival, as sign-off does, so that the on-chip derates cancel.
  set tile_prefixes [lmap tile $tiles {string cat [get_full_name $tile] /}]
  set insertions {}
  set tile_sinks 0
  set sram_sinks 0
  dict for {name pin} $sinks {
    set edge [active_edge $pin]
    if {$edge eq ""} {
      error "no active clock edge found at $name"
    }
    set early [clock_arrival $pin $edge min $clock]
    set late [clock_arrival $pin $edge max $clock]
    if {$early eq "" && $late eq ""} {
      continue
    }
    if {$early eq "" || $late eq ""} {
      error "$tree_clock reaches $name on one side only"
    }
    lappend insertions [list [sta::time_sta_ui [expr {($early + $late) / 2}]] $name]
    foreach prefix $tile_prefixes {
      if {[string match $prefix* $name]} {
        incr tile_sinks
      }
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      incr sram_sinks
    }
  }
  if {![llength $insertions]} {
    error "$tree_clock reaches no flop or SRAM clock pin"
  }
  if {$sram_sinks != [llength $srams]} {
    error "$tree_clock reaches $sram_sinks of [llength $srams] SRAM clock pins"
  }
  set insertions [lsort -real -index 0 $insertions]
  lassign [lindex $insertions end] latest latest_pin
  lassign [lindex $insertions 0] earliest earliest_pin
  dict set figures clock $tree_clock
  dict set figures sinks [llength $insertions]
  dict set figures tile_sinks $tile_sinks
  dict set figures sram_sinks $sram_sinks
  dict set figures insertion_max_ps [format %.1f $latest]
  dict set figures insertion_max_pin $latest_pin
  dict set figures insertion_min_ps [format %.1f $earliest]
  dict set figures insertion_min_pin $earliest_pin
  dict set figures skew_ps [format %.1f [expr {$latest - $earliest}]]
  puts "flat_timing: insertion of $tree_clock measured at [llength $insertions] sinks, [elapsed]"

  # Walk every clock's tree from its sources through wires, buffers, gates
  # and muxes to the sink pins, and keep the worst slew on the way.
  set level {}
  foreach tree [all_clocks] {
    foreach source [$tree sources] {
      lappend level $source
    }
  }
  set seen [dict create]
  set worst_slew -1.0
  set worst_pin ""
  while {[llength $level]} {
    set next {}
    foreach pin $level {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
          lappend next [$edge to_pin]
        }
      }
      $edges finish
    }
    set level $next
  }

  # take the slew limit from the option, the SDC or the kit, in that order
  set limit [setting clock_slew_limit none]
  set limit_source option
  if {$limit eq "none" && $sdc_clock_slew ne ""} {
    set limit $sdc_clock_slew
    set limit_source SDC
  } elseif {$limit eq "none"} {
    set limit 60.0
    set limit_source kit
  }
  dict set figures clock_tree_pins [dict size $seen]
  dict set figures clock_slew_ps [format %.1f $worst_slew]
  dict set figures clock_slew_pin $worst_pin
  dict set figures clock_slew_limit_ps [format %.1f $limit]
  dict set figures clock_slew_limit_source $limit_source

  # add the tree to the report
  set file [open $report a]
  puts $file "\nclock $tree_clock, insertion delay midway between the early and the late arrival"
  puts $file [format "%-10s %8s  %s" "" ps pin]
  puts $file [format "%-10s %8.1f  %s" latest $latest $latest_pin]
  puts $file [format "%-10s %8.1f  %s" earliest $earliest $earliest_pin]
  puts $file [format "%-10s %8.1f  over %d sinks, %d in the tiles, %d SRAM" skew \
    [expr {$latest - $earliest}] [llength $insertions] $tile_sinks $sram_sinks]
  puts $file [format "%-10s %8.1f  %s, limit %.1f ps (%s), over %d pins of every clock tree" slew \
    $worst_slew $worst_pin $limit $limit_source [dict size $seen]]
  puts $file "\nlatest sinks"
  foreach item [lrange [lreverse $insertions] 0 9] {
    puts $file [format "%10.1f  %s" {*}$item]
  }
  puts $file "\nearliest sinks"
  foreach item [lrange $insertions 0 9] {
    puts $file [format "%10.1f  %s" {*}$item]
  }
  close $file
  puts "flat_timing: [dict size $seen] clock tree pins walked, [elapsed]"
}

# write the figures for the driver, the completion mark last
dict set figures run_time_s [expr {[clock seconds] - $start}]
set file [open $results w]
dict for {key value} $figures {
  puts $file "$key $value"
}
puts $file "complete 1"
close $file
puts "flat_timing: $mode $corner complete, [elapsed]"
