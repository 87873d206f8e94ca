{
  "top": "bicm",
  "files": [
    "rtl/bicm_sync.v",
    "rtl/bicm_reset_sync.v",
    "rtl/bicm_clock_gate.v",
    "rtl/bicm_clock_mux.v",
    "rtl/frame_ram.v",
    "rtl/table_ram.v",
    "rtl/eng_transpose.v",
    "rtl/eng_write.v",
    "rtl/eng_buffer.v",
    "rtl/eng_read.v",
    "rtl/eng_tables.v",
    "rtl/eng_map.v",
    "rtl/bicm_engine.v",
    "rtl/bicm_enc_rx.v",
    "rtl/bicm_dispatch.v",
    "rtl/bicm_tables.v",
    "rtl/bicm_ring.v",
    "rtl/bicm_ring_cdc.v",
    "rtl/bicm.v"
  ],
  "inc": [
    "rtl"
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
      "tb/bicm_tb.sv"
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
      "+test=stress +seed=7",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=burst",
      "+test=review+wide_tail+labels+block_interleaver",
      "+test=counts",
      "+test=sweep",
      "+test=reset_values+pre_enable+engine_wait+input_checks"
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
