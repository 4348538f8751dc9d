{
  "top": "rpe_slice",
  "files": [
    "rtl/rpe_slice*.sv",
    "rtl/rpe_sram_64x256.sv",
    "rtl/rpe_regfile_128x64.sv",
    "rtl/rpe_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpe_tb",
    "files": [
      "rtl/rpe_top*.sv",
      "rtl/rpe_region_table*.sv",
      "rtl/rpe_sync.sv",
      "rtl/rpe_lockup.sv",
      "rtl/rpe_sram_256x64.sv",
      "rtl/rpe_sram_256x128.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=ordering +seed=1",
      "+test=misses +seed=2",
      "+test=errors +seed=3",
      "+test=config +seed=4",
      "+test=backpressure +seed=5",
      "+test=short +seed=6",
      "+test=reset +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=holds +seed=10",
      "+test=rates +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpe_slice/setup.tcl",
    "sdc": [
      "constraints/rpe_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
