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
# does, and on every net, so that the 1.0 endpoints get back the margin that
# the new routing took. Nets that an earlier session buffered have lost
# their wires and are timed without them.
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
set before [masters]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
# Half a picosecond above the 1.0 margin: the reroute after the last
# session took up to 0.4 ps of hold (run r21, at the 1.0 margin), and the 1.0
# endpoints must keep the +9.1 ps at FF that release 1.0 signed off. Two
# picoseconds above it put 525 buffers into the functional mode alone.
set eco_hold_margin [expr {$hold_margin + 0.5}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
puts "After: FF $mode, new wires not extracted"
report_worst_slack -min

set added [added_cells $before]
puts "ECO $mode: [llength $added] cells added"

# PLACEMENT
# The new buffers are legalized with every other cell locked, and the nets
# that they split lose their wires, to be routed again after the last mode.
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
global_connect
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
