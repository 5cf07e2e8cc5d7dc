set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# TEST PINS
# Mission mode: the chip ties test_mode low, so each controller passes its fast clock.
set_case_analysis 0 [get_ports test_mode]

# Mission mode: the chip ties scan_en low as well.
set_case_analysis 0 [get_ports scan_en]

# FORWARDED CLOCK
create_generated_clock -name cfg_clk_out -source [get_pins u_occ_cfg.u_mux.u_cell/Y] -master_clock cfg_clk \
  -divide_by 1 [get_ports cfg_clk_out]

# CLOCK FAMILIES
set rx_clocks {rx_clk}
set core_clocks {core_clk cfg_clk cfg_clk_out}
set scan_clocks {scan_clk}
set core_domain_clock core_clk
set forwarded_clock cfg_clk_out

source $constraints/margins.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# SCAN PORTS OUT OF SHIFT
set_input_delay -clock scan_clk -max 2000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 2000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# scan_en is 0, so scan_in reaches registers only through SI, which the scan mux does not select,
# and the tester reads scan_out only in shift. The paths still cross from scan_clk, so bound them
# as crossings: the tester's 2,000 ps plus one core period.
set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_in*]

# As above, from the chain ends to scan_out.
set_max_delay -ignore_clock_latency 3000 -to [get_ports scan_out*]
