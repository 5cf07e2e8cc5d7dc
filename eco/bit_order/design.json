{
  "top": "bantayan_dsk",
  "files": [
    "build/bit_order/src/rtl/sync_2ff.sv",
    "build/bit_order/src/rtl/clock_gate.sv",
    "build/bit_order/src/rtl/clock_mux.sv",
    "build/bit_order/src/rtl/reset_sync.sv",
    "build/bit_order/src/rtl/occ.sv",
    "build/bit_order/src/rtl/cfg_clock_divider.sv",
    "build/bit_order/src/rtl/lane_frontend.sv",
    "build/bit_order/src/rtl/dsk_framer.sv",
    "build/bit_order/src/rtl/sram_64x64_1r1w.sv",
    "build/bit_order/src/rtl/delay_line.sv",
    "build/bit_order/src/rtl/deskew_correlator.sv",
    "build/bit_order/src/rtl/lane_monitor.sv",
    "build/bit_order/src/rtl/realigner.sv",
    "build/bit_order/src/rtl/rx_datapath.sv",
    "build/bit_order/src/rtl/async_fifo.sv",
    "build/bit_order/src/rtl/gearbox_160_128.sv",
    "build/bit_order/src/rtl/fas_search.sv",
    "build/bit_order/src/rtl/frame_aligner.sv",
    "build/bit_order/src/rtl/otu4_descrambler.sv",
    "build/bit_order/src/rtl/otu4_framer.sv",
    "build/bit_order/src/rtl/cfg_to_rx.sv",
    "build/bit_order/src/rtl/rx_to_cfg.sv",
    "build/bit_order/src/rtl/axi_regs.sv",
    "build/bit_order/src/rtl/bantayan_dsk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.431,
      "target_ns": 1.431
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bantayan_dsk_tb",
    "files": [
      "build/bit_order/src/tb/bench_pkg.sv",
      "build/bit_order/src/tb/lane_source.sv",
      "build/bit_order/src/tb/output_checker.sv",
      "build/bit_order/src/tb/bantayan_dsk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/otu4_tx_frame.hex",
      "tests/cases/otu4_rx_frame.hex",
      "tests/cases/skew_cases.hex",
      "tests/cases/framer_schedule.hex"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=skew_early",
      "+test=skew_late",
      "+test=reset_lock",
      "+test=dsk_burst",
      "+test=resets",
      "+test=framer",
      "+test=fas_odd",
      "+test=monitor_lane",
      "+test=monitor_global",
      "+test=monitor_pair",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/bit_order/src/model/bantayan_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
