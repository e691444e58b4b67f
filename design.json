{
  "top": "bolero_spt",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    },
    {
      "port": "ev_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ev_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bolero_spt_tb",
    "files": [
      "tb/bolero_spt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=mixed +stall +seed=5",
      "+test=config+reset_core",
      "+test=config +stall +seed=3",
      "+test=handoff",
      "+test=handoff_busy+handoff_full +ev_locked",
      "+test=far_record+completion_order",
      "+test=pressure",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_both+reset_ev",
      "+test=reset_both +ev_offset_ps=911"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spt_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_inorder_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Majority-inverter graph (reference summary of Amaru, Gaillardon and De Micheli)"
    ]
  }
}
