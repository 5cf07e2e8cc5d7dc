set block [ord::get_db_block]
set port [$block findBTerm cfg_clk_out]
set port_net [$port getNet]
set root [$block findInst u_occ_cfg.u_mux.u_cell]
if {[[$root findITerm Y] getNet] ne $port_net} {
  error "cfg_clk_out is not driven by the cfg controller"
}
lassign [$port getFirstPinLocation] ok port_x port_y

# NEAREST CFG LEAF
# The leaf buffer of the cfg tree nearest the pin, found through the
# registers that it clocks.
set best ""
set best_distance 1e30
foreach pin [all_registers -clock_pins -clock [get_clocks cfg_clk]] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $net
  }
}
if {$best eq ""} {
  error "no leaf buffer of the cfg tree found"
}

# FORWARDING BUFFER
# The controller keeps driving the tree on a net of its own, and the pin is
# fed from the leaf, so that the forwarded clock leaves at about the
# registers' own latency. Fed from the controller, it would lead them by the
# whole tree, which the AXI4-Lite inputs would see as hold.
set tree_net [odb::dbNet_create $block cfg_tree_root]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_forward_buffer] cfg_clk_out_buffer]
[$buffer findITerm A] connect $best
[$buffer findITerm Y] connect $port_net
$buffer setLocation [expr {$port_x - round(1.0 * [$block getDbUnitsPerMicron])}] [expr {$port_y - round(2.0 * [$block getDbUnitsPerMicron])}]
$buffer setPlacementStatus PLACED
puts [format "cfg_clk_out forwarded from leaf net %s, %.1f um from the pin" [$best getName] \
  [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
