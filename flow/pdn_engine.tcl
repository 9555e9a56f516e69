# Engine power grid

source flow/common.tcl
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

# connect the supplies of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 are thin in this kit (0.4 ohm a square), so they carry a dense
# mesh at 1.6 um, under the wide-metal cut rule, and a 16 um bump pad
# covers several straps of its own net wherever it lands.
set sites [bump_sites]

# rails in the spine; M5 straps at twice the tile's density, over the SRAMs
# too; M6; M7 over the whole die, tiles included; the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Halos of the core grid, left, bottom, right and top. The rows stop a
# macro halo short of every macro, and a strap stopping there too ends short
# of the first rail, which then reaches the grid only at its far end: run
# 08 read 4.2% of VSS drop on such a rail in a channel. The straps run on to
# 0.5 um from a macro edge, and to 0.7 um from a tile's bottom edge, where
# its test pins stand on M5.
set tile_grid_halo [list $macro_halo 0.7 $macro_halo 0.5]
set sram_grid_halo [list $macro_halo 0.5 $macro_halo 0.5]

# tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo $tile_grid_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE \
  -halo $sram_grid_halo
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Thin the M2-to-M5 stacks over the crossbar. Each stack's M3 and M4 pads
# cut a spine track, and the crossbar's records cross the strip's middle
# third between the two central tile rows, where every earlier route left
# its markers. Every second strap of each net keeps its stacks there, so a
# rail is fed every 2.7 um, and the middle's drop of 0.6% leaves room.
set dbu [$block getDbUnitsPerMicron]
set sram_right_edges {}
set sram_left_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_right_edges [$box xMax]
    lappend sram_left_edges [$box xMin]
  }
}
set strip_left [expr {[tcl::mathfunc::min {*}$sram_right_edges] + round($macro_halo * $dbu)}]
set strip_right [expr {[tcl::mathfunc::max {*}$sram_left_edges] - round($macro_halo * $dbu)}]
set third [expr {($strip_right - $strip_left) / 3}]
set thin_x1 [expr {$strip_left + $third}]
set thin_x2 [expr {$strip_right - $third}]
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_rows [[$inst getBBox] yMin]
    set tile_height [[$inst getMaster] getHeight]
  }
}
set tile_rows [lsort -integer -unique $tile_rows]
set thin_y1 [lindex $tile_rows 1]
set thin_y2 [expr {[lindex $tile_rows 2] + $tile_height}]

set thinned {}
foreach name {VDD VSS} {
  set stacks {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x < $thin_x1 || $x > $thin_x2 || $y < $thin_y1 || $y > $thin_y2} {
        continue
      }
      dict lappend stacks $x $sbox
    }
  }
  if {[dict size $stacks] == 0} {
    error "pdn: no $name stacks over the crossbar"
  }

  # drop the stacks under every second strap, counted from the left; a
  # strap's shapes lie within a few nm of its centre line
  set removed 0
  set rank 0
  set last_x {}
  foreach x [lsort -integer [dict keys $stacks]] {
    if {$last_x ne {} && $x - $last_x > round(0.5 * $dbu)} {
      incr rank
    }
    set last_x $x
    if {$rank % 2 == 1} {
      foreach sbox [dict get $stacks $x] {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  incr rank
  lappend thinned [format "%-6s %d of %d straps thinned, %d shapes removed" $name [expr {$rank / 2}] $rank $removed]
  puts "pdn: [lindex $thinned end]"
}

check_supplies
write_db $out_dir/3_pdn.odb

# report the pins and the bumps
set lines [list [format "thinned stacks in %.3f %.3f %.3f %.3f" \
  [expr {double($thin_x1) / $dbu}] [expr {double($thin_y1) / $dbu}] \
  [expr {double($thin_x2) / $dbu}] [expr {double($thin_y2) / $dbu}]]]
lappend lines {*}$thinned
foreach name {VDD VSS} {
  set shapes 0
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr shapes [llength [$bpin getBoxes]]
    }
  }
  lappend lines [format "%-6s %d pin shapes on M9" $name $shapes]
}
lappend lines [format "%-6s %10s %10s" bump x_um y_um]
foreach site $sites {
  lappend lines [format "%-6s %10.3f %10.3f" {*}$site]
}
write_report 3_pdn.rpt $lines
