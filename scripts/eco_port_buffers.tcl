# Every input port that meets logic gets a buffer of its own. buffer_ports
# skips the inputs under case analysis, so each is inserted by name. Clock
# ports take a clock buffer ahead of their controller.
set block [ord::get_db_block]
set clock_ports {core_clk rx_clk scan_clk}
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks [$net getITerms]
  set logic 0
  foreach sink $sinks {
    if {![regexp {^(BUF|HB)} [[[$sink getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [$port getName]
  set cell [expr {[lsearch -exact $clock_ports $name] >= 0 ? $port_clock_buffer : $port_buffer}]
  set suffix [string map {[ _ ] {}} $name]
  set sta_net [get_nets [$net getName]]
  insert_buffer -net $sta_net -load_pins [get_pins -of_objects $sta_net -filter "direction == input"] \
    -buffer_cell $cell -buffer_name port_buffer_$suffix -net_name port_net_$suffix
  if {[llength [[$port getNet] getITerms]] != 1} {
    error "port $name still meets [llength [[$port getNet] getITerms]] pins after its buffer"
  }
  incr buffered
}
puts "Port buffers: $buffered inserted"
