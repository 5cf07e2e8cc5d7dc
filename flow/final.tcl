source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/8_eco.odb
set final_dir $build_dir/final
file mkdir $final_dir

# FILL
# Plain fillers only. Decaps placed after routing can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/$design.v

# EXTRACTED TIMING
# The database and DEF are written first, because extraction drops the
# router's patches. The constraints are read again once the parasitics are
# in, so that the port budgets take the extracted mean clock arrival, and the
# parasitics once more after them, because a load set later is timed wrongly
# until they are.
read_corner_libs {SS FF}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/$design.spef
}
read_sdc $::env(SDC_FILE)
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/$design.spef
}
set report_stage final
set report_scenes {SS FF}
source [file join [file dirname [info script]] report.tcl]
