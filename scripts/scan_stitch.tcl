set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set chain_domains {0 rx 1 rx 2 rx 3 rx 4 rx 5 rx 6 rx 7 rx 8 rx 9 rx 10 core 11 core 12 core 13 core 14 core 15 cfg}
set controller_domains {u_occ_rx rx u_occ_core core u_occ_cfg cfg}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm GCLK] eq "NULL"}]
}

# Follows a clock net back through buffers, inverters and clock gates to the
# net where the clock starts: a port or a controller's clock switch.
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::scan_clock_roots $start]} {
    return [dict get $::scan_clock_roots $start]
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm GCLK]
    if {$gate_clock ne "NULL" && [$gate_clock getNet] eq $net} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [$inst isSequential]} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  dict set ::scan_clock_roots $start $net
  return $net
}
set scan_clock_roots [dict create]

# Domain of a register: the controller whose output clocks it, or none.
proc register_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [[clock_root $net] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set controller [lindex [split [[$driver getInst] getName] .] 0]
  if {![dict exists $::controller_domains $controller]} {
    return ""
  }
  return [dict get $::controller_domains $controller]
}

# Whether a register takes data from another domain within a few gates of its
# D pin, as the first stage of a synchronizer does.
proc takes_crossing {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        continue
      }
      if {[is_register $source]} {
        if {[register_domain $source] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN HEADS
# Each controller's control bit takes its scan input through its own mux, so
# the register is found by following the port forward to the first register.
set heads [dict create]
dict for {chain domain} $chain_domains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on scan_in\[$chain\]"
  }
  set nets [list [$port getNet]]
  set found {}
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] > 1} {
    error "scan_in\[$chain\] reaches [llength $found] registers"
  }
  if {[llength $found] == 1} {
    dict set heads $chain [lindex $found 0]
  }
}
puts "Scan stitch: control bits heading chains [lsort -integer [dict keys $heads]]"

# FLOPS BY DOMAIN
# The controllers' own registers and the divider's run on clocks ahead of the
# controllers, so they have no domain here. The reset synchronizers are left
# out by name.
set head_names {}
dict for {chain head} $heads {
  lappend head_names [$head getName]
}
set domain_flops [dict create rx {} core {} cfg {}]
set off_chain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || ![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set domain [register_domain $inst]
  if {$domain eq "" || [string match u_rst_* $name] || $name in $head_names} {
    lappend off_chain $inst
    continue
  }
  dict lappend domain_flops $domain $inst
}

# SCAN PINS OFF THE CHAINS
# Tie SE and SI low on every scan flop off the chains, each by a tie cell of
# its own, so that it keeps its function in shift. The control bits are loaded
# through their own mux and are tied as well.
set tie_master [$db findMaster [lindex $tie_lo 0]]
foreach inst $off_chain {
  set name [$inst getName]
  set tie [odb::dbInst_create $block $tie_master "${name}_scan_tie"]
  set net [odb::dbNet_create $block "${name}_scan_low"]
  [$tie findITerm [lindex $tie_lo 1]] connect $net
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
}
global_connect
puts "Scan stitch: [llength $off_chain] scan flops off the chains with SE tied low"

# ORDER
# Each domain's flops are ordered along a serpentine of horizontal bands over
# their bounding box, starting at the corner nearest the control bit, and the
# serpentine is cut into chains of equal length.
set chains [dict create]
foreach domain {rx core cfg} {
  set flops [dict get $domain_flops $domain]
  set numbers {}
  dict for {chain chain_domain} $chain_domains {
    if {$chain_domain eq $domain} {
      lappend numbers $chain
    }
  }
  set first [lindex $numbers 0]
  if {![dict exists $heads $first]} {
    error "no control bit heads chain $first"
  }
  set head [dict get $heads $first]

  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  lassign [location $head] head_x head_y
  set from_right [expr {$head_x - $x_min > $x_max - $head_x}]
  set from_top [expr {$head_y - $y_min > $y_max - $head_y}]

  # Bands about sqrt(3 / density) high make the steps along and across a band
  # about equal.
  set area [expr {double($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height)}]
  set band_height [expr {max($row_height, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set across [expr {$from_right ? $x_max - $x : $x - $x_min}]
    set up [expr {$from_top ? $y_max - $y : $y - $y_min}]
    set band [expr {int($up / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$across : $across}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set total [expr {[llength $ordered] + 1}]
  set count [llength $numbers]
  set start 0
  set index 0
  foreach chain $numbers {
    set length [expr {$total / $count + ($index < $total % $count)}]
    incr index
    if {$chain == $first} {
      set members [concat [list $head] [lrange $ordered $start [expr {$start + $length - 2}]]]
      incr start [expr {$length - 1}]
    } else {
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
    }
    dict set chains $chain $members
  }
}

# CHAIN ENDS
# A chain ending on the first stage of a synchronizer would send that stage to
# scan_out as well, so the nearest earlier flop that takes no crossing is
# moved to the end.
set crossing_count 0
dict for {chain members} $chains {
  set domain [dict get $chain_domains $chain]
  set last [expr {[llength $members] - 1}]
  set moved 0
  for {set position $last} {$position > 0} {incr position -1} {
    if {![takes_crossing [lindex $members $position] $domain]} {
      break
    }
    set moved 1
  }
  if {$position == 0} {
    error "chain $chain has no flop outside a synchronizer to end on"
  }
  if {$moved} {
    set end [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $end]]
    dict set chains $chain $members
    incr crossing_count
  }
}
puts "Scan stitch: $crossing_count chain ends moved off a synchronizer's first stage"

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

dict for {chain members} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    if {[$inst getName] ni $head_names} {
      set iterm [$inst findITerm SI]
      $iterm disconnect
      $iterm connect $previous
    }
    set previous [output_net $inst]
  }

  # scan_out is tied low through a buffer until now. The buffer stays as the
  # port's driver.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set buffer [$driver getInst]
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set tie_net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  set tie [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not a tied buffer"
  }
  [lindex $inputs 0] disconnect
  [lindex $inputs 0] connect $previous
}

# CHECKS
foreach domain {rx core cfg} {
  set lengths {}
  set stitched 0
  dict for {chain members} $chains {
    if {[dict get $chain_domains $chain] eq $domain} {
      lappend lengths [llength $members]
      incr stitched [llength $members]
    }
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "$domain chains are not balanced: $lengths"
  }
  if {$stitched != [llength [dict get $domain_flops $domain]] + 1} {
    error "$domain chains hold $stitched flops for [llength [dict get $domain_flops $domain]] and a control bit"
  }
}
dict for {chain members} $chains {
  if {[takes_crossing [lindex $members end] [dict get $chain_domains $chain]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
}

# DESCRIPTION AND REPORT
file mkdir $build_dir/reports
set description [open $build_dir/scan_chains.txt w]
set lines [list [format "%-6s %-6s %7s %11s  %s" chain domain length "wire (um)" "last flop"]]
dict for {chain members} $chains {
  set domain [dict get $chain_domains $chain]
  puts $description "chain $chain $domain [llength $members]"
  set wire 0
  set previous {}
  foreach inst $members {
    puts $description [string map {\\ {}} [$inst getName]]
    set here [location $inst]
    if {$previous ne {}} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  set last [string map {\\ {}} [[lindex $members end] getName]]
  lappend lines [format "%-6s %-6s %7d %11.0f  %s" $chain $domain [llength $members] [expr {double($wire) / $dbu}] $last]
}
close $description
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [join $lines "\n"]
close $report
puts "Scan stitch: [dict size $chains] chains, description in $build_dir/scan_chains.txt"
puts [join $lines "\n"]
