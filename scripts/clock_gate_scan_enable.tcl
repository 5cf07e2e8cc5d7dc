set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to join the clock gates to"
}

# Follows a clock net back through buffers, inverters and clock gates, and
# tells whether it starts at a top-level port.
proc clock_from_port {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm GCLK]
    if {$gate_clock ne "NULL" && [$gate_clock getNet] eq $net} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [$inst isSequential]} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Synthesis ties SE of every gate low. The gates between the clock ports and
# the controllers' clock switches (the controllers' own and the divider's)
# decide alone when a clock passes, so their SE stays tied. Every gate below a
# controller joins scan_en so that scan shift opens it.
set joined 0
set kept 0
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    set tied [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
  }
  if {[clock_from_port [[$inst findITerm CLK] getNet]]} {
    if {!$tied} {
      error "clock gate [$inst getName] ahead of a controller has SE not tied low"
    }
    incr kept
    continue
  }
  if {$net eq "NULL"} {
    $enable connect $scan_enable
    incr joined
    continue
  }
  if {!$tied} {
    error "clock gate [$inst getName] has SE on [$net getName], neither scan_en nor a tie"
  }
  $enable disconnect
  dict set tie_nets [$net getName] $net
  $enable connect $scan_enable
  incr joined
}

# TIE CELLS LEFT WITHOUT LOADS
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set tie [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Clock gate scan enable: $joined gates joined to scan_en, $kept ahead of the controllers left tied low"
