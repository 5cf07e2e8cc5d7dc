set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/final/bantayan_dsk.odb
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

# DOWNSIZE ONE BRANCH
# Three buffers in series on the rx tree's west branch become BUFx2. Each is
# slid along its row until the new output pin covers the point where the
# routed output wire lands, so that extraction still sees the driver.
foreach name {clkbuf_2_0_0_rx_domain_clk clkbuf_3_0__f_rx_domain_clk clkbuf_leaf_2_rx_domain_clk} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock buffer $name is not in the database"
  }
  set output [$inst findITerm Y]
  set pin [$output getBBox]
  set landing {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [[$output getNet] getWire]
  while {[set code [$decoder next]] != 12} {
    if {$code == 4 || $code == 5} {
      lassign [$decoder getPoint] x y
      if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
        set landing $x
      }
    }
  }
  if {$landing eq ""} {
    error "no wire lands on the output of $name"
  }
  set old_master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  $inst swapMaster $weak
  set pin [[$inst findITerm Y] getBBox]
  $inst setLocation [expr {$x + $landing - ([$pin xMin] + [$pin xMax]) / 2}] $y
  puts "$name: $old_master replaced by [$weak getName]"
}

write_db $build_dir/final/bantayan_dsk.odb
