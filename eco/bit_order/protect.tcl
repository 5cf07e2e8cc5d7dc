# Every 1.0 cell and net is marked dont_touch, so that a repair neither
# resizes nor buffers them, and their slack stays as 1.0 left it. The ECO's
# cells carry the prefix bit_order_, its registers their RTL names.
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
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch $cells
  unset_dont_touch $nets
  puts "Protect: [llength $cells] cells and [llength $nets] nets of the ECO may change"
}

proc release_marks {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}
