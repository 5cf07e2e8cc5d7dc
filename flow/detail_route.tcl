source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/7_global_route.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1
write_db $build_dir/8_detail_route.odb

# The router's own checker writes one block of lines a marker.
set markers 0
set channel [open $report_dir/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "Detailed route: $markers violations"
