source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count $threads

if {![info exists ::env(ECO_BASE)]} {
  error "ECO_BASE is not set"
}
set base_dir $::env(ECO_BASE)
read_db $base_dir/final/$design.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

# FILLERS
# Every free site of the 1.0 database holds a filler. They are removed
# first and the design is filled again after routing.
remove_fillers

# HELPERS
# Every new instance takes this prefix, and every new net the prefix and
# net_, so that the reports and the picture can tell the ECO's cells from
# those of 1.0.
set prefix bit_order_
set new_cells {}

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

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${::prefix}net_$name]
  if {$net eq "NULL"} {
    error "net ${::prefix}net_$name exists"
  }
  return $net
}

# A new cell at the place of an existing one; legalization moves it to a
# free site afterwards. Pins are given as a list of pin and net pairs, and
# the output net is made here unless one is given.
proc add_cell {master name near pins {output_pin Y} {output_net {}}} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $::prefix$name]
  if {$inst eq "NULL"} {
    error "instance $::prefix$name exists"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  if {$output_pin ne ""} {
    if {$output_net eq ""} {
      set output_net [new_net $name]
    }
    [$inst findITerm $output_pin] connect $output_net
  }
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $output_net
}

proc location_of {name} {
  return [[find_inst $name] getLocation]
}

proc mean_location {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [location_of $name] px py
    incr x $px
    incr y $py
  }
  set count [llength $names]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Moves one register input from its net to a new one.
proc move_pin {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set scan_flop SDFHx1_ASAP7_75t_L

# Function loads of a capture register: every load but SI pins and the
# buffers that feed only SI pins. Hold repair put some buffers in front of
# both kinds; such a buffer stays with its scan loads, and its function
# loads are taken one by one.
proc load_kinds {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  if {![regexp {^(BUF|HB)} $master]} {
    return function
  }
  set kinds {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend kinds {*}[load_kinds $load]
    }
  }
  return [lsort -unique $kinds]
}

proc function_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set kinds [load_kinds $iterm]
    if {$kinds eq "function"} {
      lappend loads $iterm
    } elseif {$kinds eq "function scan"} {
      set buffer [$iterm getInst]
      puts "Lane select: [$buffer getName] keeps its scan loads only"
      lappend loads {*}[function_loads [[$buffer findITerm Y] getNet]]
    }
  }
  return $loads
}

# REGISTER BANKS AND RESETS
# Register outputs are QN, the complement of the register's value.
set rx_reset_n [pin_net {u_rst_rx.stage[1]_reg} QN]
set cfg_reset_n [pin_net {u_rst_cfg.stage[1]_reg} QN]
set rx_reset_location [location_of {u_cfg_to_rx.rx_data[143]_reg}]
set rx_reset_n [add_cell BUFx2_ASAP7_75t_L rx_reset_n $rx_reset_location [list A $rx_reset_n]]
set rx_reset [add_cell INVx1_ASAP7_75t_L rx_reset $rx_reset_location [list A $rx_reset_n]]

# One new register, clocked and scan-enabled like a neighbour of its bank.
proc add_register {name neighbour} {
  set near [location_of $neighbour]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_flop] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [pin_net $neighbour $pin]
  }
  set output [odb::dbNet_create [ord::get_db_block] [string map {[ \\[ ] \\]} "${name}_n"]]
  [$inst findITerm QN] connect $output
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $output
}

# CFG DOMAIN: CONTROL.bit_order AND ITS READ-BACK
# The register sits with search_enable, its neighbour in CONTROL. It loads
# write data bit 8 on a write to word 1 with byte strobe 1.
set bit_order_n [add_register {u_regs.bit_order_reg} {u_regs.search_enable_reg}]
set near [location_of {u_regs.search_enable_reg}]
set bit_order [add_cell INVx1_ASAP7_75t_L bit_order $near [list A $bit_order_n]]

set word_n {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  lappend word_n [pin_net "u_regs.write_word\[$bit\]_reg" QN]
}
set write_ready_n [pin_net {u_regs.write_ready_reg} QN]
set strobe_n [pin_net {u_regs.write_strobe[1]_reg} QN]
set data_n [pin_net {u_regs.write_data[8]_reg} QN]
set near [mean_location {{u_regs.write_word[0]_reg} {u_regs.write_strobe[1]_reg} {u_regs.write_data[8]_reg}}]
set write_low [add_cell NOR3x1_ASAP7_75t_L write_control_low $near [list A [lindex $word_n 0] B $write_ready_n C $strobe_n]]
set write_upper [add_cell AND5x1_ASAP7_75t_L write_control_upper $near \
  [list A [lindex $word_n 1] B [lindex $word_n 2] C [lindex $word_n 3] D [lindex $word_n 4] E [lindex $word_n 5]]]
