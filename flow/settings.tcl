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
set target_utilization 0.53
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

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5

# PLACEMENT
set place_density 0.60
set setup_derate 0.05
set sram_derate 0.10

# LIBRARIES FOR OPENROAD
proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs [lsort -unique [concat $::map_flavour $::repair_flavours]]] {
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
