{
  "top": "reduce_slice",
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
    "rtl/reduce_partition.sv",
    "rtl/bist_controller.sv",
    "rtl/bist_march.sv",
    "rtl/bist_start_detect.sv",
    "rtl/credit_counter.sv",
    "rtl/credit_return.sv",
    "rtl/group_table.sv",
    "rtl/memory_collar_single.sv",
    "rtl/read_issue.sv",
    "rtl/reduce_slice.sv",
    "rtl/request_input.sv",
    "rtl/request_lookup.sv",
    "rtl/result_fifo.sv",
    "rtl/result_output.sv",
    "rtl/sram_single_32x46.sv",
    "rtl/status_counters.sv",
    "rtl/sync_2.sv",
    "rtl/sync_reset.sv",
    "rtl/tag_allocator.sv",
    "rtl/tag_first.sv",
    "rtl/tag_picker.sv",
    "rtl/tag_tracker.sv",
    "rtl/tap_controller.sv",
    "rtl/tap_state_machine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reduce_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_32x46",
    "reduce_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/reduce_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