set write_top [add_cell AND4x1_ASAP7_75t_L write_control_top $near \
  [list A [lindex $word_n 6] B [lindex $word_n 7] C [lindex $word_n 8] D [lindex $word_n 9]]]
set write_enable [add_cell AND3x1_ASAP7_75t_L write_enable $near [list A $write_low B $write_upper C $write_top]]
set write_enable_n [add_cell NAND3x1_ASAP7_75t_L write_enable_n $near [list A $write_low B $write_upper C $write_top]]
set bit_order_next [add_cell AOI22x1_ASAP7_75t_L bit_order_next $near \
  [list A1 $data_n A2 $write_enable B1 $bit_order_n B2 $write_enable_n]]
set bit_order_d [add_cell AND2x2_ASAP7_75t_L bit_order_d $near [list A $cfg_reset_n B $bit_order_next]]
[[find_inst {u_regs.bit_order_reg}] findITerm D] connect $bit_order_d

# Read data: CONTROL returns bit_order on bit 8, and ID changes from
# 0x4253_4B01 to 0x4253_4B02. Each term joins the read value ahead of its
# s_axi_rdata register, whose bank keeps its clock gate.
set read_n {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  lappend read_n [pin_net "u_regs.read_word\[$bit\]_reg" QN]
}
set near [mean_location {{u_regs.s_axi_rdata[0]_reg} {u_regs.s_axi_rdata[1]_reg} {u_regs.s_axi_rdata[8]_reg}}]
set read_upper [add_cell AND5x1_ASAP7_75t_L read_upper $near \
  [list A [lindex $read_n 1] B [lindex $read_n 2] C [lindex $read_n 3] D [lindex $read_n 4] E [lindex $read_n 5]]]
set read_top [add_cell AND4x1_ASAP7_75t_L read_top $near \
  [list A [lindex $read_n 6] B [lindex $read_n 7] C [lindex $read_n 8] D [lindex $read_n 9]]]
set read_word_0 [add_cell INVx1_ASAP7_75t_L read_word_0 $near [list A [lindex $read_n 0]]]
set read_id [add_cell AND3x1_ASAP7_75t_L read_id $near [list A $read_upper B $read_top C [lindex $read_n 0]]]
set read_id_n [add_cell NAND3x1_ASAP7_75t_L read_id_n $near [list A $read_upper B $read_top C [lindex $read_n 0]]]
set read_bit_order [add_cell AND4x1_ASAP7_75t_L read_bit_order $near \
  [list A $read_upper B $read_top C $read_word_0 D $bit_order]]

foreach {bit master term} [list 0 AND2x2_ASAP7_75t_L $read_id_n 1 OR2x2_ASAP7_75t_L $read_id 8 OR2x2_ASAP7_75t_L $read_bit_order] {
  set register "u_regs.s_axi_rdata\[$bit\]_reg"
  set value [pin_net $register D]
  set joined [add_cell $master read_value_$bit [location_of $register] [list A $value B $term]]
  move_pin $register D $joined
}

# Configuration set, cfg side: held is loaded through the bank's clock gate.
set held_n [add_register {u_cfg_to_rx.held[144]_reg} {u_cfg_to_rx.held[143]_reg}]
[[find_inst {u_cfg_to_rx.held[144]_reg}] findITerm D] connect $bit_order

# RX DOMAIN: THE SETTING IN USE
# rx_data takes held when a new request has passed its synchronizer, and
# the reset value 0 during an rx reset.
set setting_n [add_register {u_cfg_to_rx.rx_data[144]_reg} {u_cfg_to_rx.rx_data[143]_reg}]
set near [location_of {u_cfg_to_rx.rx_data[143]_reg}]
set request_n [pin_net {u_cfg_to_rx.u_request_sync.stable_reg} QN]
set seen_n [pin_net {u_cfg_to_rx.request_seen_reg} QN]
set take [add_cell XOR2x1_ASAP7_75t_L take_set $near [list A $request_n B $seen_n]]
set take_n [add_cell XNOR2x1_ASAP7_75t_L take_set_n $near [list A $request_n B $seen_n]]
set setting_next [add_cell AOI22x1_ASAP7_75t_L setting_next $near [list A1 $held_n A2 $take B1 $setting_n B2 $take_n]]
set setting_d [add_cell AND2x2_ASAP7_75t_L setting_d $near [list A $rx_reset_n B $setting_next]]
[[find_inst {u_cfg_to_rx.rx_data[144]_reg}] findITerm D] connect $setting_d

