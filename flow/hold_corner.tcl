# Hold repair with one corner and one mode loaded, after global routing.
#
# With two corners in one session, a generated or forwarded clock takes the
# other corner's latency, so the two-corner repair of the earlier stages
# leaves the AXI4-Lite ports out. Sign-off judges one corner at a time, and so
# does this session. It also repairs the scan paths under the shift
# constraints, which the mission-mode repair cannot see, since scan_en is held
# at 0 there.
#
# HOLD_CORNER  SS or FF
# HOLD_SDC     the mode's constraints
# HOLD_INPUT, HOLD_OUTPUT  databases
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach name {HOLD_CORNER HOLD_SDC HOLD_INPUT HOLD_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(HOLD_CORNER)
read_db $::env(HOLD_INPUT)
read_corner_libs [list $corner]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# shift's constraints leave scan_en free. Here the scan flops' SE pins are
# held at 1, so that the repair sees the SI paths of shift alone, and the
# gates' SE pins stay free.
if {[file tail $::env(HOLD_SDC)] eq "shift.sdc"} {
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] != [llength $scan_flops] || [llength $scan_flops] == 0} {
    error "found [llength $scan_enables] SE pins on [llength $scan_flops] scan flops"
  }
  set_case_analysis 1 $scan_enables
  # scan_en itself stays at 1 through shift, so its paths to the gates' SE
  # pins, now timed, are no hold check of the mode.
  set_false_path -hold -from [get_ports scan_en]
  puts "Shift: scan_en held at the [llength $scan_enables] scan flops' SE pins, not at the clock gates"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50
estimate_parasitics -global_routing
puts "Before: $corner [file tail $::env(HOLD_SDC)]"
report_worst_slack -min
report_worst_slack -max

global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
write_db $::env(HOLD_OUTPUT)

estimate_parasitics -global_routing
puts "After: $corner [file tail $::env(HOLD_SDC)]"
report_worst_slack -min
report_worst_slack -max
