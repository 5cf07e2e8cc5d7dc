{
  "top": "bantayan_dsk",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/occ.sv",
    "rtl/cfg_clock_divider.sv",
    "rtl/lane_frontend.sv",
    "rtl/dsk_framer.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/delay_line.sv",
    "rtl/deskew_correlator.sv",
    "rtl/lane_monitor.sv",
    "rtl/realigner.sv",
    "rtl/rx_datapath.sv",
    "rtl/async_fifo.sv",
    "rtl/gearbox_160_128.sv",
    "rtl/fas_search.sv",
    "rtl/frame_aligner.sv",
    "rtl/otu4_descrambler.sv",
    "rtl/otu4_framer.sv",
    "rtl/cfg_to_rx.sv",
    "rtl/rx_to_cfg.sv",
    "rtl/axi_regs.sv",
    "rtl/bantayan_dsk.sv"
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
      "tb/bench_pkg.sv",
      "tb/lane_source.sv",
      "tb/output_checker.sv",
      "tb/bantayan_dsk_tb.sv"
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
  "model": "model/bantayan_model.py",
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