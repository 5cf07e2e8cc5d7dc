set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# TEST PINS
# Test mode: the controllers switch to scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Capture: every controller gives its one or two fast pulses.
set_case_analysis 0 [get_ports scan_en]

# CONTROLLER OUTPUTS
# The clock switch's enables are registers, so both inputs reach each controller output in
# capture. Each output carries its fast clock for the at-speed pulses and scan_clk as well.
create_generated_clock -name rx_clk_capture -source [get_ports rx_clk] -master_clock rx_clk \
  -divide_by 1 [get_pins u_occ_rx.u_mux.u_cell/Y]

# As above, the scan_clk side of the rx controller.
create_generated_clock -name scan_clk_rx -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -add [get_pins u_occ_rx.u_mux.u_cell/Y]

# As above, the fast side of the core controller.
create_generated_clock -name core_clk_capture -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 1 [get_pins u_occ_core.u_mux.u_cell/Y]

# As above, the scan_clk side of the core controller.
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -add [get_pins u_occ_core.u_mux.u_cell/Y]

# As above, the fast side of the cfg controller, from the divided clock.
create_generated_clock -name cfg_clk_capture -source [get_pins u_cfg_div.u_gate.u_icg/GCLK] \
  -master_clock cfg_clk -divide_by 1 [get_pins u_occ_cfg.u_mux.u_cell/Y]

# As above, the scan_clk side of the cfg controller.
create_generated_clock -name scan_clk_cfg -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -add [get_pins u_occ_cfg.u_mux.u_cell/Y]

# FORWARDED CLOCK
create_generated_clock -name cfg_clk_out -source [get_pins u_occ_cfg.u_mux.u_cell/Y] \
  -master_clock cfg_clk_capture -divide_by 1 [get_ports cfg_clk_out]

# CLOCK FAMILIES
set rx_clocks {rx_clk rx_clk_capture}
set core_clocks {core_clk core_clk_capture cfg_clk cfg_clk_capture cfg_clk_out}
set scan_clocks {scan_clk}
set switched_scan_clocks {scan_clk_rx scan_clk_core scan_clk_cfg}
set core_domain_clock core_clk_capture
set forwarded_clock cfg_clk_out

source $constraints/margins.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# SWITCHED CLOCKS
# All three controllers give fast pulses in capture while scan_clk stays low, so a register
# never sees a fast capture clock and a controller's scan clock in the same capture.
set_clock_groups -logically_exclusive \
  -group {rx_clk_capture core_clk_capture cfg_clk_capture cfg_clk_out} \
  -group {scan_clk_rx scan_clk_core scan_clk_cfg}

# The lane pins are timed against rx_clk, which is asynchronous to the controllers' scan
# clocks. Bound those paths as the other crossings.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks {rx_clk core_clk cfg_clk}] -to [get_clocks $switched_scan_clocks]

# scan_clk stays low through an at-speed capture, so the functional inputs reach the scan
# clocks' registers only as a crossing. Bound them by their input delay plus a core period.
set_max_delay -ignore_clock_latency 2100 -from [concat $lane_inputs $axi_inputs] -to [get_clocks $switched_scan_clocks]

# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks {rx_clk core_clk cfg_clk}] -to [get_clocks $switched_scan_clocks]

# SCAN PORTS IN CAPTURE
# The registers also carry their controller's scan clock here, so the tester's quarter cycle
# counts from the mean arrival of each chain's scan clock, as in shift.
foreach {clock first last} {scan_clk_rx 0 9 scan_clk_core 10 14 scan_clk_cfg 15 15} {
  set reference [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$reference -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# scan_en is 0, so scan_in reaches registers only through SI, which the scan mux does not select,
# and the tester reads scan_out only in shift. The paths still cross from scan_clk, so bound them
# as crossings: the tester's 2,000 ps plus one core period.
set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_in*]

# As above, from the chain ends to scan_out.
set_max_delay -ignore_clock_latency 3000 -to [get_ports scan_out*]
