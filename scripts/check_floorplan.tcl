source flow/settings.tcl
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL database $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok what} {
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE
judge [expr {abs($core_width / $core_height - $aspect_ratio) <= 0.1}] \
  [format "core %.2f x %.2f um, aspect %.2f against %.1f, long edge south" $core_width $core_height \
    [expr {$core_width / $core_height}] $aspect_ratio]

set swapped 0
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDF* [$master getName]]} {
    set swapped 1
  }
}
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
# Utilization is judged on the floorplan, before the scan swap grows it.
if {!$swapped} {
  judge [expr {abs($utilization - $target_utilization) <= 0.015}] \
    [format "utilization at floorplan %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# SRAM ROW
set by_lane [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {^u_rx\.g_lane\\?\[(\d+)\\?\]\.u_line\.u_sram\.u_mem$} $name -> lane]} {
    dict set by_lane $lane $inst
  } elseif {$name eq "u_rx.u_dsk_line.u_sram.u_mem"} {
    dict set by_lane [expr {$sram_count - 1}] $inst
  } else {
    judge 0 "macro $name is a lane SRAM"
  }
}
judge [expr {[dict size $by_lane] == $sram_count && [llength $srams] == $sram_count}] \
  "[dict size $by_lane] lane SRAMs of $sram_count"

set previous_east -1
set channels {}
set faults [dict create orientation {} south {} core {} order {} fixed {} track {} backs {} channel {}]
for {set lane 0} {$lane < $sram_count} {incr lane} {
  if {![dict exists $by_lane $lane]} {
    continue
  }
  set inst [dict get $by_lane $lane]
  set box [$inst getBBox]
  set expected [expr {$lane % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} { dict lappend faults orientation $lane }
  if {[$box yMin] != [$core yMin]} { dict lappend faults south $lane }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    dict lappend faults core $lane
  }
  if {[$box xMin] < $previous_east} { dict lappend faults order $lane }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { dict lappend faults fixed $lane }
  # Signal pins sit 0.108 um above the origin, M4 tracks on 0.012 + 0.048 n.
  if {([$box yMin] + round(0.096 * $dbu)) % round(0.048 * $dbu) != 0} { dict lappend faults track $lane }
  if {$lane % 2 == 1} {
    if {[um [expr {[$box xMin] - $previous_east}]] < 2 * $sram_halo_x + 4.0} { dict lappend faults channel $lane }
    lappend channels [list $previous_east [$box xMin] [list [expr {$lane - 1}] $lane]]
  } elseif {$lane == $sram_count - 1} {
    lappend channels [list [$box xMax] [expr {[$box xMax] + round($channel_width * $dbu)}] [list $lane]]
  } elseif {$lane > 0 && [um [expr {[$box xMin] - $previous_east}]] >= $site_width} {
    dict lappend faults backs $lane
  }
  set previous_east [$box xMax]
}
judge [expr {[dict get $faults orientation] eq ""}] "SRAMs MY on even lanes and the deskew lane, R0 on odd lanes (wrong: [dict get $faults orientation])"
judge [expr {[dict get $faults south] eq ""}] "SRAMs flush with the south core edge (not: [dict get $faults south])"
judge [expr {[dict get $faults core] eq "" && [dict get $faults order] eq ""}] \
  "SRAMs inside the core, west to east in lane order, no overlap (wrong: [dict get $faults core] [dict get $faults order])"
judge [expr {[dict get $faults fixed] eq ""}] "SRAMs fixed (not: [dict get $faults fixed])"
judge [expr {[dict get $faults track] eq ""}] "SRAM pins on M4 tracks (not: [dict get $faults track])"
judge [expr {[dict get $faults channel] eq ""}] "facing pairs leave a channel for registers and hold buffers (too narrow at lanes: [dict get $faults channel])"
judge [expr {[dict get $faults backs] eq ""}] "pairs stand back to back (gap before lanes: [dict get $faults backs])"

# KEEP-OUTS
set violations 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $srams {
    set box [$inst getBBox]
    set halo_x [expr {round($sram_halo_x * $dbu) - 1}]
    set halo_y [expr {round($sram_halo_y * $dbu) - 1}]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
        && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      incr violations
    }
  }
}
judge [expr {$violations == 0}] "no row inside an SRAM halo ($violations found)"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
judge [expr {$partial >= [llength $channels]}] "partial placement blockages: $partial for [llength $channels] channels"

# PINS
proc pin_box {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  return [$term getBBox]
}

proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set south {}
for {set lane 0} {$lane < $sram_count - 1} {incr lane} {
  set south [concat $south [bus rx_lane$lane 15 0]]
}
set south [concat $south [bus rx_dsk 15 0] rx_clk [bus out_data 127 0] out_valid out_sof [bus out_mfas 7 0]]
set previous -1
set misplaced {}
foreach name $south {
  set box [pin_box $name]
  if {$box eq "" || [$box yMin] != [$die yMin] || [$box xMin] <= $previous} {
    lappend misplaced $name
  } else {
    set previous [$box xMin]
  }
}
judge [expr {[llength $misplaced] == 0}] "south pins in strip order ([llength $misplaced] out of place: [lrange $misplaced 0 3])"

