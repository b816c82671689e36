{
  "top": "reduce_slice",
  "files": [
    "rtl/reduce_pkg.sv",
    "rtl/reduce_slice.sv",
    "rtl/reduce_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_reduce_slice",
    "files": ["model/reduce_model_pkg.sv", "tb/tb_reduce_slice.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/reduce_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/reduce_slice.mk", "sdc": ["constraints/reduce_slice/func.sdc"]},
  "goal": {"figure": "bench_result_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
