{
  "top": "vcb",
  "files": [
    "rtl/vcb_pkg.sv",
    "rtl/b2s_add_step.sv",
    "rtl/b2s_engine.sv",
    "rtl/ctrl_regs.sv",
    "rtl/digest_tx.sv",
    "rtl/job_dispatch.sv",
    "rtl/lde_rx.sv",
    "rtl/leaf_pack.sv",
    "rtl/ring_node.sv",
    "rtl/tile_buffer.sv",
    "rtl/tree_stage.sv",
    "rtl/vcb.sv",
    "rtl/vcb_clock_gate.sv",
    "rtl/vcb_clock_mux.sv",
    "rtl/vcb_reset_sync.sv",
    "rtl/vcb_snapshot_cdc.sv",
    "rtl/vcb_sram_256x64.sv",
    "rtl/vcb_sram_64x256.sv",
    "rtl/vcb_start_cdc.sv",
    "rtl/vcb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "vcb_tb",
    "files": [
      "tb/b2s_ref_pkg.sv",
      "tb/ring_node_model.sv",
      "tb/vcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=dready",
      "+test=errors",
      "+test=ring",
      "+test=status",
      "+test=resets",
      "+test=ring_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vcb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
