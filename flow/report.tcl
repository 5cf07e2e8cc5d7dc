if {![info exists report_stage]} {
  set report_stage place
}
set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/${report_stage}_timing.txt w]

# Worst and total negative slack of one clock's path group, at one corner or
# over all when the scene is empty.
proc group_slack {clock delay scene} {
  set scene_args [expr {$scene eq "" ? {} : [list -scenes [get_scenes $scene]]}]
  set paths [find_timing_paths -path_group $clock -path_delay $delay {*}$scene_args \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  if {[llength $paths] == 0} {
    set first [find_timing_paths -path_group $clock -path_delay $delay {*}$scene_args -group_path_count 1]
    set worst [expr {[llength $first] > 0 ? [get_property [lindex $first 0] slack] : ""}]
  }
  return [list $worst $total [llength $paths]]
}

# SLACK BY CLOCK
if {![info exists report_scenes]} {
  set report_scenes [list ""]
}
puts $report "Derates [expr {1.0 - $setup_derate}]/[expr {1.0 + $setup_derate}], SRAMs [expr {1.0 - $sram_derate}]/[expr {1.0 + $sram_derate}]"
puts $report [format "%-6s %-6s %-16s %10s %12s %8s" corner check clock "WNS (ps)" "TNS (ps)" failing]
foreach scene $report_scenes {
  foreach {check delay} {setup max hold min} {
    # Bounded crossings and the asynchronous checks have groups of their own.
    # The crossings keep no hold check.
    set groups [concat [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] asynchronous]
    if {$check eq "setup"} {
      lappend groups {path delay}
    }
    foreach clock $groups {
      lassign [group_slack $clock $delay $scene] worst total count
      set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
      puts $report [format "%-6s %-6s %-16s %10s %12.1f %8d" [expr {$scene ne "" ? $scene : [info exists report_corner] ? $report_corner : "SS"}] $check $clock $worst $total $count]
    }
  }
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
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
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
  > $report_dir/${report_stage}_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${report_stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${report_stage}_drv.txt

puts [read [open $report_dir/${report_stage}_timing.txt]]
