# Every 1.0 net is marked dont_touch, so that a repair buffers only the
# ECO's nets, and the 1.0 paths keep their slack. The ECO's cells carry the
# prefix bit_order_, its registers their RTL names.
set new_registers {
  u_regs.bit_order_reg u_cfg_to_rx.held[144]_reg u_cfg_to_rx.rx_data[144]_reg u_rx.u_correlator.last_order_reg
  u_rx.u_correlator.order_wait[0]_reg u_rx.u_correlator.order_wait[1]_reg u_rx.u_correlator.order_wait[2]_reg
  u_rx.u_correlator.order_wait[3]_reg u_rx.u_correlator.order_wait[4]_reg u_rx.u_correlator.order_wait[5]_reg
  u_rx.u_correlator.order_wait[6]_reg
}

proc protect_release_1_0 {} {
  set cells [get_cells bit_order_*]
  foreach name $::new_registers {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
      error "no register $name"
    }
    lappend cells $cell
  }
  set nets [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  set_dont_touch [get_nets *]
  unset_dont_touch $nets
  puts "Protect: [llength $nets] nets of the ECO's [llength $cells] cells may be buffered"
}

proc release_marks {} {
  unset_dont_touch [get_nets *]
}

# The masters of all cells, to find afterwards what a repair added or
# resized. Only the ECO's own cells may be resized.
proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc added_cells {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]
              && ![string match bit_order_* $name] && [lsearch -exact $::new_registers [string map {\\ {}} $name]] < 0} {
      error "$name of release 1.0 was resized to [[$inst getMaster] getName]"
    }
  }
  return $added
}
