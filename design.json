{
  "top": "monazite_dem",
  "files": [
    "rtl/monazite_sync.sv",
    "rtl/monazite_reset_sync.sv",
    "rtl/monazite_clock_gate.sv",
    "rtl/monazite_clk_ctrl.sv",
    "rtl/monazite_sincos_rom.sv",
    "rtl/monazite_atan_rom.sv",
    "rtl/monazite_recip_rom.sv",
    "rtl/monazite_amp_rom.sv",
    "rtl/monazite_regs.sv",
    "rtl/monazite_loader.sv",
    "rtl/monazite_bbuf.sv",
    "rtl/monazite_angle.sv",
    "rtl/monazite_seed.sv",
    "rtl/monazite_sched.sv",
    "rtl/monazite_gain.sv",
    "rtl/monazite_lane_control.sv",
    "rtl/monazite_lane.sv",
    "rtl/monazite_smem.sv",
    "rtl/monazite_trace.sv",
    "rtl/monazite_track_writer.sv",
    "rtl/monazite_frame_live.sv",
    "rtl/monazite_frame_stream.sv",
    "rtl/monazite_frame_decoder.sv",
    "rtl/monazite_frame.sv",
    "rtl/monazite_axis_fifo.sv",
    "rtl/monazite_dem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 14.285,
      "target_ns": 14.285
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monazite_dem_tb",
    "files": [
      "tb/monazite_dem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_slot",
      "+test=idle",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=freq_ends",
      "+test=flips",
      "+test=pauses",
      "+test=noise_mix",
      "+test=config_mid",
      "+test=reset_capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/detector.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel Non-Data-Aided Phase Detector Algorithms for 16-APSK Signals",
      "A New Method for Eliminating the Carrier Phase Equivocation of V&V Algorithm"
    ]
  }
}