set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set reach [expr {round($tap_distance * $dbu)}]

set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y [expr {$x + $tap_width / 2}]
  }
}

# tapcell may leave the short rows in the SRAM channels without a tap, so
# each stretch of a row beyond the tap distance gets one in its middle.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }

  # Stretches between the row ends and the taps, each with its two bounds
  # and whether a tap stands at either bound.
  set stops [concat [list [$box xMin]] [lsort -integer $row_taps] [list [$box xMax]]]
  for {set i 0} {$i < [llength $stops] - 1} {incr i} {
    set west [lindex $stops $i]
    set east [lindex $stops [expr {$i + 1}]]
    set west_tap [expr {$i > 0}]
    set east_tap [expr {$i < [llength $stops] - 2}]
    set length [expr {$east - $west}]
    if {($west_tap && $east_tap && $length <= 2 * $reach)
        || ($west_tap != $east_tap && $length <= $reach)} {
      continue
    }
    set site_step [$row getSpacing]
    set middle [expr {($west + $east) / 2 - $tap_width / 2}]
    set x [expr {[$box xMin] + (($middle - [$box xMin]) / $site_step) * $site_step}]
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "Channel taps: $added added"
