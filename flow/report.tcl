set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/place_timing.txt w]

# SLACK BY CLOCK
puts $report "Corner WC (SS, 0.63 V, 100 C), derates [expr {1.0 - $setup_derate}]/[expr {1.0 + $setup_derate}]"
puts $report [format "%-16s %10s %10s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  if {[llength $paths] == 0} {
    set first [find_timing_paths -path_group $clock -group_path_count 1]
    if {[llength $first] > 0} {
      set worst [get_property [lindex $first 0] slack]
    } else {
      set worst NaN
    }
  }
  puts $report [format "%-16s %10.1f %10.1f %10d" $clock $worst $total [llength $paths]]
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create total 0 buffers 0 slvt 0 registers 0 scan 0]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    continue
  }
  dict incr counts total
  set cell_area [expr {$cell_area + $area}]
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[$master isSequential]} { dict incr counts registers }
  if {[string match SDF* $name]} { dict incr counts scan }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report ""
puts $report [format "cells %d, without buffers %d, registers %d (scan %d), SLVT %.1f%%" \
  [dict get $counts total] [expr {[dict get $counts total] - [dict get $counts buffers]}] \
  [dict get $counts registers] [dict get $counts scan] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]]
puts $report [format "cell area %.1f um2, core %.2f x %.2f um, utilization %.1f%%" $cell_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt

puts [read [open $report_dir/place_timing.txt]]
