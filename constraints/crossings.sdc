# RX AND CORE FAMILIES
# rx_clk and core_clk come from different sources, with the clocks derived from each. Every
# path between the two families passes a synchronizer, a Gray pointer or a held handshake word.
# Bound it to the shortest period in the design so that the bits of one word arrive within one
# cycle of each other.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks $rx_clocks] -to [get_clocks $core_clocks]

# As above, from the core family into rx.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks $core_clocks] -to [get_clocks $rx_clocks]

# The phase between asynchronous clocks is arbitrary, so no hold relation exists between them.
set_false_path -hold -from [get_clocks $rx_clocks] -to [get_clocks $core_clocks]

# As above, from the core family into rx.
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks $rx_clocks]

# SCAN FAMILY AND FAST CLOCKS
# scan_clk is asynchronous to both fast clocks. Its paths into a fast domain carry a control bit
# that holds while scan_en is low, and the paths out of one end at a controller's scan clock gate
# while scan_clk is quiet. Bound them as above.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks $scan_clocks] -to [get_clocks [concat $rx_clocks $core_clocks]]

# As above, from the fast clocks into the scan family.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks [concat $rx_clocks $core_clocks]] -to [get_clocks $scan_clocks]

# Asynchronous clocks have no hold relation, as above.
set_false_path -hold -from [get_clocks $scan_clocks] -to [get_clocks [concat $rx_clocks $core_clocks]]

# As above, from the fast clocks into the scan family.
set_false_path -hold -from [get_clocks [concat $rx_clocks $core_clocks]] -to [get_clocks $scan_clocks]
