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
