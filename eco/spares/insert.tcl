source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count $threads

if {![info exists ::env(ECO_BASE)]} {
  error "ECO_BASE is not set"
}
set base_dir $::env(ECO_BASE)
read_db $base_dir/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# FILLERS
remove_fillers

# SCAN CHAINS OF RELEASE 1.1
set chains [dict create]
set chain_order {}
set channel [open $base_dir/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    lappend chain_order $chain
    dict set chains $chain domain [lindex $line 2]
    dict set chains $chain names {}
  } else {
    dict with chains $chain {
      lappend names [lindex $line 0]
    }
  }
}
close $channel

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $name/$pin"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Registers on a chain, with their centres, by domain.
set registers [dict create]
foreach chain $chain_order {
  set domain [dict get $chains $chain domain]
  foreach name [dict get $chains $chain names] {
    dict lappend registers $domain [list $name {*}[centre [find_inst $name]]]
  }
}

# CLUSTER CENTRES
# A lattice of at most 35 um pitch over each domain's registers. The centre
# of every lattice cell that holds registers is moved to its nearest
# register, because a centre in the SRAM row lies on a macro; registers left
# farther than the radius get a cluster of their own, and a cluster whose
# registers are all within reach of others is dropped. The radius leaves
# 4 um of the 25 um rule for legalization.
set lattice_pitch 35.0
set radius 21.0

proc covered {register anchors} {
  foreach anchor $anchors {
    if {[distance [lrange $register 1 2] [lrange $anchor 0 1]] <= $::radius} {
      return 1
    }
  }
  return 0
}

