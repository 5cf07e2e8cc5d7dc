source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/5_place.odb
read_corner_libs {SS FF}
source $platform_dir/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# clock tree uses.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# CONSTRAINTS
# The tree is built from the functional constraints. The capture mode puts
# two generated clocks on each controller output, which the tree builder
# refuses (CTS-0114).
read_sdc $::env(SDC_FILE)

# CLOCK ROOTS
source scripts/place_clock_roots.tcl
source scripts/clone_clock_gates.tcl

# CLOCK PORT BUFFERS
# Each clock port gets a buffer beside its pin, so that the controllers'
# own registers sit behind a cell of the tree and not on the port.
set port_buffer_scope clock
source scripts/port_buffers.tcl

# SCAN CLOCK
# The port buffer of scan_clk would drive the scan gates of all three
# controllers, and the rx controller lies 90 um from the core one. Each group
# of sinks gets a buffer of its own, at the middle of the group.
set block [ord::get_db_block]
set scan_clock_net [[[$block findInst u_occ_rx.double_pulse_reg] findITerm CLK] getNet]
foreach {controller group} {rx {u_occ_rx} core {u_occ_core u_occ_cfg}} {
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$scan_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $group [lindex [split [$inst getName] .] 0]] >= 0} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $pins] == 0} {
    error "scan_clk reaches no cell of $group"
  }
  insert_buffer -net [get_nets [$scan_clock_net getName]] -load_pins [get_pins $pins] -buffer_cell $port_clock_buffer \
    -buffer_name scan_clock_buffer_$controller -net_name scan_clock_net_$controller
  # insert_buffer appends a number to the name: the buffer drives the sinks' new net.
  lassign [split [lindex $pins 0] /] sink_name sink_pin
  set buffer [[[[[$block findInst $sink_name] findITerm $sink_pin] getNet] getFirstOutput] getInst]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts "Scan clock buffer [$buffer getName] for $controller at $x $y, [llength $pins] pins"
}

# Controllers and the divider take SLVT cells, so that their delay counts
# little against the insertion caps. Each switch drives a whole tree. The
# gates in the tree take SLVT too, like the buffers beside them, so that gated
# and free branches keep their balance from corner to corner.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(u_occ_\w+\.u_(fast_gate|scan_gate)|u_cfg_div\.u_gate)\.} $name]} {
    replace_cell $name ICGx4_ASAP7_75t_SL
  } elseif {[regexp {^u_occ_\w+\.u_mux\.} $name]} {
    replace_cell $name OR2x6_ASAP7_75t_SL
  } elseif {[string match ICG* $master]} {
    replace_cell $name $tree_clock_gate
  }
}
detailed_placement
global_connect

# TREE ROOTS
# Trees are built below each controller and below any clock gate that drives
# more than a leaf. The port nets and the divider's output only join cells of
# the controllers, which need no tree of their own.
set block [ord::get_db_block]
set tree_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_occ_\w+\.u_mux\.} $name]} {
    lappend tree_nets [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* $master] && ![regexp {^(u_occ_|u_cfg_div\.)} $name]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > $clock_gate_fanout + 1} {
      lappend tree_nets $net
    }
  }
}
puts "Clock tree roots: [llength $tree_nets] nets"

# TREE
set_dont_use [concat $dont_use *_SL]
unset_dont_use $clock_buffers
unset_dont_use $clock_root_buffer
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -clk_nets [lmap net $tree_nets {$net getName}]
set_dont_use $clock_buffers
set_dont_use $clock_root_buffer
source scripts/forward_cfg_clock.tcl
write_db $build_dir/6_1_tree.odb

# TIMING AFTER THE TREE
# Port budgets count from the mean register clock arrival, which exists only
# once the tree does, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup

# REPAIR AT BOTH CORNERS
# Setup is repaired against SS and hold against SS and FF together, with a
# margin on hold for the change from estimated to extracted wires.
if {[info exists ::env(STOP_AFTER_TREE)]} { exit }
# The test pins are constant under case analysis, so repair would see no slew
# on their nets, and the clock gates split above added loads to scan_en.
# The analysis is lifted for the electrical repair and set again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $test_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

repair_hold

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/6_cts.odb

estimate_parasitics -placement
set report_stage cts
set report_scenes {SS FF}
source [file join [file dirname [info script]] report.tcl]
