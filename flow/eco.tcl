source [file join [file dirname [info script]] settings.tcl]
source scripts/eco_touched_nets.tcl
set_thread_count $threads

# The routed database and its parasitics come from the final stage, unless
# another folder is given.
set eco_input [expr {[info exists ::env(ECO_INPUT_DIR)] ? $::env(ECO_INPUT_DIR) : "$build_dir/final"}]
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $final_dir $report_dir

read_db $eco_input/$design.odb
read_corner_libs {SS FF}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# SHIFT CONSTRAINTS
# Shift holds the scan misses, and the slew limits are those of every mode.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $eco_input/$design.spef
}
report_worst_slack -min
report_worst_slack -max
set instances_before [instance_record]
set nets_before [net_record]

# INCREMENTAL ROUTING
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# PORT BUFFERS
source scripts/port_buffers.tcl

# SCAN CLOCK
# One buffer drives the scan gates of all three controllers, and the rx
# controller lies 90 um from it. Each group of sinks gets a buffer beside it.
set block [ord::get_db_block]
set scan_clock_net [[[$block findInst u_occ_rx.double_pulse_reg] findITerm CLK] getNet]
foreach {controller group} {rx {u_occ_rx} core {u_occ_core u_occ_cfg}} {
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$scan_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $group [lindex [split [$inst getName] .] 0]] >= 0} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  insert_buffer -net [$scan_clock_net getName] -load_pins [get_pins $pins] -buffer_cell $port_clock_buffer \
    -buffer_name scan_clock_buffer_$controller -net_name scan_clock_net_$controller
  set sink [$block findInst [lindex [split [lindex $pins 0] /] 0]]
  set buffer [[[[$sink findITerm CLK] getNet] getFirstOutput] getInst]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setLocation $x $y
  puts "Scan clock buffer [$buffer getName] for $controller at $x $y"
}

# SCAN ENABLE SLEW
# The test pins are constant under case analysis, so repair sees no slew on
# their nets. The analysis is lifted for the repair and set again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 1 [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators

# SHIFT HOLD
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
report_worst_slack -min
report_worst_slack -max

# PLACEMENT
# Cells that the ECO left alone are locked, so that only new and resized cells
# move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {[dict exists $instances_before $name] && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]
      && $status eq "PLACED"} {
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
set touched [lsort -unique [concat [touched_nets $instances_before $nets_before] [neighbour_nets $instances_before 1.0]]]
puts "ECO: [llength $touched] nets to route again"
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $build_dir/eco_placed.odb
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route \
  -output_drc $report_dir/route_drc_eco.rpt \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
