source flow/settings.tcl
set_thread_count $threads

set odb_file $::env(CLOCK_REPORT_ODB)
set corner $::env(CLOCK_REPORT_CORNER)
set report_file $::env(CLOCK_REPORT_FILE)
if {![file exists $odb_file]} {
  puts "FAIL database $odb_file is missing"
  exit 1
}
if {$corner ni {SS TT FF}} {
  puts "FAIL corner $corner is none of SS, TT, FF"
  exit 1
}

# The specification's caps, in ps, and the SLVT share in percent.
set insertion_caps [dict create rx_clk 350 core_clk 350 cfg_clk 420]
set skew_cap 80
set slvt_cap 35

# ONE CORNER
# Each corner is measured in a session of its own, because with several
# corners loaded a generated clock takes the slow latency up to its source.
read_db $odb_file
suppress_message STA 1212
foreach lib [corner_libs $corner [lsort -unique [concat $map_flavour $repair_flavours $clock_flavour]]] {
  read_liberty $lib
}
read_liberty $sram_lib
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# A routed database is extracted, a placed one estimated. After extraction
# the constraints are read again for the extracted mean clock arrival, and
# the parasitics after them, which a later load needs.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file [file rootname $report_file].spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
  read_spef $spef_file
  read_sdc $::env(SDC_FILE)
  read_spef $spef_file
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SLACK AT THIS CORNER
# One corner a session, as sign-off times it, so that the forwarded clock
# keeps its own corner's latency.
set report_stage [file rootname [file tail $report_file]]
set report_corner $corner
source flow/report.tcl

# Latency is measured without the OCV derates of the constraints.
unset_timing_derate
report_worst_slack -max > /dev/null

# The stages from a register clock pin back to the clock port: each cell's
# name, cell, input arrival and output arrival.
proc clock_stages {pin} {
  set stages {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set input ""
    set input_arrival -1e30
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $candidate clocks]] == 0} {
        continue
      }
      set arrival [get_property $candidate arrival_max_rise]
      if {$arrival ne "" && $arrival > $input_arrival} {
        set input $candidate
        set input_arrival $arrival
      }
    }
    if {$input eq ""} {
      break
    }
    set stages [linsert $stages 0 [list [get_full_name $inst] [get_property $inst ref_name] \
      $input_arrival [get_property $driver arrival_max_rise]]]
    set pin $input
  }
  return $stages
}

# DOMAINS
# The cfg registers are also reached by core_clk, their master, so a register
# belongs to the first of these clocks that reaches it. The controllers' and
# the divider's own registers sit on the port side of the clock switch and
# time only each other, so they take no part in the tree's skew.
set channel [open $report_file w]
puts $channel "Clock tree at $corner, parasitics $parasitics, no OCV derate: [file tail $odb_file]"
puts $channel ""
puts $channel [format "%-10s %8s %14s %14s %10s %10s" clock sinks "insertion ps" "earliest ps" "skew ps" verdict]
set failures {}
set worst_pins [dict create]
set taken [dict create]
foreach clock {cfg_clk rx_clk core_clk} {
  set cap [dict get $insertion_caps $clock]
  set latest -1e30
  set earliest 1e30
  set sinks 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {[dict exists $taken $name] || [regexp {^(u_occ_|u_cfg_div\.)} $name]} {
      continue
    }
    dict set taken $name 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    incr sinks
    if {$arrival > $latest} {
      set latest $arrival
      dict set worst_pins $clock $pin
    }
    set earliest [expr {min($earliest, $arrival)}]
  }
  if {$sinks == 0} {
    lappend failures "$clock reaches no register"
    puts $channel [format "%-10s %8d %14s %14s %10s %10s" $clock 0 - - - FAIL]
    continue
  }
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$latest > $cap} {
    lappend failures [format "%s insertion %.1f ps over %d" $clock $latest $cap]
    set verdict FAIL
  }
  if {$skew > $skew_cap} {
    lappend failures [format "%s skew %.1f ps over %d" $clock $skew $skew_cap]
    set verdict FAIL
  }
  puts $channel [format "%-10s %8d %14.1f %14.1f %10.1f %10s" $clock $sinks $latest $earliest $skew $verdict]
}

