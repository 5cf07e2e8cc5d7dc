# Every input port that meets logic gets a buffer of its own. buffer_ports
# skips the inputs under case analysis and the clock ports, so each is
# inserted by name. port_buffer_scope chooses the ports: "data" for all but
# the clocks, "clock" for the clocks alone, "all" for both. A clock port's
# buffer is put beside its pin, ahead of the controller.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {core_clk rx_clk scan_clk}
if {![info exists port_buffer_scope]} {
  set port_buffer_scope all
}
if {[lsearch -exact {data clock all} $port_buffer_scope] < 0} {
  error "port_buffer_scope is $port_buffer_scope, not data, clock or all"
}
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0} {
    continue
  }
  set name [$port getName]
  set is_clock [expr {[lsearch -exact $clock_ports $name] >= 0}]
  if {($port_buffer_scope eq "data" && $is_clock) || ($port_buffer_scope eq "clock" && !$is_clock)} {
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
  set cell [expr {$is_clock ? $port_clock_buffer : $port_buffer}]
  set suffix [string map {[ _ ] {}} $name]
  set sta_net [get_nets [$net getName]]
  insert_buffer -net $sta_net -load_pins [get_pins -of_objects $sta_net -filter "direction == input"] \
    -buffer_cell $cell -buffer_name port_buffer_$suffix -net_name port_net_$suffix
  if {[llength [[$port getNet] getITerms]] != 1} {
    error "port $name still meets [llength [[$port getNet] getITerms]] pins after its buffer"
  }
  if {$is_clock} {
    # Two rows and one micron inside the core from the pin; the legalizer
    # puts it on the nearest free site.
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - 2 * $dbu))}]
    set y [expr {max([$core yMin] + round(0.54 * $dbu), min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - round(0.54 * $dbu)))}]
    # insert_buffer appends a number to the name: the buffer is the port's one load.
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
  incr buffered
}
puts "Port buffers ($port_buffer_scope): $buffered inserted"