# RESTART AND REFILL WAIT
# A change of the setting in use makes last_toggle differ from the restart
# toggle for one cycle, which restarts the search as a toggle would, and
# clears the count of write slots that holds the deskew framer out of lock.
set last_order_n [add_register {u_rx.u_correlator.last_order_reg} {u_rx.u_correlator.last_toggle_reg}]
set near [location_of {u_rx.u_correlator.last_toggle_reg}]
set setting [add_cell INVx1_ASAP7_75t_L setting $near [list A $setting_n]]
set last_order_d [add_cell AND2x2_ASAP7_75t_L last_order_d $near [list A $rx_reset_n B $setting]]
[[find_inst {u_rx.u_correlator.last_order_reg}] findITerm D] connect $last_order_d
set order_changed [add_cell XOR2x1_ASAP7_75t_L order_changed $near [list A $setting_n B $last_order_n]]
set order_kept [add_cell XNOR2x1_ASAP7_75t_L order_kept $near [list A $setting_n B $last_order_n]]
set restart_term [add_cell AND2x2_ASAP7_75t_L restart_term $near [list A $rx_reset_n B $order_changed]]
set toggle_d [pin_net {u_rx.u_correlator.last_toggle_reg} D]
set toggle_joined [add_cell XOR2x1_ASAP7_75t_L last_toggle_d $near [list A $toggle_d B $restart_term]]
move_pin {u_rx.u_correlator.last_toggle_reg} D $toggle_joined

# Count of write slots since the change, 0 to 64, reset to 64. A write slot
# is phase 1 of the word phase counter.
set wait_n {}
set wait {}
foreach bit {0 1 2 3 4 5 6} {
  set net [add_register "u_rx.u_correlator.order_wait\[$bit\]_reg" {u_rx.u_correlator.last_toggle_reg}]
  lappend wait_n $net
  lappend wait [add_cell INVx1_ASAP7_75t_L order_wait_$bit $near [list A $net]]
}
set phase_0 [add_cell INVx1_ASAP7_75t_L phase_0 $near [list A [pin_net {u_rx.phase[0]_reg} QN]]]
set carry [add_cell AND3x1_ASAP7_75t_L order_wait_count $near \
  [list A $phase_0 B [pin_net {u_rx.phase[1]_reg} QN] C [lindex $wait_n 6]]]
set counting [add_cell AND2x2_ASAP7_75t_L order_wait_clear_n $near [list A $rx_reset_n B $order_kept]]
foreach bit {0 1 2 3 4 5} {
  set sum [add_cell XNOR2x1_ASAP7_75t_L order_wait_sum_$bit $near [list A [lindex $wait_n $bit] B $carry]]
  set d [add_cell AND2x2_ASAP7_75t_L order_wait_d_$bit $near [list A $counting B $sum]]
  [[find_inst "u_rx.u_correlator.order_wait\[$bit\]_reg"] findITerm D] connect $d
  set carry [add_cell AND2x2_ASAP7_75t_L order_wait_carry_$bit $near [list A $carry B [lindex $wait $bit]]]
}
set full [add_cell OR2x2_ASAP7_75t_L order_wait_full $near [list A [lindex $wait 6] B $carry]]
set kept_full [add_cell AND2x2_ASAP7_75t_L order_wait_kept $near [list A $order_kept B $full]]
set d [add_cell OR2x2_ASAP7_75t_L order_wait_d_6 $near [list A $rx_reset B $kept_full]]
[[find_inst {u_rx.u_correlator.order_wait[6]_reg}] findITerm D] connect $d

# The deskew framer may hold its lock only once the count is full.
set settled [lindex $wait 6]
set locked_d [pin_net {u_rx.u_dsk_framer.locked_reg} D]
set near [location_of {u_rx.u_dsk_framer.locked_reg}]
set locked_joined [add_cell AND2x2_ASAP7_75t_L framer_locked_d $near [list A $locked_d B $settled]]
move_pin {u_rx.u_dsk_framer.locked_reg} D $locked_joined

# LANE SELECTS
# Each lane word is reversed after its capture register when the setting is
# 1: bit i takes captured bit 15 - i. The registers give QN, so each select
# is an AO22 on the complements, and its output takes every function load of
# the capture register; the scan chain stays on QN.
set lanes {}
foreach lane {0 1 2 3 4 5 6 7 8 9} {
  lappend lanes "u_rx.g_lane\[$lane\].u_frontend"
}
lappend lanes u_rx.u_dsk_frontend

