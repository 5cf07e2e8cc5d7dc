source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_kit_lefs
read_slow_libs
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# OUTLINE
# The core holds the synthesized cells and the SRAMs at the target
# utilization, in a rectangle whose long edge is south.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
puts [format "Floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" \
  $cell_area $sram_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SRAMS, PINS AND TAPS
source scripts/place_srams.tcl
source scripts/place_pins.tcl
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x \
  -halo_width_y $sram_halo_y
source scripts/channel_taps.tcl

write_db $build_dir/2_floorplan.odb
