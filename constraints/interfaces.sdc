source /opt/signoff/sdc.tcl

# LANE INPUTS
# The lanes are source-synchronous with rx_clk, so their budget counts from the clock pin.
set lane_inputs [get_ports {rx_lane* rx_dsk*}]
set_input_delay -clock rx_clk -max 570 $lane_inputs
set_input_delay -clock rx_clk -min 60 $lane_inputs

# FRAMER OUTPUTS
set framer_outputs [get_ports out_*]
set framer_reference [at_mean_arrival $core_domain_clock]
set_output_delay {*}$framer_reference -max 450 $framer_outputs
set_output_delay {*}$framer_reference -min 30 $framer_outputs

# AXI4-LITE
# The master samples and drives on the forwarded register clock.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rresp* s_axi_rdata*}]
set_input_delay -clock $forwarded_clock -max 1100 $axi_inputs
set_input_delay -clock $forwarded_clock -min 0 $axi_inputs
set_output_delay -clock $forwarded_clock -max 1100 $axi_outputs
set_output_delay -clock $forwarded_clock -min 0 $axi_outputs

# TEST PINS
# The tester drives them within a quarter of its cycle from the mean arrival of scan_clk.
set test_inputs [get_ports {scan_en test_mode}]
set test_reference [at_mean_arrival scan_clk]
set_input_delay {*}$test_reference -max 2000 $test_inputs
set_input_delay {*}$test_reference -min 0 $test_inputs

# RESET PINS
set reset_inputs [get_ports {rx_rst_n core_rst_n cfg_rst_n}]

# The resets are asynchronous at the pins and released through each domain's synchronizer.
# Bound them to one core period so that a release reaches every synchronizer and the divider
# within one cycle.
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs

# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from $reset_inputs
