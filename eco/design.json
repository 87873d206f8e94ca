{
  "top": "bicm",
  "files": [
    "build/eco/src/rtl/bicm_sync.v",
    "build/eco/src/rtl/bicm_reset_sync.v",
    "build/eco/src/rtl/bicm_clock_gate.v",
    "build/eco/src/rtl/bicm_clock_mux.v",
    "build/eco/src/rtl/frame_ram.v",
    "build/eco/src/rtl/table_ram.v",
    "build/eco/src/rtl/eng_transpose.v",
    "build/eco/src/rtl/eng_write.v",
    "build/eco/src/rtl/eng_buffer.v",
    "build/eco/src/rtl/eng_read.v",
    "build/eco/src/rtl/eng_tables.v",
    "build/eco/src/rtl/eng_map.v",
    "build/eco/src/rtl/bicm_engine.v",
    "build/eco/src/rtl/bicm_enc_rx.v",
    "build/eco/src/rtl/bicm_dispatch.v",
    "build/eco/src/rtl/bicm_tables.v",
    "build/eco/src/rtl/bicm_ring.v",
    "build/eco/src/rtl/bicm_ring_cdc.v",
    "build/eco/src/rtl/bicm.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.772,
      "target_ns": 8.772
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "bicm_tb",
    "files": [
      "build/eco/src/tb/bicm_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=7",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=burst",
      "+test=review+wide_tail",
      "+test=counts",
      "+test=sweep",
      "+test=reset_values+pre_enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bicm_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ATSC A/322, Physical Layer Protocol",
      "Damiani and De Micheli, Recurrence Equations and the Optimization of Synchronous Logic Circuits"
    ]
  }
}
