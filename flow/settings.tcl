# Flow settings

# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set kit_copy_dir build/kit
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# threshold flavours: the first gives the flops, ties and taps
set flavours {L R SL}
set flavour_name {L LVT R RVT SL SLVT}
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set first_flavour [lindex $flavours 0]
set tap_cell TAPCELL_ASAP7_75t_$first_flavour
set tie_low_cell TIELOx1_ASAP7_75t_$first_flavour
set tie_high_cell TIEHIx1_ASAP7_75t_$first_flavour

# SRAM macro, a typical view only
set sram_master fakeram_256x64
set sram_lef $kit_dir/lef/fakeram_256x64.lef
set sram_lib $lib_dir/fakeram_256x64.lib

# Liberty by corner; the gzipped files are read from run-time copies
proc corner_libs {corner} {
  global lib_dir kit_copy_dir flavours flavour_name
  set libs {}
  foreach flavour $flavours {
    set vt [dict get $flavour_name $flavour]
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend libs $kit_copy_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set corners {SS TT FF}
set slow_corner SS

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin; the small xp sizes crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# plain flop to scan flop
set flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(.*)$}
set scan_flop_format SDFHx%s_ASAP7_75t_%s

# clock period for mapping, ps
set clock_period 1250

# levels
set tile_top sae_tile
set engine_top sae_engine
set tile_master sae_tile

# tile floorplan
set tile_utilization 0.58
set tile_aspect 1.6
set tile_core_space 1.08
# die width on the grid of sites and M5 tracks, height on two rows
set tile_grid_x 0.432
set tile_grid_y 0.54

# engine floorplan
# units at the spine bottom, mapped apart so that a region can hold them
set spine_bottom(sae_tile) {}
set spine_bottom(sae_engine) {u_seq u_regs u_mbist u_tap}
set spine_bottom_height 55.0
# modules mapped apart, so that flat optimization keeps their equal copies
set separate_modules(sae_tile) {}
set separate_modules(sae_engine) {tile_link}
set channel 8.0
set max_channel 10.0
set edge_space 5.0
set macro_halo 1.0
# the TAP's test-mode flop, inverted on QN, as the mode SDCs name it
set test_mode_pin u_tap.test_mode_reg/QN
set sram_column_pitch 50.0
set bump_pitch 50.0

# routing layers
set min_layer M2
set max_layer(sae_tile) M6
set max_layer(sae_engine) M7
set grid_top_layer(sae_tile) M6
set grid_top_layer(sae_engine) M9

# pin layers: the horizontal layers on vertical edges and the reverse
set pin_layers_vertical_edge {M4 M6}
set pin_layers_horizontal_edge {M5}

# flops left out of scan, by instance name
set non_scan(sae_tile) {}
set non_scan(sae_engine) {u_rst_sync.* u_cfg_rst_sync.* u_tap.* *u_*_sync.meta_q*}

# Ports that check_setup may report: the asynchronous resets, bounded by
# set_max_delay alone, and the scan outputs, undriven until the chains are
# stitched
set free_ports(sae_tile) {}
set free_ports(sae_engine) {rst_n cfg_rst_n trst_n scan_out*}

# placement
set place_density 0.70
# Slew, capacitance and fanout repair at placement: whether it runs on
# estimated wires, and its margins in percent. It ran on the kit's wire-load
# models before any estimate through run 08, which left the engine 232 pins
# over 320 ps after routing, and the tile 94 pins in run 23.
set repair_on_estimate(sae_tile) 1
set repair_on_estimate(sae_engine) 1
set design_margins(sae_tile) {-slew_margin 20 -cap_margin 10}
set design_margins(sae_engine) {-slew_margin 20 -cap_margin 10}
set tap_distance 25
