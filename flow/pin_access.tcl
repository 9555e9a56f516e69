# Pins without an access point in an ECO's route
#
# The detailed router can stop in an ECO's route with DRT-1231, a pin
# without an access point, on a net whose wires the ECO did not touch (the
# release build's repair route stopped so on a flop's SE pin). This step
# reads the pins that the router named in its log, takes the wires of their
# nets off the database that the route starts from, and writes it back in
# place, so that the route lays those nets again with the others. The
# Makefile runs it between attempts of the route.

source flow/common.tcl

set db_name $::env(ROUTE_DB)
set route_log $::env(ROUTE_LOG)

set file [open $route_log]
set pins {}
foreach line [split [read $file] \n] {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
    lappend pins $pin
  }
}
close $file
if {![llength $pins]} {
  error "pin_access: $route_log names no pin without an access point"
}

read_db $out_dir/$db_name.odb
set block [ord::get_db_block]
set ripped {}
set terms {}
foreach pin $pins {
  # the log names the instance as the database does, brackets escaped
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set term_name [string range $pin [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "pin_access: no instance $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin_access: $pin has no net"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend ripped [$net getName]
  }
  puts "pin_access: $pin on net [$net getName], [$net getITermCount] pins"
  lappend terms $term_name
}

# The release build's repair route stopped so twice, each time on a scan
# flop's SE pin of a different scan-enable branch. Once an SE pin is named,
# every scan-enable branch is laid again, so that the router finds access
# points for all of their pins before it starts.
if {"SE" in $terms} {
  set branches 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend ripped [$net getName]
      incr branches
    }
  }
  puts "pin_access: wires of $branches more scan-enable branches taken off"
}
if {![llength $ripped]} {
  error "pin_access: the nets of [join $pins {, }] have no wires to take off"
}
write_db $out_dir/$db_name.odb
puts "pin_access: wires of [llength $ripped] nets taken off $db_name.odb"
