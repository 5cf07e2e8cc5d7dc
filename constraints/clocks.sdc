# PORT CLOCKS
create_clock -name rx_clk -period 1431 [get_ports rx_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name scan_clk -period 8000 [get_ports scan_clk]

# REGISTER CLOCK
# Defined on the divider's clock gate, not on its toggle register. The gate passes every other
# core pulse whole, so the divided clock is high for 500 ps of every 2,000.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_cfg_div.u_gate.u_icg/GCLK]
