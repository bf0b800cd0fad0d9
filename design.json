{
  "top": "jerez_chn",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/metal_revision.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/nco_mixer.sv",
    "rtl/decimator.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_array.sv",
    "rtl/equalizer.sv",
    "rtl/eq_table.sv",
    "rtl/cfg_ring.sv",
    "rtl/cfg_regs.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/align_buffer.sv",
    "rtl/blender.sv",
    "rtl/jerez_chn.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jerez_chn_tb",
    "files": [
      "tb/jerez_chn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/jerez_chn"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=phases",
      "+test=stalls",
      "+test=interval",
      "+test=torn",
      "+test=resets",
      "+test=handshake",
      "+test=registers",
      "+test=halt",
      "+test=scanmode",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/jerez_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jerez_chn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
