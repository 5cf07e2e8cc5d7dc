# A change of scan_en may come with a scan_clk edge at the pin, and the scan
# clock trees take up to 300 ps to reach the flops. A chain of delay cells
# after the port buffer therefore drives every scan_en load outside the clock
# controllers, so that the flops take a new scan_en one edge later at every
# corner. The controllers' synchronizers keep the undelayed scan_en, because
# their scan clock gates must open within three fast cycles of the change.
set block [ord::get_db_block]
set pin_net [[$block findBTerm scan_en] getNet]
set pin_loads [$pin_net getITerms]
if {[llength $pin_loads] != 1 || ![string match port_buffer_scan_en* [[[lindex $pin_loads 0] getInst] getName]]} {
  error "scan_en does not drive its port buffer alone"
}
set port_net [[[lindex $pin_loads 0] getInst] findITerm Y]
set port_net [$port_net getNet]

set loads {}
set kept 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match u_occ_* [$inst getName]]} {
    incr kept
    continue
  }
  lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
if {[llength $loads] == 0 || $kept == 0} {
  error "scan_en: [llength $loads] loads to delay and $kept at the controllers"
}

# DELAY CHAIN
# insert_buffer appends a number to the names, so each stage finds the net it
# made through the loads.
set net [get_nets [$port_net getName]]
for {set stage 1} {$stage <= $scan_enable_delay_cells} {incr stage} {
  insert_buffer -net $net -load_pins $loads -buffer_cell $scan_enable_delay_cell \
    -buffer_name scan_enable_delay_$stage -net_name scan_enable_delayed_$stage
  set net [get_nets -of_objects [lindex $loads 0]]
}
puts "Scan enable delay: $scan_enable_delay_cells x $scan_enable_delay_cell to [llength $loads] loads, $kept controller loads undelayed"
