source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] protect.tcl]
set_thread_count $threads

foreach name {ECO_SDC ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode [file rootname [file tail $::env(ECO_SDC)]]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# EXTRACTED TIMING AT FF
# Hold once more on the routed wires, a mode a session, as the 1.0 ECO stage
# does, but on the ECO's own nets alone: the 1.0 endpoints keep the slack
# that the 1.0 sign-off passed.
read_corner_libs {FF}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_eco_$mode.spef
read_spef $build_dir/8_eco_$mode.spef
read_sdc $::env(ECO_SDC)
if {$mode eq "shift"} {
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set_false_path -hold -from [get_ports scan_en]
}
puts "Before: FF $mode"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -through [get_nets bit_order_net_*] -group_path_count 5 -format end

# HOLD REPAIR
protect_release_1_0
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
    lappend locked $inst
  }
}
set count_before [llength [$block getInsts]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
release_marks
set added [expr {[llength [$block getInsts]] - $count_before}]
puts "After: FF $mode, new wires not extracted"
report_worst_slack -min
puts "ECO $mode: $added cells added"
if {$added == 0} {
  write_db $::env(ECO_OUTPUT)
  exit
}

# PLACEMENT AND ROUTING
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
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
