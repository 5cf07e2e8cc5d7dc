set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]

set track_offset 0.012
set track_pitch 0.048
set lane_pin_pitch 0.288
set north_pin_pitch 0.48

proc on_track {x} {
  return [expr {$::track_offset + $::track_pitch * round(($x - $::track_offset) / $::track_pitch)}]
}

proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set placed [dict create]
proc put_pin {name edge position} {
  if {[$::block findBTerm $name] eq "NULL"} {
    error "pin $name is not a port of $::design"
  }
  set position [on_track $position]
  switch $edge {
    south { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $position 0.15] -pin_size {0.024 0.3} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $position [expr {$::die_height - 0.15}]] -pin_size {0.024 0.3} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list [expr {$::die_width - 0.15}] $position] -pin_size {0.3 0.024} -force_to_die_boundary }
  }
  dict set ::placed $name 1
}

# Places names in order from start at a fixed pitch.
proc put_row {names edge start pitch} {
  set position $start
  foreach name $names {
    put_pin $name $edge $position
    set position [expr {$position + $pitch}]
  }
  return $position
}

# LANES UNDER THEIR CHANNELS
foreach channel $sram_channels {
  lassign $channel west east lanes
  set names {}
  foreach lane $lanes {
    if {$lane == $sram_count - 1} {
      set names [concat $names [bus rx_dsk 15 0]]
    } else {
      set names [concat $names [bus rx_lane$lane 15 0]]
    }
  }
  set span [expr {([llength $names] - 1) * $lane_pin_pitch}]
  set last [put_row $names south [expr {($west + $east - $span) / 2}] $lane_pin_pitch]
}
put_pin rx_clk south [expr {$last + $lane_pin_pitch}]

# FRAMER OUTPUT
set names [concat [bus out_data 127 0] out_valid out_sof [bus out_mfas 7 0]]
set west [expr {$last + 4 * $lane_pin_pitch}]
set pitch [expr {$track_pitch * floor(($core_east - $west) / [llength $names] / $track_pitch)}]
if {$pitch < 2 * $track_pitch} {
  error [format "output pins need %.1f um east of the SRAM row, %.1f um left" \
    [expr {2 * $track_pitch * [llength $names]}] [expr {$core_east - $west}]]
}
put_row $names south $west $pitch

# NORTH WEST: TEST
set names [concat scan_clk scan_en test_mode [bus scan_in 15 0] [bus scan_out 15 0] rx_rst_n]
set span [expr {([llength $names] - 1) * $north_pin_pitch}]
put_row $names north [expr {($die_width / 2 - $span) / 2}] $north_pin_pitch

# NORTH EAST: AXI4-LITE
set names [concat \
  [bus s_axi_awaddr 11 0] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
  [bus s_axi_araddr 11 0] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0] s_axi_rvalid s_axi_rready \
  cfg_clk_out cfg_rst_n]
set span [expr {([llength $names] - 1) * $north_pin_pitch}]
put_row $names north [expr {(3 * $die_width / 2 - $span) / 2}] $north_pin_pitch

# EAST: CORE CLOCK
put_row {core_clk core_rst_n} east [expr {$die_height / 2}] $north_pin_pitch

foreach term [$block getBTerms] {
  if {![dict exists $placed [$term getName]]} {
    error "port [$term getName] has no place in the pin plan"
  }
}
