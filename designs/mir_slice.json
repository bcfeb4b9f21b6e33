{
  "top": "mir_slice",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mir_tb",
    "files": [
      "rtl/top/*.v",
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
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/mir_slice.func.sdc",
      "constraints/mir_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
