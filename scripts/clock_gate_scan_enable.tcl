set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to join the clock gates to"
}

# Synthesis ties SE of the gates that it inferred low. They join scan_en so
# that scan shift opens every gate.
set joined 0
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL"} {
    if {$net eq $scan_enable} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "clock gate [$inst getName] has SE on [$net getName], neither scan_en nor a tie"
    }
    $enable disconnect
    dict set tie_nets [$net getName] $net
  }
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
puts "Clock gate scan enable: $joined gates joined to scan_en"