set outside {}
foreach channel $channels {
  lassign $channel west east lanes
  foreach lane $lanes {
    set names [expr {$lane == $sram_count - 1 ? [bus rx_dsk 15 0] : [bus rx_lane$lane 15 0]}]
    foreach name $names {
      set box [pin_box $name]
      if {$box eq "" || [$box xMin] < $west || [$box xMax] > $east} {
        lappend outside $name
      }
    }
  }
}
judge [expr {[llength $outside] == 0}] "lane pins under their SRAM channel ([llength $outside] outside: [lrange $outside 0 3])"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set box [$term getBBox]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(s_axi_|cfg_clk_out|cfg_rst_n)} $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $middle}]
  } elseif {[regexp {^(scan_|test_mode|rx_rst_n)} $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $middle}]
  } elseif {$name in {core_clk core_rst_n}} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {$name in $south}]
  }
  if {!$ok} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "north and east pins on their edge and half ([llength $wrong] wrong: [lrange $wrong 0 3])"

# ROUTING LAYERS
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
judge [expr {$max_routing_layer eq "M7"}] "signal routing up to $max_routing_layer"
set high {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$term getName]
      }
    }
  }
}
judge [expr {[llength $high] == 0}] "signal pins on $max_routing_layer or below ([llength $high] above)"

# SCAN
if {$swapped} {
  set scan_enable [$block findNet scan_en]

  # Walks back from a net through buffers and inverters to the cell that
  # drives it.
  proc source_inst {net} {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  proc tied_low {iterm} {
    set driver [source_inst [$iterm getNet]]
    return [expr {$driver ne "" && [string match TIELO* [[$driver getMaster] getName]]}]
  }

  # Chains as the stitcher wrote them
  set chain_file [file join [file dirname $odb_file] scan_chains.txt]
  set chains [dict create]
  if {[file exists $chain_file]} {
    set handle [open $chain_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^chain (\d+) (\w+) (\d+)$} $line -> chain domain length]} {
        dict set chains $chain [list $domain $length {}]
      } elseif {[string trim $line] ne "" && [info exists chain]} {
        dict set chains $chain [list $domain $length [concat [lindex [dict get $chains $chain] 2] [list [string trim $line]]]]
      }
    }
    close $handle
  }
  judge [expr {[dict size $chains] == 16}] "sixteen scan chains in $chain_file ([dict size $chains] found)"

  set expected_domain [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    dict set expected_domain $chain [expr {$chain < 10 ? "rx" : ($chain < 15 ? "core" : "cfg")}]
  }
  set on_chain [dict create]
  set broken {}
  set lengths [dict create]
  dict for {chain entry} $chains {
    lassign $entry domain length members
    if {[dict exists $expected_domain $chain] && [dict get $expected_domain $chain] ne $domain} {
      lappend broken "chain $chain is $domain"
    }
    if {[llength $members] != $length} {
      lappend broken "chain $chain lists [llength $members] of $length"
    }
    dict lappend lengths $domain $length
    set previous ""
    foreach name $members {
      dict set on_chain $name $chain
      # The database keeps the brackets of bus registers escaped.
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        lappend broken "$name missing"
        break
      }
      if {$previous ne ""} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
          lappend broken "$name SE"
        }
        if {[source_inst [[$inst findITerm SI] getNet]] ne $previous} {
          lappend broken "$name SI"
        }
      }
      set previous $inst
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$previous ne "" && ($port eq "NULL" || [source_inst [$port getNet]] ne $previous)} {
      lappend broken "scan_out\[$chain\]"
    }
  }
  judge [expr {[llength $broken] == 0}] "chains wired as listed, scan_out driven by each last flop ([llength $broken] faults: [lrange $broken 0 3])"
  set unbalanced {}
  dict for {domain list} $lengths {
    if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} {
      lappend unbalanced $domain
    }
  }
  judge [expr {[llength $unbalanced] == 0}] "chain lengths balanced within each domain ($unbalanced)"

  # Flops and gates off the chains
  # The controllers', divider's and reset synchronizers' cells keep their
  # test enables tied low; every other scan flop is on a chain and every
  # other clock gate opens on scan_en.
  set plain {}
  set asynchronous 0
  set loose {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    set support [regexp {^u_(occ_|rst_|cfg_div)} $name]
    if {[string match DFFASRHQN* $master]} {
      incr asynchronous
    } elseif {[string match SDF* $master]} {
      if {![dict exists $on_chain $name] && !($support && [tied_low [$inst findITerm SE]])} {
        lappend loose $name
      }
    } elseif {[string match ICG* $master]} {
      set se [$inst findITerm SE]
      if {!([$se getNet] eq $scan_enable || ($support && [tied_low $se]))} {
        lappend loose $name
      }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend plain $name
    }
  }
  judge [expr {[llength $plain] == 0}] "every flop a scan flop ([llength $plain] plain: [lrange $plain 0 3]; $asynchronous asynchronously reset flops have no scan twin)"
  judge [expr {[llength $loose] == 0}] "scan flops on a chain and clock gates on scan_en, controller cells tied low ([llength $loose] not: [lrange $loose 0 3])"

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  judge [expr {$unconnected == 0}] "every supply pin connected ($unconnected not)"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
