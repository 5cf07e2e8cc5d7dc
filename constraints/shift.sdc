set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# TEST PINS
# Test mode: the controllers switch to scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Shift: every controller passes scan_clk and blocks its fast clock. The constant goes on each
# fast gate's enable rather than on scan_en, which the tester holds at 1 through shift, so that
# the paths from scan_en to the scan flops and to the controllers are timed in this mode.
set_case_analysis 0 [get_pins {u_occ_rx.u_fast_gate.u_icg/ENA u_occ_core.u_fast_gate.u_icg/ENA u_occ_cfg.u_fast_gate.u_icg/ENA}]

# CONTROLLER OUTPUTS
# Each controller passes scan_clk alone during shift.
create_generated_clock -name scan_clk_rx -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_occ_rx.u_mux.u_cell/Y]

# As above, at the core controller.
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_occ_core.u_mux.u_cell/Y]

# As above, at the cfg controller.
create_generated_clock -name scan_clk_cfg -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_occ_cfg.u_mux.u_cell/Y]

# FORWARDED CLOCK
create_generated_clock -name scan_clk_cfg_out -source [get_pins u_occ_cfg.u_mux.u_cell/Y] \
  -master_clock scan_clk_cfg -divide_by 1 [get_ports cfg_clk_out]

# CLOCK FAMILIES
set rx_clocks {rx_clk}
set core_clocks {core_clk cfg_clk}
set scan_clocks {scan_clk scan_clk_rx scan_clk_core scan_clk_cfg scan_clk_cfg_out}
set core_domain_clock scan_clk_core
set forwarded_clock scan_clk_cfg_out

source $constraints/margins.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# FUNCTIONAL INPUTS IN SHIFT
# scan_en is 1, so every scan flop takes SI and the lane and AXI4-Lite inputs reach no register.
# Their paths still cross into the shift clocks, so bound them by their input delay plus a
# core period.
set_max_delay -ignore_clock_latency 2100 -from [concat $lane_inputs $axi_inputs]

# SCAN DATA
# The tester drives and samples a quarter of its cycle from the mean arrival of each chain's
# shift clock: chains 0 to 9 are rx, 10 to 14 core and 15 cfg.
foreach {clock first last} {scan_clk_rx 0 9 scan_clk_core 10 14 scan_clk_cfg 15 15} {
  set reference [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$reference -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# SCAN ENABLE
# The tester changes scan_en up to 2 ns after the mean arrival of scan_clk (its input delay) and holds
# scan_clk low for three fast cycles, three cfg cycles on chain 15. Each controller opens its scan
# gate two fast cycles after scan_en reaches its synchronizer.
foreach {clock cycles} {scan_clk_rx 4293 scan_clk_core 3000 scan_clk_cfg 6000} {
  # Every scan flop and clock gate takes the new scan_en within three fast cycles of the change.
  set_max_delay [expr {2000 + $cycles}] -from [get_ports scan_en] -to [get_clocks $clock]
}

foreach {controller half_cycle} {u_occ_rx 715 u_occ_core 500 u_occ_cfg 1000} {
  # scan_en reaches the synchronizer within half a fast cycle of the change.
  set_max_delay -ignore_clock_latency [expr {2000 + $half_cycle}] -from [get_ports scan_en] \
    -to [get_pins $controller.u_shift_sync.meta_reg/D]
  # The synchronizer's output reaches the scan gate within the other half.
  set_max_delay -ignore_clock_latency $half_cycle -from [get_pins $controller.u_shift_sync.stable_reg/CLK] \
    -to [get_pins $controller.u_scan_gate.u_icg/ENA]
}

# The synchronizers sample scan_en with the fast clocks, which have no phase relation to the tester.
set_false_path -hold -from [get_ports scan_en] -to [get_pins u_occ_*.u_shift_sync.meta_reg/D]