# CELLS
set dbu [$block getDbUnitsPerMicron]
set total 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set share [expr {100.0 * $slvt / $total}]
puts $channel ""
puts $channel [format "cells %d, SLVT %d (%.1f%%, cap %d%%), utilization %.1f%% (cells, taps and SRAMs)" \
  $total $slvt $share $slvt_cap $utilization]
if {$share > $slvt_cap} {
  lappend failures [format "SLVT share %.1f%% over %d%%" $share $slvt_cap]
}

# INSERTION STAGES
dict for {clock pin} $worst_pins {
  puts $channel ""
  puts $channel "Worst insertion path of $clock, to [get_full_name $pin]"
  puts $channel [format "  %-56s %-24s %9s %9s %9s" instance cell "wire ps" "cell ps" "at ps"]
  set previous 0.0
  foreach stage [clock_stages $pin] {
    lassign $stage name cell input output
    puts $channel [format "  %-56s %-24s %9.1f %9.1f %9.1f" $name $cell \
      [expr {$input - $previous}] [expr {$output - $input}] $output]
    set previous $output
  }
  set arrival [get_property $pin arrival_max_rise]
  puts $channel [format "  %-56s %-24s %9.1f %9s %9.1f" [get_full_name $pin] sink \
    [expr {$arrival - $previous}] "" $arrival]
}

# RX TRUNK
# The rx controller sits at the east end of the lane row, and distribution
# must start at the row's middle. Every load of the controller's output net
# must be a tree buffer within a tenth of the row's length of the middle of
# the SRAM row.
set row_left 1e30
set row_right -1e30
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq [[ord::get_db] findMaster $sram_master]} {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin])}]
    set row_right [expr {max($row_right, [[$inst getBBox] xMax])}]
  }
}
set trunk [[[$block findInst u_occ_rx.u_mux.u_cell] findITerm Y] getNet]
set row_middle [expr {($row_left + $row_right) / 2.0 / $dbu}]
set band [expr {($row_right - $row_left) / 10.0 / $dbu}]
set rule [$trunk getNonDefaultRule]
set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
set length "not routed"
if {[$trunk getWire] ne "NULL"} {
  # Wire decoder codes: 0 to 3 start a path, 4 and 5 are points, 12 ends.
  set decoder [odb::dbWireDecoder]
  $decoder begin [$trunk getWire]
  set lengths [dict create]
  set last {}
  while {[set code [$decoder next]] != 12} {
    if {$code <= 3} {
      set last {}
    } elseif {$code <= 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  set length "routed [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]}] {, }] um"
}
puts $channel ""
puts $channel [format "rx trunk %s: lane row middle at x %.1f um, non-default rule %s, %s" \
  [$trunk getName] $row_middle $rule_name $length]
set loads [lmap iterm [$trunk getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
if {[llength $loads] == 0 || [llength $loads] > 4} {
  lappend failures "rx trunk drives [llength $loads] pins, not the roots of a tree"
  set loads {}
}
foreach iterm $loads {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set offset [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu - $row_middle}]
  set verdict pass
  if {[lsearch -exact [concat $clock_buffers $clock_root_buffer] $master] < 0 || abs($offset) > $band} {
    lappend failures [format "rx trunk load %s (%s) %.1f um from the row middle" [$inst getName] $master $offset]
    set verdict FAIL
  }
  puts $channel [format "  %-40s %-22s x %7.1f y %6.1f um, %+6.1f um from the middle %s" \
    [$inst getName] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $offset $verdict]
}
if {$row_left > $row_right} {
  lappend failures "no SRAM row was found"
}
if {$rule eq "NULL"} {
  lappend failures "rx trunk has no non-default rule"
}

puts $channel ""
if {[llength $failures] > 0} {
  puts $channel "clock_report $corner: FAIL: [join $failures {; }]"
} else {
  puts $channel "clock_report $corner: all targets met"
}
close $channel
puts [read [open $report_file]]
if {[llength $failures] > 0} {
  exit 1
}
