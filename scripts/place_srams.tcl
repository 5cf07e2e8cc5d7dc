set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# FIND BY LANE
set sram_by_lane [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_rx\.g_lane\\?\[(\d+)\\?\]\.u_line\.u_sram\.u_mem$} $name -> lane]} {
  } elseif {$name eq "u_rx.u_dsk_line.u_sram.u_mem"} {
    set lane 10
  } else {
    error "SRAM $name is not a lane's delay line"
  }
  dict set sram_by_lane $lane $inst
}
if {[dict size $sram_by_lane] != $sram_count} {
  error "found [dict size $sram_by_lane] lane SRAMs, expected $sram_count"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]

proc snap_to_site {x} {
  return [expr {$::core_x + $::site_width * ceil(($x - $::core_x) / $::site_width - 1e-6)}]
}

# ROW OF PAIRS
# Even lanes are mirrored so that each pair's pin edges face one shared
# channel, and the deskew lane's faces east towards the FIFO. The pin script
# reads sram_channels, each channel's west and east edge and its lanes.
set sram_channels {}
set x $core_x
for {set lane 0} {$lane < $sram_count} {incr lane} {
  set inst [dict get $sram_by_lane $lane]
  if {$lane % 2 == 0} {
    set orientation MY
    set channel_west [expr {$x + $sram_width}]
    set channel_east [expr {$channel_west + $channel_width}]
    if {$lane == $sram_count - 1} {
      set lanes [list $lane]
    } else {
      set lanes [list $lane [expr {$lane + 1}]]
    }
    lappend sram_channels [list $channel_west $channel_east $lanes]
  } else {
    set orientation R0
    set x [snap_to_site $channel_east]
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [snap_to_site [expr {$x + $sram_width}]]
}

set row_east [lindex $sram_channels end 1]
if {$row_east > [expr {double([$core xMax]) / $dbu}]} {
  error [format "SRAM row needs %.2f um, core ends at %.2f um" $row_east [expr {double([$core xMax]) / $dbu}]]
}

# CHANNEL DENSITY
# The channels take the SRAMs' interface registers and the hold buffers that
# their inputs need after the clock tree, so global placement may fill them
# only partly.
foreach channel $sram_channels {
  lassign $channel west east
  create_blockage -region [list $west $core_y $east [expr {$core_y + $sram_height}]] \
    -max_density [expr {round($channel_density * 100)}]
}
