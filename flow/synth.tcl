yosys -import
source [file join [file dirname [info script]] settings.tcl]

set map_libs [corner_libs SS $map_flavour]
set seq_lib [lindex $map_libs end]
set netlist $build_dir/1_synth.v
set stat_report $build_dir/reports/synth_stat.txt
set cell_report $build_dir/reports/synth_cells.txt
file mkdir $build_dir/reports

# CELLS AS BLACK BOXES
foreach lib $map_libs {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

# READ
set slang_args [list --top $design]
foreach dir [split [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : ""}]] {
  if {$dir ne ""} { lappend slang_args -I $dir }
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -run :fine
synth -top $design -flatten -noabc -run fine:check

# Registers take the name of the net they drive, so that equivalence and the
# scan scripts can find them by their RTL names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# CLOCK GATES
# SE is tied low here and joined to scan_en after placement.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# FLIP-FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# LOGIC
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $assign_buffer 0]"
puts $channel "set_load 3.898"
close $channel
abc -D $core_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# NETLIST CLEAN-UP
setundef -zero
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
splitnets
opt_clean -purge
insbuf -buf {*}$assign_buffer
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist

# CELL COUNT
tee -q -o $stat_report stat -liberty $seq_lib {*}$liberty_args -liberty $sram_lib

set total 0
set buffers 0
set counts {}
set channel [open $stat_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeregfile_\S+)\s*$} $line -> count cell]} {
    lappend counts $cell $count
    incr total $count
    if {[string match BUF* $cell]} {
      incr buffers $count
    }
  }
  regexp {Chip area for module .*: ([0-9.]+)} $line -> chip_area
}
close $channel

set channel [open $cell_report w]
foreach {cell count} $counts {
  puts $channel [format "%-28s %8d" $cell $count]
}
puts $channel [format "%-28s %8d" total $total]
puts $channel [format "%-28s %8d" "total without buffers" [expr {$total - $buffers}]]
puts $channel [format "%-28s %8.1f" "area um2" $chip_area]
close $channel
