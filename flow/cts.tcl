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
repair_design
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
