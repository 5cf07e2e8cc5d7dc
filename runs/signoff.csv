name,figure,value
bantayan_dsk,bench_duty_pct,87.35
bantayan_dsk,bench_lock_cycles,1543
bantayan_dsk,bench_offsets,32
bantayan_dsk,bench_order_lock_cycles,1920
bantayan_dsk,bench_pin_to_fifo_cycles,12
bantayan_dsk,bench_power_from_ns,6638
bantayan_dsk,bench_power_to_ns,17068
bantayan_dsk,bench_reset_lock_cycles,1820
bantayan_dsk,cell_area_um2,5924.42
bantayan_dsk,core_area_um2,13581.1
bantayan_dsk,die_area_um2,14686
bantayan_dsk,excepted_endpoints,27080
bantayan_dsk,exceptions,29
bantayan_dsk,hold_slack_ns,0.009507
bantayan_dsk,lock_cycles_at_16_offsets,3086
bantayan_dsk,max_delays_ns,31.823
bantayan_dsk,period_ns,1
bantayan_dsk,power_mw,50.4114
bantayan_dsk,reset_lock_cycles_at_16_offsets,3640
bantayan_dsk,setup_slack_ns,0.102765
bantayan_dsk,synth_cells,33449
bantayan_dsk,timed_endpoints,55530
bantayan_dsk,wire_length_um,267552
bantayan_dsk_bit_order,bench_duty_pct,87.35
bantayan_dsk_bit_order,bench_lock_cycles,1543
bantayan_dsk_bit_order,bench_offsets,32
bantayan_dsk_bit_order,bench_order_lock_cycles,1920
bantayan_dsk_bit_order,bench_pin_to_fifo_cycles,12
bantayan_dsk_bit_order,bench_power_from_ns,6638
bantayan_dsk_bit_order,bench_power_to_ns,17068
bantayan_dsk_bit_order,bench_reset_lock_cycles,1820
bantayan_dsk_bit_order,cell_area_um2,5963.93
bantayan_dsk_bit_order,core_area_um2,13559.9
bantayan_dsk_bit_order,die_area_um2,14663.6
bantayan_dsk_bit_order,excepted_endpoints,27053
bantayan_dsk_bit_order,exceptions,29
bantayan_dsk_bit_order,hold_slack_ns,0.009104
bantayan_dsk_bit_order,lock_cycles_at_16_offsets,3086
bantayan_dsk_bit_order,max_delays_ns,31.823
bantayan_dsk_bit_order,period_ns,1
bantayan_dsk_bit_order,power_mw,50.4261
bantayan_dsk_bit_order,setup_slack_ns,0.102456
bantayan_dsk_bit_order,synth_cells,33439
bantayan_dsk_bit_order,timed_endpoints,55505
bantayan_dsk_bit_order,wire_length_um,267064
