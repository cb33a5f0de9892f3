{
  "top": "bsm",
  "files": [
    "rtl/bsm_bist.sv",
    "rtl/bsm_bist_collar.sv",
    "rtl/bsm_clock_gate.sv",
    "rtl/bsm_correction.sv",
    "rtl/bsm_dose.sv",
    "rtl/bsm_fit_cut_rom.sv",
    "rtl/bsm_fit_divider.sv",
    "rtl/bsm_fit_engine.sv",
    "rtl/bsm_fit_lane.sv",
    "rtl/bsm_fit_multiplier.sv",
    "rtl/bsm_fit_root.sv",
    "rtl/bsm_fit_weight_rom.sv",
    "rtl/bsm_frame_buffer.sv",
    "rtl/bsm_packet.sv",
    "rtl/bsm_reset_sync.sv",
    "rtl/bsm_scan_exit.sv",
    "rtl/bsm_result.sv",
    "rtl/bsm_sram_256x32.sv",
    "rtl/bsm_sram_256x48.sv",
    "rtl/bsm_sram_512x64.sv",
    "rtl/bsm_sync.sv",
    "rtl/bsm_tap.sv",
    "rtl/bsm_tracker.sv",
    "rtl/bsm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsm_tb",
    "files": [
      "tb/bsm_tb_pkg.sv",
      "tb/bsm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=overdose +seed=2",
      "+test=fit +seed=3",
      "+test=spots +seed=4",
      "+test=noise +seed=5",
      "+test=packets +seed=6",
      "+test=backpressure +seed=7",
      "+test=resets +seed=8",
      "+test=arming +seed=9",
      "+test=bist +seed=10",
      "+test=jtag +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bsm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
