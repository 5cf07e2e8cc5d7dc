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
# The top applies its own OCV, so the model carries none.
if {$kind eq "model"} {
  unset_timing_derate
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
}

# ABSTRACT
if {$kind eq "model" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
