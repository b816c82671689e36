{
  "top": "reduce_partition",
  "files": [
    "rtl/reduce_pkg.sv",
    "rtl/partition_pkg.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/memory_collar_1r1w.sv",
    "rtl/fp32_adder.sv",
    "rtl/bf16_round.sv",
    "rtl/element_lane.sv",
    "rtl/reorder_buffer.sv",
    "rtl/partition_read_sequencer.sv",
    "rtl/reduce_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tb_reduce_slice",
    "files": [
      "sim/macros/macro_fault_pkg.sv",
      "model/reduce_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/crossbar_model.sv",
      "tb/port_logic_model.sv",
      "tb/tap_driver.sv",
      "tb/tb_reduce_slice.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reduce_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=credits",
      "+test=bist",
      "+test=tap",
      "+test=resets",
      "+test=bist_resets",
      "+test=power_on +verilator+rand+reset+2 +verilator+seed+7",
      "+test=long_latency"
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/plan.rst",
  "model": "model/reduce_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/reduce_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
