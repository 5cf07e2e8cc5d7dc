source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set final_dir $build_dir/final
set views_dir $build_dir/views
set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $views_dir

# ONE CORNER
# Each timing view is written in a session of its own. With several corners
# loaded, a fast view takes the slow corner's clock-to-output and hides hold
# misses at the top.
read_db $final_dir/$design.odb
suppress_message STA 1212
foreach lib [corner_libs $corner [lsort -unique [concat $map_flavour $repair_flavours $clock_flavour]]] {
  read_liberty $lib
}
read_liberty $sram_lib
source $platform_dir/setRC.tcl

# CONSTRAINTS
# For the timing model the ports' driving cell is left out, since the model
# would count it into every arc from an input, and the top drives the ports
# itself. The constraints and parasitics are read twice, as in the final
# stage, so that the port budgets take the extracted mean clock arrival and
# the loads are timed. For the constraints alone, one read after the
# parasitics gives the same budgets, and reading capture mode twice stops
# OpenSTA with a segmentation fault.
if {$kind eq "model"} {
  rename set_driving_cell set_driving_cell_of_sta
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
if {$kind eq "model"} {
  read_sdc constraints/$mode.sdc
  read_spef $final_dir/$design.spef
  read_sdc constraints/$mode.sdc
  read_spef $final_dir/$design.spef
} else {
  read_spef $final_dir/$design.spef
  read_sdc constraints/$mode.sdc
}

# CONSTRAINTS FOR THE TOP
if {$kind eq "sdc"} {
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
}

# TIMING MODEL
# The top applies its own OCV, so the model carries none. The model writer
# ties an arc only to a clock defined on a block port, so the AXI4-Lite pins,
# timed on the divided clock, would get no arcs and cfg_clk_out one to
# itself. Without the two divided clocks, core_clk reaches the register clock
# and cfg_clk_out through the divider's gate, and the top declares the
# division (constraints/top/model_top.sdc).
if {$kind eq "model"} {
  unset_timing_derate
  delete_generated_clock [get_clocks {cfg_clk cfg_clk_out}]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
}

# ABSTRACT
if {$kind eq "model" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
