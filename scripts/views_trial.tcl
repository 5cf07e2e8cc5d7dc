source flow/settings.tcl
set_thread_count $threads

set kind $::env(TRIAL_KIND)
set corner $::env(TRIAL_CORNER)
set trial_dir $::env(TRIAL_DIR)
set views_dir $build_dir/views
set final_dir $build_dir/final
set reference_file $trial_dir/flat_$corner.tcl

# The model leaves out common-path pessimism removal and takes the latest
# clock-to-output for hold as well, and the flat framer outputs count from
# one register's early or late clock arrival where the top uses its mean.
# Each of these moves a slack by up to about 10 ps.
set tolerance_ps 12.0

set interfaces {
  lane_inputs    from {rx_lane* rx_dsk*}
  framer_outputs to   {out_*}
  axi_inputs     from {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
  axi_outputs    to   {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rresp* s_axi_rdata*}
}

proc worst_slack {side ports path_delay} {
  set ends [find_timing_paths -$side [get_ports $ports] -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no timed path $side $ports ($path_delay)"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    error "unconstrained path $side $ports ($path_delay)"
  }
  return $slack
}

proc interface_slacks {} {
  set slacks {}
  foreach {name side ports} $::interfaces {
    dict set slacks $name setup [worst_slack $side $ports max]
    dict set slacks $name hold [worst_slack $side $ports min]
  }
  return $slacks
}

# FLAT
# Loaded as for the timing model: no driving cell on the inputs, no OCV derate.
if {$kind eq "flat"} {
  read_db $final_dir/$design.odb
  suppress_message STA 1212
  foreach lib [corner_libs $corner [lsort -unique [concat $map_flavour $repair_flavours $clock_flavour]]] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  source $platform_dir/setRC.tcl
  rename set_driving_cell set_driving_cell_of_sta
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  read_spef $final_dir/$design.spef
  array unset ::clock_arrival::chosen
  read_sdc constraints/func.sdc
  read_spef $final_dir/$design.spef
  unset_timing_derate

  set slacks [interface_slacks]

  # The framer outputs count from the register that the block's constraints
  # took as the mean clock arrival.
  set chosen [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $chosen] != 1} {
    error "no single reference register for the framer outputs: $chosen"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set decoder_latency [sta::time_sta_ui [lindex [dict get $arrival core_clk] 1]]
  set out [open $reference_file w]
  puts $out [list set flat_slacks $slacks]
  puts $out [list set decoder_latency $decoder_latency]
  close $out
  puts "flat $corner: decoder_latency $decoder_latency, $slacks"
  exit 0
}

# MODEL IN A TOP
# One instance of the model, with every pin on a top port of its name.
if {![file exists $reference_file]} {
  error "no flat slacks at $reference_file"
}
source $reference_file
read_lef $tech_lef
read_lef $views_dir/$design.lef
read_liberty $views_dir/${design}_$corner.lib
read_verilog $trial_dir/${design}_top.v
link_design ${design}_top
set block u_block
read_sdc constraints/top/model_top.sdc

set model_slacks [interface_slacks]
set failures 0
set report [open $trial_dir/trial_$corner.txt w]
puts $report [format "%-15s %-6s %10s %10s %9s" interface check flat model difference]
foreach {name side ports} $interfaces {
  foreach check {setup hold} {
    set flat [dict get $flat_slacks $name $check]
    set model [dict get $model_slacks $name $check]
    set difference [expr {$model - $flat}]
    set verdict ok
    if {abs($difference) > $tolerance_ps || $model < 0} {
      set verdict FAIL
      incr failures
    }
    puts $report [format "%-15s %-6s %10.1f %10.1f %9.1f %s" $name $check $flat $model $difference $verdict]
  }
}
puts $report "decoder clock latency [format %.1f $decoder_latency] ps; tolerance $tolerance_ps ps"
puts $report [expr {$failures ? "views trial $corner: FAIL, $failures of 8 over" : "views trial $corner: pass"}]
close $report
puts [read [open $trial_dir/trial_$corner.txt]]
exit [expr {$failures ? 1 : 0}]