set captured_all {}
foreach lane $lanes {
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend captured_all "$lane.captured\[$bit\]_reg"
  }
}
set row_middle [mean_location $captured_all]
set select_root [add_cell INVx3_ASAP7_75t_L select $row_middle [list A $setting_n]]
set select_root_n [add_cell BUFx6f_ASAP7_75t_L select_n $row_middle [list A $setting_n]]

set lane_index 0
set select_count 0
foreach lane $lanes {
  set registers {}
  set complements {}
  set loads {}
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set register "$lane.captured\[$bit\]_reg"
    lappend registers $register
    set net [pin_net $register QN]
    lappend complements $net
    lappend loads [function_loads $net]
  }
  set near [mean_location $registers]
  set select [add_cell BUFx4_ASAP7_75t_L select_$lane_index $near [list A $select_root]]
  set select_n [add_cell BUFx4_ASAP7_75t_L select_n_$lane_index $near [list A $select_root_n]]
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set word_n [add_cell AO22x1_ASAP7_75t_L "word_${lane_index}_$bit" [location_of [lindex $registers $bit]] \
      [list A1 [lindex $complements $bit] A2 $select_n B1 [lindex $complements [expr {15 - $bit}]] B2 $select]]
    foreach iterm [lindex $loads $bit] {
      $iterm disconnect
      $iterm connect $word_n
    }
    incr select_count
  }
  incr lane_index
}
puts "Lane selects: $select_count on [llength $lanes] lanes"

# SCAN CHAINS
# New registers join the chain of their domain behind a register of their
# bank; the description of the chains is written anew for the scan check.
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

proc stitch {predecessor domain added} {
  foreach chain $::chain_order {
    set names [dict get $::chains $chain names]
    set position [lsearch -exact $names $predecessor]
    if {$position >= 0} {
      break
    }
  }
  if {$position < 0} {
    error "$predecessor is on no chain"
  }
  if {[dict get $::chains $chain domain] ne $domain} {
    error "$predecessor is on chain $chain of [dict get $::chains $chain domain], not $domain"
  }
  if {$position == [llength $names] - 1} {
    error "$predecessor ends chain $chain"
  }
  set successor [lindex $names [expr {$position + 1}]]
  set scan_net [pin_net $successor SI]
  if {![traces_to $scan_net $predecessor]} {
    error "the scan input of $successor does not come from $predecessor"
  }
  foreach name $added {
    move_pin $name SI $scan_net
    set scan_net [pin_net $name QN]
  }
  move_pin $successor SI $scan_net
  dict set ::chains $chain names [linsert $names [expr {$position + 1}] {*}$added]
  puts "Scan: chain $chain takes [llength $added] after $predecessor"
}

stitch {u_regs.search_enable_reg} cfg {{u_regs.bit_order_reg}}
stitch {u_cfg_to_rx.held[143]_reg} cfg {{u_cfg_to_rx.held[144]_reg}}
stitch {u_cfg_to_rx.rx_data[143]_reg} rx {{u_cfg_to_rx.rx_data[144]_reg}}
stitch {u_rx.u_correlator.last_toggle_reg} rx [list {u_rx.u_correlator.last_order_reg} \
  {u_rx.u_correlator.order_wait[0]_reg} {u_rx.u_correlator.order_wait[1]_reg} {u_rx.u_correlator.order_wait[2]_reg} \
  {u_rx.u_correlator.order_wait[3]_reg} {u_rx.u_correlator.order_wait[4]_reg} {u_rx.u_correlator.order_wait[5]_reg} \
  {u_rx.u_correlator.order_wait[6]_reg}]

set channel [open $build_dir/scan_chains.txt w]
foreach chain $chain_order {
  set names [dict get $chains $chain names]
  puts $channel "chain $chain [dict get $chains $chain domain] [llength $names]"
  foreach name $names {
    puts $channel $name
  }
}
close $channel

# PLACEMENT
# The 1.0 cells are locked, so that legalization moves only the new ones
# into the sites that the fillers left.
set added [dict create]
foreach inst $new_cells {
  dict set added [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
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

# REPORT
set counts [dict create]
foreach inst $new_cells {
  dict incr counts [[$inst getMaster] getName]
}
set channel [open $build_dir/reports/eco_cells.txt w]
dict for {master count} $counts {
  puts $channel [format "%-24s %4d" $master $count]
}
puts $channel [format "%-24s %4d" total [llength $new_cells]]
close $channel
puts "ECO cells: [llength $new_cells] added"
write_db $build_dir/1_insert.odb
