{
  "top": "mir_top",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mir_tb",
    "files": [
      "tb/mir_tb_pkg.sv",
      "tb/mir_ref_model.sv",
      "tb/mir_tb_initiator.sv",
      "tb/mir_tb_target.sv",
      "tb/mir_tb_axi_check.sv",
      "tb/mir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=interleave",
      "+test=split",
      "+test=wdata",
      "+test=quarantine",
      "+test=faults",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=cfg",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mir_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "mir_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mir_top.func.sdc",
      "constraints/mir_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fwd_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
