set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to join the scan flops to"
}

# DFFHQN to SDFH of the same drive and flavour, under the same name. The
# asynchronously reset DFFASRHQN have no scan twin and stay.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # Until the chains are stitched SI is held on the flop's own QN, which gives
  # it the load and hold path of a chain and keeps it from being unconstrained.
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
puts "Scan swap: $swapped flip-flops"
