set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

proc pin_centre {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name for a clock root"
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest site to a point inside the core.
proc on_site {x y} {
  set x [expr {max([$::core xMin], min($x, [$::core xMax] - 4 * $::site_step))}]
  set y [expr {max([$::core yMin], min($y, [$::core yMax] - $::row_step))}]
  set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_step) * $::site_step}]
  set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_step) * $::row_step}]
  return [list $x $y]
}

# Moves every instance under the given hierarchy prefixes to one point. The
# legalizer then spreads them around it, nearest first.
proc gather {prefixes x y} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        break
      }
    }
  }
  if {$moved == 0} {
    error "no instance under $prefixes"
  }
  return $moved
}

# Puts a root cell on the site nearest the point and fixes it there, so that
# the legalizer moves its neighbours instead.
proc fix_root {name x y} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock root $name"
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# RX ROOT
# rx_clk enters on the south edge at the east end of the lane row.
lassign [pin_centre rx_clk] pin_x pin_y
lassign [on_site $pin_x [expr {$pin_y + 2 * $row_step}]] x y
gather {u_occ_rx.} $x [expr {$y + $row_step}]
fix_root u_occ_rx.u_mux.u_cell $x $y

# CORE AND CFG ROOTS
# core_clk enters on the east edge. The core controller sits nearest the pin,
# the divider and the cfg controller just inside it.
lassign [pin_centre core_clk] pin_x pin_y
lassign [on_site [expr {$pin_x - round(4.0 * $dbu)}] $pin_y] x y
gather {u_occ_core.} $x $y
fix_root u_occ_core.u_mux.u_cell $x $y
lassign [on_site [expr {$pin_x - round(7.0 * $dbu)}] $pin_y] x y
gather {u_cfg_div. u_occ_cfg.} $x $y
fix_root u_occ_cfg.u_mux.u_cell $x $y
