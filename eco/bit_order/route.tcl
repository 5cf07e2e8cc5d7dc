source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count $threads

foreach name {ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ECO_INPUT)
set stage [file rootname [file tail $::env(ECO_OUTPUT)]]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
# Every signal and clock wire is routed again, as in the 1.0 hold ECO:
# routing only the changed nets stopped with DRT-1231 beside the FIFO (run
# r04), and the new cells stand in the densest rows.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Route: wires of $destroyed nets destroyed"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_$stage.rpt -verbose

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
  -output_drc $report_dir/route_drc_$stage.rpt \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1
write_db $::env(ECO_OUTPUT)

set markers 0
set channel [open $report_dir/route_drc_$stage.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "Detailed route: $markers violations"
