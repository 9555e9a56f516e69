# Power sources of the engine's grid

source flow/common.tcl
read_db $out_dir/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_size 16.0
set points_along {-6.0 0.0 6.0}

# centre lines of the M9 straps of each net
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($name) [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $straps($name)]} {
    error "power_sources: no M9 straps on $name"
  }
}

# Feed each net at the straps under its bumps' pads, at three points along
# each strap, as a pad covers 16 um of it
foreach name {VDD VSS} {
  set sources($name) {}
}
foreach site [bump_sites] {
  lassign $site name x y
  set found 0
  foreach strap $straps($name) {
    lassign $strap strap_x low high
    if {abs($strap_x - $x) > $pad_size / 2} {
      continue
    }
    foreach offset $points_along {
      set point_y [expr {$y + $offset}]
      if {$point_y >= $low && $point_y <= $high} {
        lappend sources($name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr found
      }
    }
  }
  if {!$found} {
    error "power_sources: no $name strap under the bump at $x $y"
  }
}

# write the [power] sources
set file [open $reports/power_sources.toml w]
foreach name {VDD VSS} {
  puts $file "sources.$name = \[\n  [join $sources($name) ",\n  "],\n\]"
}
close $file
puts "power_sources: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS points, in $reports/power_sources.toml"
