# Take every signal wire off a database and keep its global-route guides
#
# The repair's route, with the untouched nets' wires kept, stopped three
# times in the release build on a pin without an access point (DRT-1231),
# each time on another net that the repair had not touched: the router
# meets such a pin when it rips up a kept net to mend a marker. The route
# with every wire taken off and the guides kept (as the ECO's route starts)
# has not stopped so. This step writes the database back in place.

source flow/common.tcl

set db_name $::env(ROUTE_DB)
read_db $out_dir/$db_name.odb
set block [ord::get_db_block]
set unwired 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "unwire: $unguided nets of two pins or more have no guides in $db_name.odb"
}
write_db $out_dir/$db_name.odb
puts "unwire: wires of $unwired nets taken off $db_name.odb, guides kept"
