{
  "top": "smr",
  "files": [
    "rtl/smr.sv",
    "rtl/smr_accum.sv",
    "rtl/smr_axi.sv",
    "rtl/smr_clock_gate.sv",
    "rtl/smr_deskew.sv",
    "rtl/smr_inflight.sv",
    "rtl/smr_issue.sv",
    "rtl/smr_jacobian.sv",
    "rtl/smr_map_bank.sv",
    "rtl/smr_map_mgr.sv",
    "rtl/smr_point_buffer.sv",
    "rtl/smr_pose_table.sv",
    "rtl/smr_probe.sv",
    "rtl/smr_regs.sv",
    "rtl/smr_reset_sync.sv",
    "rtl/smr_row_hash.sv",
    "rtl/smr_sram_256x256.sv",
    "rtl/smr_sram_64x256.sv",
    "rtl/smr_sync.sv",
    "rtl/smr_transform.sv",
    "rtl/smr_voxel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smr_tb",
    "files": [
      "tb/smr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ingest",
      "+test=idle",
      "+test=map_ops",
      "+test=spill_bank +then=edges",
      "+test=ground",
      "+test=errors",
      "+test=sweeps",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=nearest",
      "+test=match_gate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
