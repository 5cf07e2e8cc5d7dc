set block [ord::get_db_block]

# Splits a list of {iterm x y} in two across its longer side until each part
# holds at most limit sinks.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  # Parts are cut in whole multiples of the limit, so that no group is left
  # much smaller than the others.
  set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * ([llength $sinks] / $groups)}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc centre {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
  return [list $x $y]
}

# CLONES
# A gate with more registers than one leaf buffer drives gets a copy for
# each leaf-sized group of them, placed at the group's centre. Every copy
# shares the gate's clock and enables, so the tree sees leaf-level gates
# instead of gates with trees of their own.
set cloned 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [regexp {^(u_occ_|u_cfg_div\.)} $name]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $clock_gate_fanout} {
    continue
  }
  set groups [split_sinks $sinks $clock_gate_fanout]
  $inst setLocation {*}[centre [lindex $groups 0]]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set clone [odb::dbInst_create $block $master ${name}_clone_$copy]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block [$net getName]_clone_$copy]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    incr added
  }
  incr cloned
}
puts "Clock gate clones: $cloned gates split, $added copies added"
