# DESIGN
set design bantayan_dsk
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set threads 8

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_master fakeregfile_64x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set site asap7sc7p5t

# Flavours by their suffix on cell names (L, R, SL). LVT is the base for
# mapping and registers; repair may also use the others listed here.
set map_flavour L
set repair_flavours {L}
set clock_flavour SL

proc corner_libs {corner flavours} {
  set letters [dict create SS SS TT TT FF FF]
  set vt [dict create L LVT R RVT SL SLVT]
  set libs {}
  foreach flavour $flavours {
    set name [dict get $vt $flavour]
    set c [dict get $letters $corner]
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${name}_${c}_nldm_${date}.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${name}_${c}_nldm_220123.lib
  }
  return $libs
}

proc cell_lefs {flavours} {
  set lefs {}
  foreach flavour $flavours {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $lefs
}

# SYNTHESIS
set core_period_ps 1000
# DFFHQx4 has no scan twin; scan flops and clock gates are placed by the flow
# only; the x1p/xp sizes are barred by the platform for pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_min_flops 8
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set assign_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
# At 53% the cells of the design with the bit order setting give a core of
# 172.9 x 78.8 um and a die of 14,738 um2, over the limit of 14,700. The
# outline is therefore drawn at 53.2%, which gives 14,686 um2.
set target_utilization 0.532
set aspect_ratio 2.2
# 2.16 um is 8 rows and 45 M4 pitches, so the core's south edge puts the
# SRAMs' M4 pins on track when they sit flush on it.
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set sram_count 11
# Channel between a facing pair: the two SRAMs' interface registers (78 in
# and 64 out each, 104 um2 as scan flops) and about five hold buffers an
# input (57 um2) fill the 8.4 um of rows left beside the 1 um halos to about
# 68%. A wider channel leaves too little of the south edge for the outputs.
set channel_width 10.368
set sram_halo_x 1.0
set sram_halo_y 1.08
set channel_density 0.6
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER GRID
set power_net VDD
set ground_net VSS
set grid_top_layer M8

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
# Clock nets above the leaves route on M6 and M7 with the tree's non-default
# rule, among them the rx trunk from the controller at the east end to the
# root buffers at the middle of the lane row. On M4 and M5 the rx tree took
# 19 ps more insertion and 4 ps more skew at SS (global route of r08's tree).
set min_clock_routing_layer M6

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_L
set port_clock_buffer BUFx12_ASAP7_75t_SL

# SCAN ENABLE DELAY
# Eight delay cells give about 240 ps at FF and 420 ps at SS, against scan
# clock insertion of 175 to 220 ps at FF and 250 to 300 ps at SS.
set scan_enable_delay_cell HB4xp67_ASAP7_75t_L
set scan_enable_delay_cells 8

# PLACEMENT
set place_density 0.60
set setup_derate 0.05
set sram_derate 0.10

# CLOCK TREE
# SLVT buffers for the tree and the controllers' output cells, to keep the
# insertion from the pins within the caps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_sink_cluster 20
set clock_sink_diameter 40
# A split gate (ICGx5) drove 20 flops at 67 ps of slew at TT, against the
# 60 ps limit (run r06): 16 leave it about a fifth less load.
set clock_gate_fanout 16
set tree_clock_gate ICGx5_ASAP7_75t_SL
set clock_forward_buffer BUFx8_ASAP7_75t_SL
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Slew margin, in percent, of the electrical repair that sees the test pins
# free. Routed, the scan enable's branches came out 17 to 20% slower than
# the estimate (0.374 ns against 0.32 in r06; 0.307 ns against a 0.256 ns
# aim in r08), so the repair aims 30% below the limit.
set test_slew_margin 30

# ROUTING
set routing_adjustment 0.25
# Every flavour in use needs its own fillers, since the filler beside a cell
# must carry the same implant.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules $platform_dir/rcx_patterns.rules

# LIBRARIES FOR OPENROAD
proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs [lsort -unique [concat $::map_flavour $::repair_flavours $::clock_flavour]]] {
    read_lef $lef
  }
  read_lef $::sram_lef
}

proc read_slow_libs {} {
  # The kit's Liberty has timing groups on output pins, which are ignored.
  suppress_message STA 1212
  foreach lib [corner_libs SS [lsort -unique [concat $::map_flavour $::repair_flavours]]] {
    read_liberty $lib
  }
  read_liberty $::sram_lib
}

# Slow and fast corners in one session, for the repairs after the clock tree.
# The register files have one typical view, used at every corner.
proc read_corner_libs {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner [lsort -unique [concat $::map_flavour $::repair_flavours $::clock_flavour]]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
  }
}

# Hold repair at both corners. With both corners in one session the
# forwarded clock takes the latency of the other corner (a slow strobe against
# fast data, and the reverse), so hold on the AXI4-Lite ports reads up to
# 95 ps wrong here. Those ports are judged one corner at a time in the timing
# reports instead. The delay cells are barred from mapping for pin access, but
# each gives 55 ps at SS for the area of one and a half small buffers.
proc repair_hold {} {
  set axi_inputs [get_ports s_axi_* -filter "direction == input"]
  set axi_outputs [get_ports s_axi_* -filter "direction == output"]
  set_false_path -hold -from $axi_inputs
  set_false_path -hold -to $axi_outputs
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_cells
  unset_path_exceptions -hold -from $axi_inputs
  unset_path_exceptions -hold -to $axi_outputs
}