proc lattice_anchors {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $x0) / $::lattice_pitch)))}]
  set rows [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - $y0) / $::lattice_pitch)))}]
  set pitch_x [expr {([tcl::mathfunc::max {*}$xs] - $x0) / $columns}]
  set pitch_y [expr {([tcl::mathfunc::max {*}$ys] - $y0) / $rows}]
  puts "Lattice: $columns x $rows cells of [format %.1f $pitch_x] x [format %.1f $pitch_y] um"

  set cells [dict create]
  foreach member $members {
    set column [expr {$pitch_x > 0 ? min($columns - 1, int(([lindex $member 1] - $x0) / $pitch_x)) : 0}]
    set row [expr {$pitch_y > 0 ? min($rows - 1, int(([lindex $member 2] - $y0) / $pitch_y)) : 0}]
    dict lappend cells [list $column $row] $member
  }
  set anchors {}
  foreach key [lsort -dictionary [dict keys $cells]] {
    lassign $key column row
    set middle [list [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
    set best {}
    foreach member [dict get $cells $key] {
      set gap [distance $middle [lrange $member 1 2]]
      if {$best eq {} || $gap < [lindex $best 1]} {
        set best [list $member $gap]
      }
    }
    lassign [lindex $best 0] name x y
    lappend anchors [list $x $y $name lattice [llength [dict get $cells $key]]]
  }
  return $anchors
}

proc complete_anchors {members anchors} {
  while {1} {
    set open {}
    foreach member $members {
      if {![covered $member $anchors]} {
        lappend open $member
      }
    }
    if {[llength $open] == 0} {
      return $anchors
    }
    set best {}
    foreach candidate $open {
      set count 0
      foreach member $open {
        if {[distance [lrange $member 1 2] [lrange $candidate 1 2]] <= $::radius} {
          incr count
        }
      }
      if {$best eq {} || $count > [lindex $best 1]} {
        set best [list $candidate $count]
      }
    }
    lassign [lindex $best 0] name x y
    lappend anchors [list $x $y $name added [lindex $best 1]]
  }
}

proc prune_anchors {members anchors} {
  foreach anchor [lsort -integer -index 4 $anchors] {
    set rest [lsearch -all -inline -not -exact $anchors $anchor]
    set needed 0
    foreach member $members {
      if {![covered $member $rest]} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set anchors $rest
    }
  }
  return $anchors
}

set clusters {}
foreach domain {rx core cfg} {
  set members [dict get $registers $domain]
  set anchors [lattice_anchors $members]
  set lattice_count [llength $anchors]
  set anchors [complete_anchors $members $anchors]
  set completed_count [llength $anchors]
  set anchors [prune_anchors $members $anchors]
  puts "Clusters $domain: [llength $members] registers, $lattice_count on the lattice,\
    [expr {$completed_count - $lattice_count}] added, [expr {$completed_count - [llength $anchors]}] dropped,\
    [llength $anchors] kept"
  set number 0
  foreach anchor [lsort -real -index 0 [lsort -real -index 1 $anchors]] {
    incr number
    lappend clusters [list $domain [format %02d $number] {*}$anchor]
  }
}

# UNGATED LEAF CLOCK NETS
# A leaf net is ungated when buffers and inverters alone lead from it back to
# the clock mux of its domain's controller.
proc ungated {net domain} {
  set mux u_occ_$domain.u_mux.u_cell
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $mux} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc nearest_registers {domain point} {
  set ranked {}
  foreach member [dict get $::registers $domain] {
    lappend ranked [list [lindex $member 0] [distance $point [lrange $member 1 2]]]
  }
  return [lsort -real -index 1 $ranked]
}

proc leaf_net {domain point} {
  foreach entry [nearest_registers $domain $point] {
    set net [pin_net [lindex $entry 0] CLK]
    if {[ungated $net $domain]} {
      return $net
    }
  }
  error "no ungated leaf net in $domain"
}

# CLUSTER CELLS
# Gates at x1, the smallest drive that the flow allows elsewhere, since a
# metal fix cannot resize them. Inputs are tied through the cluster's own tie
# cells and outputs are left open.
set cluster_cells {
  flop_1 SDFHx1_ASAP7_75t_L {D low}
  flop_2 SDFHx1_ASAP7_75t_L {D low}
  clock_gate ICGx2_ASAP7_75t_L {ENA low SE low}
  nand2_1 NAND2x1_ASAP7_75t_L {A high B high}
  nand2_2 NAND2x1_ASAP7_75t_L {A high B high}
  nor2_1 NOR2x1_ASAP7_75t_L {A low B low}
  nor2_2 NOR2x1_ASAP7_75t_L {A low B low}
  inv_1 INVx1_ASAP7_75t_L {A low}
  inv_2 INVx1_ASAP7_75t_L {A low}
  ao22 AO22x1_ASAP7_75t_L {A1 low A2 low B1 low B2 low}
  aoi21 AOI21x1_ASAP7_75t_L {A1 low A2 low B low}
  oai21 OAI21x1_ASAP7_75t_L {A1 high A2 high B high}
  xor2 XOR2x1_ASAP7_75t_L {A low B low}
  buf4 BUFx4_ASAP7_75t_L {A low}
  tie_high TIEHIx1_ASAP7_75t_L {}
  tie_low TIELOx1_ASAP7_75t_L {}
}
if {[lindex $cluster_cells 7] ne $clock_gate_cell} {
  error "the spare clock gate is not the wrapper's $clock_gate_cell"
}

set spares {}
proc add_spare {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::spares $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# SCAN STITCHING
# Both spare flops of a cluster follow the nearest register of their domain
# whose chain has room and whose successor on the chain also lies within
# reach, so that the second flop's QN, a weak x1 output, drives a short hop.
# Where no such pair exists (the cfg controller's corner), the flops follow
# the nearest register and a buffer beside them drives the hop, which at
# 150 um broke the 320 ps slew limit at SS from the bare QN.
set chain_limit [dict create rx 569 core 0 cfg 0]
set hop_limit 25.0
set hop_buffer_cell BUFx4_ASAP7_75t_L
set hop_buffers {}

proc traces_to {net register} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq [[find_inst $register] getName]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_of {name} {
  foreach chain $::chain_order {
    set position [lsearch -exact [dict get $::chains $chain names] $name]
    if {$position >= 0} {
      return [list $chain $position]
    }
  }
  error "$name is on no chain"
}

# The clock controllers' pulse registers head the chains with scan enable
# tied low, so they never shift: a spare after one, which takes its scan
# enable, broke the cfg chain in run r25.
proc tied {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# The first register near the point whose successor is near too, else the
# nearest; each with its chain, position and successor.
proc scan_slot {domain point added} {
  set fallback {}
  foreach entry [nearest_registers $domain $point] {
    lassign $entry predecessor reach
    lassign [chain_of $predecessor] chain position
    set names [dict get $::chains $chain names]
    set limit [dict get $::chain_limit $domain]
    if {[dict get $::chains $chain domain] ne $domain || $position == [llength $names] - 1
        || ($limit > 0 && [llength $names] + [llength $added] > $limit)} {
      continue
    }
    if {[tied [pin_net $predecessor SE]]} {
      continue
    }
    set successor [lindex $names [expr {$position + 1}]]
    set slot [list $predecessor $chain $position $successor]
    if {$fallback eq ""} {
      set fallback $slot
    }
    if {$reach > $::hop_limit} {
      return [concat $fallback 1]
    }
    if {[distance [centre [find_inst $successor]] $point] <= $::hop_limit} {
      return [concat $slot 0]
    }
  }
  if {$fallback eq ""} {
    error "no chain of $domain has room"
  }
  return [concat $fallback 1]
}

proc stitch {domain point added prefix} {
  lassign [scan_slot $domain $point $added] predecessor chain position successor far
  set names [dict get $::chains $chain names]
  set scan_net [pin_net $successor SI]
  if {![traces_to $scan_net $predecessor]} {
    error "the scan input of $successor does not come from $predecessor"
  }
  set scan_enable [pin_net $predecessor SE]
  foreach inst $added {
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect $scan_enable
    set scan_net [new_net [$inst getName]_qn]
    [$inst findITerm QN] connect $scan_net
  }
  if {$far} {
    set name scan_hop_[string range $prefix 6 end]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::hop_buffer_cell] $name]
    $buffer setLocation [expr {round([lindex $point 0] * $::dbu)}] [expr {round([lindex $point 1] * $::dbu)}]
    $buffer setPlacementStatus PLACED
    lappend ::hop_buffers $buffer
    [$buffer findITerm A] connect $scan_net
    set scan_net [new_net ${name}_out]
    [$buffer findITerm Y] connect $scan_net
  }
  set iterm [[find_inst $successor] findITerm SI]
  $iterm disconnect
  $iterm connect $scan_net
  set names_added {}
  foreach inst $added {
    lappend names_added [$inst getName]
  }
  dict set ::chains $chain names [linsert $names [expr {$position + 1}] {*}$names_added]
  return [list $chain $predecessor $successor $far]
}

# CLUSTERS
set report [open $build_dir/reports/spare_clusters.txt w]
puts $report [format "%-14s %7s %7s %-8s %5s %5s  %-28s %s %s" cluster x_um y_um kind reach chain "clock net" "after" "before"]
foreach cluster $clusters {
  lassign $cluster domain number x y register kind reach
  set prefix spare_${domain}_$number
  set high [new_net ${prefix}_high]
  set low [new_net ${prefix}_low]
  set clock [leaf_net $domain [list $x $y]]
  set flops {}
  foreach {cell master ties} $cluster_cells {
    set inst [add_spare $master ${prefix}_$cell $x $y]
    foreach {pin level} $ties {
      [$inst findITerm $pin] connect [expr {$level eq "high" ? $high : $low}]
    }
    switch -glob $cell {
      flop_* {
        [$inst findITerm CLK] connect $clock
        lappend flops $inst
      }
      clock_gate {
        [$inst findITerm CLK] connect $clock
      }
      tie_high {
        [$inst findITerm H] connect $high
      }
      tie_low {
        [$inst findITerm L] connect $low
      }
    }
  }
  lassign [stitch $domain [list $x $y] $flops $prefix] chain predecessor successor far
  puts $report [format "%-14s %7.2f %7.2f %-8s %5d %5s  %-28s %s %s%s" $prefix $x $y $kind $reach $chain [$clock getName] \
    $predecessor $successor [expr {$far ? " (buffered)" : ""}]]
}
close $report
puts "Spares: [llength $spares] cells in [llength $clusters] clusters, [llength $hop_buffers] scan hop buffers"

# CHAINS WITH THE SPARE FLOPS
set channel [open $build_dir/scan_chains.txt w]
foreach chain $chain_order {
  set names [dict get $chains $chain names]
  puts $channel "chain $chain [dict get $chains $chain domain] [llength $names]"
  foreach name $names {
    puts $channel $name
  }
  puts "Scan: chain $chain [dict get $chains $chain domain] [llength $names]"
}
close $channel

# PLACEMENT
# Every cell of release 1.1 is locked, so that legalization moves only the
# spares into the sites that the fillers left.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [concat $spares $hop_buffers] $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# DISTANCE AFTER LEGALIZATION
set worst 0.0
foreach cluster $clusters {
  lassign $cluster domain number x y
  set cells {}
  foreach {cell master ties} $cluster_cells {
    lappend cells [centre [find_inst spare_${domain}_${number}_$cell]]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  dict lappend placed $domain [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
}
foreach domain {rx core cfg} {
  foreach member [dict get $registers $domain] {
    set nearest 1e9
    foreach point [dict get $placed $domain] {
      set nearest [expr {min($nearest, [distance [lrange $member 1 2] $point])}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  puts "Distance $domain: worst so far [format %.2f $worst] um"
}
write_db $build_dir/1_insert.odb
