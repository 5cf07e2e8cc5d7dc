set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/final/bantayan_dsk.odb
set block [ord::get_db_block]

# ONE FLOP FROM EACH CHAIN
# Position 301 of chain 2 (rx) and position 101 of chain 12 (core), as the
# stitcher listed them.
set picks [dict create 2 301 12 101]
set chain -1
set position 0
set names {}
set handle [open $build_dir/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
  } elseif {[string trim $line] ne ""} {
    incr position
    if {[dict exists $picks $chain] && [dict get $picks $chain] == $position} {
      lappend names [string trim $line]
    }
  }
}
close $handle
if {[llength $names] != 2} {
  error "found [llength $names] of the two flops: $names"
}

# SWAP THE SCAN INPUTS
set inputs {}
foreach name $names {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "flop $name is not in the database"
  }
  lappend inputs [$inst findITerm SI]
}
lassign $inputs first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs swapped: [lindex $names 0] now on [$second_net getName], [lindex $names 1] on [$first_net getName]"

write_db $build_dir/final/bantayan_dsk.odb
