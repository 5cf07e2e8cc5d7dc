# Every endpoint that scan_en reaches in shift, at one corner, in the format
# of report_checks -format end.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {REPORT_CORNER REPORT_ODB REPORT_PARASITICS REPORT_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(REPORT_CORNER)
read_db $::env(REPORT_ODB)
read_corner_libs [list $corner]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
# A trial before routing takes the placement estimate, and says so.
if {$::env(REPORT_PARASITICS) eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(REPORT_PARASITICS)
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]

# REPORT
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set channel [open $::env(REPORT_OUT) w]
puts $channel "corner $corner delay $delay"
puts $channel "reference [format %.1f [mean_clock_arrival scan_clk $corner]]"
close $channel
report_checks -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 1 >> $::env(REPORT_OUT)
