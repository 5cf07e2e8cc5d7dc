# Placement and connectivity of every instance and net, so that the ECO can
# lock the cells it left alone and reroute only the nets it changed.
proc instance_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc net_record {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}

# Nets whose pins changed, or whose cells were added, resized or moved.
proc touched_nets {instances nets} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $instances $name] && [dict get $instances $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_record] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Nets on the cells beside a changed cell. The router can find no access
# point on such a pin (DRT-1231) while its old wire stays, so these nets are
# routed again too.
proc neighbour_nets {instances reach} {
  set block [ord::get_db_block]
  set bin [expr {[$block micronsToDbu 5]}]
  set reach [$block micronsToDbu $reach]
  set bins [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $instances $name] || [dict get $instances $name] ne $now} {
      lappend changed $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}
