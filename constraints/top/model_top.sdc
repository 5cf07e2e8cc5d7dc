# Constraints of a top that holds the block's timing model as instance $block.
# The top sets block and decoder_latency (the FEC decoder's clock arrival, in ps) first.

# CLOCKS
create_clock -name rx_clk -period 1431 [get_ports rx_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]

# REGISTER CLOCK
# The divider is inside the block, so the model relates the AXI4-Lite pins and
# cfg_clk_out to core_clk. cfg_clk_out passes every other core_clk pulse.
create_generated_clock -name cfg_clk_out -source [get_pins $block/core_clk] -edges {1 2 5} \
  [get_pins $block/cfg_clk_out]
set_propagated_clock [all_clocks]

# The block's register clock rises only with cfg_clk_out, so every AXI4-Lite
# check moves to the next cfg_clk_out edge instead of the next core_clk edge.
# make views_trial holds these checks to the flat design's, which times the
# same paths on the divided clock itself.
set axi_pins [get_pins $block/s_axi_*]
set_multicycle_path 2 -setup -end -from [get_clocks cfg_clk_out] -through $axi_pins -to [get_clocks core_clk]
set_multicycle_path 1 -hold -end -from [get_clocks cfg_clk_out] -through $axi_pins -to [get_clocks core_clk]
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -through $axi_pins -to [get_clocks cfg_clk_out]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -through $axi_pins -to [get_clocks cfg_clk_out]

# DECODER CLOCK
# The FEC decoder is clocked from the same core_clk tree as the block.
create_clock -name decoder_clk -period 1000
set_clock_latency $decoder_latency [get_clocks decoder_clk]

# UNCERTAINTY
# The block's own margins, so that the slacks compare with its sign-off.
set_clock_uncertainty -setup 43 [get_clocks rx_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk decoder_clk}]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk_out]
set_clock_uncertainty -setup 60 -from [get_clocks cfg_clk_out] -to [get_clocks core_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST PINS
set_case_analysis 0 [get_pins $block/test_mode]
set_case_analysis 0 [get_pins $block/scan_en]

# PORT BUDGETS
# The block's own budgets and output load, at top ports named as the block pins.
set_load 10 [all_outputs]

set lane_inputs [get_ports {rx_lane* rx_dsk*}]
set_input_delay -clock rx_clk -max 570 $lane_inputs
set_input_delay -clock rx_clk -min 60 $lane_inputs

set framer_outputs [get_ports out_*]
set_output_delay -clock decoder_clk -max 450 $framer_outputs
set_output_delay -clock decoder_clk -min 30 $framer_outputs

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rresp* s_axi_rdata*}]
set_input_delay -clock cfg_clk_out -max 1100 $axi_inputs
set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 1100 $axi_outputs
set_output_delay -clock cfg_clk_out -min 0 $axi_outputs
