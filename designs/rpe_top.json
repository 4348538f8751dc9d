{
  "top": "rpe_top",
  "files": [
    "rtl/*.sv"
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
    "sync": false
  },
  "bench": {
    "top": "rpe_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "rpe_slice",
    "rpe_region_table",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpe_top/setup.tcl",
    "sdc": [
      "constraints/rpe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
