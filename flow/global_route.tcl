source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/6_cts.odb
read_corner_libs {SS FF}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ROUTING RESOURCES
# Signals keep to M2 to M7. The router reaches the cells' M1 pins from M2, so
# M1 carries only pin access. The router keeps only clock nets above the
# leaves to the clock layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check can only find
# nothing, and no diode is inserted.
check_antennas

# REPAIR ON ROUTED WIRES
# Only what the wires from global routing break is repaired, and the cells
# moved by legalization are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
# The test pins are constant under case analysis, so repair would see no slew
# on their nets; routed, the scan enable's branches to the split clock gates
# were over the limit. The analysis is lifted for the electrical repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $test_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt
write_db $build_dir/7_1_global_route.odb

estimate_parasitics -global_routing
set report_stage global_route
set report_scenes {SS FF}
source [file join [file dirname [info script]] report.tcl]
