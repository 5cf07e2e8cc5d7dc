source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach name {ECO_SDC ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode [file rootname [file tail $::env(ECO_SDC)]]
read_db $::env(ECO_INPUT)
set report_dir $build_dir/reports
file mkdir $report_dir

# EXTRACTED TIMING AT FF
# The hold repair after global routing works on estimated wires. On the routed
# wires the worst hold at FF came out 5 ps short of its margin (run r12), so
# hold is repaired once more here on the extracted parasitics, at the fast
# corner, in one session for each mode as sign-off reads them: mission mode
# first, then shift and capture on the result.
read_corner_libs {FF}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_eco_$mode.spef
read_spef $build_dir/8_eco_$mode.spef

# The constraints are read once, after the parasitics, since the port
# budgets count from the mean clock arrival. Reading them a second time
# crashed the timer in capture mode (reference pins of input delays).
read_sdc $::env(ECO_SDC)
puts "Before: FF $mode"
report_worst_slack -min
report_worst_slack -max
set block [ord::get_db_block]
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

# HOLD REPAIR
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "After: FF $mode, new wires not extracted"
report_worst_slack -min
report_worst_slack -max

# A mode in which nothing was under the margin keeps its routing.
set added [expr {[llength [$block getInsts]] - [dict size $instances_before]}]
puts "ECO $mode: $added cells added"
if {$added == 0} {
  write_db $::env(ECO_OUTPUT)
  exit
}

# PLACEMENT
# Cells that the repair left alone are locked, so that only the new buffers
# move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Every signal and clock wire is routed again along its guides, of which only
# the repaired nets' are new. Kept wires beside the new buffers left the
# router without access points and with shorts throughout its first pass.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_$mode.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
  -output_drc $report_dir/route_drc_eco_$mode.rpt \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1
write_db $::env(ECO_OUTPUT)

set markers 0
set channel [open $report_dir/route_drc_eco_$mode.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "ECO $mode detailed route: $markers violations"
