source flow/settings.tcl
set_thread_count 2

set corner $::env(OCC_CORNER)
set final_dir $::env(OCC_FINAL_DIR)
set sdf_file $::env(OCC_SDF)

# ONE CORNER
read_db $final_dir/$design.odb
suppress_message STA 1212
foreach lib [corner_libs $corner [lsort -unique [concat $map_flavour $repair_flavours $clock_flavour]]] {
  read_liberty $lib
}
read_liberty $sram_lib

# PARASITICS AND CONSTRAINTS
# The final stage's extraction, with the flow's rules. The constraints give the ports' driving
# cells and loads. Their case analysis leaves the written delays unchanged, and in func mode
# each controller output carries its fast clock alone.
set ::clock_tree_built 1
read_spef $final_dir/$design.spef
read_sdc constraints/func.sdc
read_spef $final_dir/$design.spef

# The simulation takes the corner's own delays, without the OCV derates.
unset_timing_derate
write_sdf -include_typ -no_timestamp -digits 4 $sdf_file

# ARRIVAL AT THE CONTROLLER OUTPUTS
# The simulation must see the same delay from the port clock's rise.
set property [dict get {max arrival_max_rise min arrival_min_rise} $::env(OCC_COLUMN)]
foreach {domain pin} {rx u_occ_rx.u_mux.u_cell/Y core u_occ_core.u_mux.u_cell/Y cfg u_occ_cfg.u_mux.u_cell/Y} {
  puts [format "arrival %s %.3f" $domain [get_property [get_pins $pin] $property]]
}
