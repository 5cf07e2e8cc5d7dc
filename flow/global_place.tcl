source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/3_pdn.odb
read_slow_libs
source $platform_dir/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# clock tree uses.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SCAN FLOPS AND CLOCK GATES
source scripts/scan_swap.tcl
source scripts/clock_gate_scan_enable.tcl

# CONSTRAINTS
# A name in the SDC that matches nothing, and an endpoint without a
# constraint, stop the flow.
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
puts $sdc_messages
if {[regexp -line {^.*(not found|matches nothing|no matches).*$} $sdc_messages line]} {
  error "constraint matches nothing: $line"
}
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early [expr {1.0 - $sram_derate}] [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -late [expr {1.0 + $sram_derate}] [get_lib_cells */$sram_master]

tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
puts $setup_messages

# A forwarded clock's own output port is listed as an unconstrained endpoint,
# although it carries a clock and no data. Every other line stops the flow.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set remaining {}
set in_endpoints 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set in_endpoints 1
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$in_endpoints && [regexp {^\s} $line] && [lsearch -exact $clock_ports $name] >= 0 \
      && [llength [get_ports -quiet $name]] == 1} {
    continue
  }
  set in_endpoints [expr {$in_endpoints && [regexp {^\s} $line]}]
  lappend remaining $line
}
if {[llength $remaining] > 0} {
  error "check_setup is not clean: [join $remaining {; }]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by location once the flops have their places.
source scripts/scan_stitch.tcl
global_connect
write_db $build_dir/4_global_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
