source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] protect.tcl]
set_thread_count $threads

foreach name {ECO_CORNER ECO_SDC ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(ECO_CORNER)
set mode [file rootname [file tail $::env(ECO_SDC)]]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_corner_libs [list $corner]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# As in the 1.0 hold sessions: in shift the scan flops' SE pins are held at
# 1, so that the SI paths are the ones timed.
if {$mode eq "shift"} {
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] != [llength $scan_flops] || [llength $scan_flops] == 0} {
    error "found [llength $scan_enables] SE pins on [llength $scan_flops] scan flops"
  }
  set_case_analysis 1 $scan_enables
  set_false_path -hold -from [get_ports scan_en]
}

# PARASITICS FROM GLOBAL ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50
estimate_parasitics -global_routing
puts "Before: $corner $mode"
report_worst_slack -min
report_worst_slack -max

# Only the ECO's own nets may be buffered.
protect_release_1_0
set before [masters]

# REPAIR
# The slow corner takes the electrical and setup repair first.
global_route -start_incremental
if {$corner eq "SS"} {
  if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $test_slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  repair_timing -setup
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Cells that were there before and kept their size are locked, so that
# only new and resized cells move.
set added [added_cells $before]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# The marks would bar the later stages from the 1.0 nets, and the supply
# connection from the supply nets, so they go before the database is written.
release_marks
global_connect
write_db $::env(ECO_OUTPUT)

estimate_parasitics -global_routing
puts "After: $corner $mode"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end
puts "REPAIR $corner $mode: [llength $added] cells added"
