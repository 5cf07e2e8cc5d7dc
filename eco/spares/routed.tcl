source [file join [file dirname [info script]] .. .. flow settings.tcl]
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
report_checks -path_delay min -group_path_count 5 -format end

# HOLD REPAIR
# On every net, to half a picosecond above the flow's margin, as the 1.1
# ECO does: the reroute after the last session takes some hold back, and
# every 1.1 endpoint must keep the +9 ps at FF that 1.1 signed off. No cell
# of 1.1 and no spare may change its size, since a metal fix could not undo
# it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
set eco_hold_margin [expr {$hold_margin + 0.5}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
puts "After: FF $mode, new wires not extracted"
report_worst_slack -min

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    error "$name was resized to [[$inst getMaster] getName]"
  }
}
puts "ECO $mode: [llength $added] cells added"

# PLACEMENT
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets that the new buffers split lose their wires, to be routed again
# with every other net after the last mode.
set split 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr split
    }
  }
}
puts "ECO $mode: wires of $split split nets removed"
write_db $::env(ECO_OUTPUT)
