source flow/settings.tcl
set_thread_count $threads

set odb_file $::env(IR_DROP_ODB)
set report_file $::env(IR_DROP_FILE)
if {![file exists $odb_file]} {
  puts "FAIL database $odb_file is missing"
  exit 1
}

# The specification's limit per rail, the supply at TT, and the power counted
# on each register file beyond its Liberty's own.
set drop_cap_pct 3.0
set supply 0.70
set sram_extra_w 0.002

# POWER AT TT
read_db $odb_file
suppress_message STA 1212
foreach lib [corner_libs TT [lsort -unique [concat $map_flavour $repair_flavours $clock_flavour]]] {
  read_liberty $lib
}
read_liberty $sram_lib
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# A rough workload: the data inputs toggle in a fifth of the cycles and the
# logic follows from them. The clocks run at their SDC periods.
set_power_activity -input -activity 0.2
tee -quiet -variable power_lines {report_power -digits 4}
set total_w 0.0
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_lines -> total_w
set total_w [expr {$total_w + 0.0}]

set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set name [$inst getName]
    report_power -instances [get_cells $name] -digits 6 > $report_file.instance
    set inst_lines [read [open $report_file.instance]]
    regexp -line {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+\s*$} [lindex [split [string trim $inst_lines] "\n"] end] -> own
    set_pdnsim_inst_power -inst $name -power [expr {$own + $sram_extra_w}]
    incr sram_count
  }
}

file delete $report_file.instance

# DROP PER RAIL
# Each rail is fed at its M8 straps, which are the block's supply pins.
set channel [open $report_file w]
puts $channel [format "Static IR drop at TT (%.2f V), power %.1f mW and %.0f mW more on each of %d register files" \
  $supply [expr {1000 * $total_w}] [expr {1000 * $sram_extra_w}] $sram_count]
set failures 0
foreach net [list $power_net $ground_net] {
  tee -quiet -variable lines [list analyze_power_grid -net $net -source_type STRAPS]
  set worst_drop ""
  regexp -line {Worstcase IR drop:\s+(\S+)\s*(\S*)} $lines -> worst_drop unit
  set worst_drop [expr {$worst_drop + 0.0}]
  if {$worst_drop eq ""} {
    puts $channel "$net: no result from analyze_power_grid"
    incr failures
    continue
  }
  set volts [expr {$unit eq "mV" ? $worst_drop / 1000.0 : $unit eq "uV" ? $worst_drop / 1e6 : $worst_drop}]
  set percent [expr {100.0 * $volts / $supply}]
  set verdict [expr {$percent <= $drop_cap_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $channel [format "%-4s worst drop %6.2f mV, %5.2f%% against %.1f%%  %s" $net [expr {1000 * $volts}] $percent $drop_cap_pct $verdict]
}
close $channel
puts [read [open $report_file]]
if {$failures > 0} {
  exit 1
}
