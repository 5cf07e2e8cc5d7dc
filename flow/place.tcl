source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/4_global_place.odb
read_slow_libs
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

read_sdc $::env(SDC_FILE)
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
set_timing_derate -cell_delay -early [expr {1.0 - $sram_derate}] [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -late [expr {1.0 + $sram_derate}] [get_lib_cells */$sram_master]

# PORT BUFFERS
# Every data port gets a buffer of its own next to its pin, so that the
# driver or load outside sees one known cell. buffer_ports skips the inputs
# under case analysis (scan_en and test_mode) and the clock ports: the first
# are buffered by name here, the clocks beside their controllers with the
# clock tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffer_scope data
source scripts/port_buffers.tcl
source scripts/scan_enable_delay.tcl

# cfg_clk_out is a forwarded clock. Its buffer comes with the clock tree
# (scripts/forward_cfg_clock.tcl), fed from a leaf of the cfg tree, so the
# one that buffer_ports put on it is taken out again.
set block [ord::get_db_block]
set port [$block findBTerm cfg_clk_out]
set port_net [$port getNet]
set buffer [[$port_net getFirstOutput] getInst]
if {[[$buffer getMaster] getName] ne $port_buffer} {
  error "cfg_clk_out is driven by [$buffer getName], not by a port buffer"
}
set mux_net [[$buffer findITerm A] getNet]
odb::dbInst_destroy $buffer
$port disconnect
$port connect $mux_net
odb::dbNet_destroy $port_net
if {[[[$mux_net getFirstOutput] getInst] getName] ne "u_occ_cfg.u_mux.u_cell"} {
  error "cfg_clk_out is not driven by the cfg controller after its port buffer was removed"
}

# REPAIR
# The mission-mode SDC holds scan_en and test_mode constant, and the repair
# skips constant nets, so the scan enable tree would stay one net on
# thousands of pins. They are released for the electrical repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 1.0 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 1.0 [lindex $tie_hi 0]/[lindex $tie_hi 1]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
# The legalizer takes the channels' partial blockages as hard ones and cannot
# move the capture registers at a channel's south end 28 um out of it. They
# have done their work in global placement, so they are removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
