{
  "top": "sora_pissodes",
  "files": [
    "rtl/size/sora_pissodes_ch9_size.sv",
    "rtl/sora_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/sample_if.sv",
    "rtl/sample_bus.sv",
    "rtl/lane.sv",
    "rtl/dump_queue.sv",
    "rtl/loop_engine.sv",
    "rtl/slip_test.sv",
    "rtl/filter_engine.sv",
    "rtl/record_writer.sv",
    "rtl/host_link.sv",
    "rtl/config_regs.sv",
    "rtl/sora_core.sv",
    "rtl/sora_pissodes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 26.18,
      "target_ns": 26.18
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sora_tb",
    "files": [
      "tb/sora_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=requests",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_link",
      "+test=reset_por",
      "+test=epochs_park_reseed",
      "+test=seed_idle",
      "+test=slip",
      "+test=overrun"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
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
