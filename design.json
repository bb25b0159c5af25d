{
  "top": "wattrelos",
  "files": [
    "rtl/wattrelos_pkg.sv",
    "rtl/shift_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x28.sv",
    "rtl/regfile_32x46.sv",
    "rtl/config_regs.sv",
    "rtl/event_counters.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/scoreboard.sv",
    "rtl/issue_queue.sv",
    "rtl/issue_select.sv",
    "rtl/register_file.sv",
    "rtl/operand_bypass.sv",
    "rtl/alu.sv",
    "rtl/address_pipe.sv",
    "rtl/rename_map.sv",
    "rtl/free_list.sv",
    "rtl/producer_table.sv",
    "rtl/slice_bank.sv",
    "rtl/slice_table.sv",
    "rtl/dispatch.sv",
    "rtl/commit_bank.sv",
    "rtl/commit_buffer.sv",
    "rtl/retire.sv",
    "rtl/lsu_port.sv",
    "rtl/mdu_port.sv",
    "rtl/result_arbiter.sv",
    "rtl/wattrelos.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wattrelos_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/front_end_model.sv",
      "tb/lsu_model.sv",
      "tb/mdu_model.sv",
      "tb/port3_model.sv",
      "tb/axi_master_model.sv",
      "tb/wattrelos_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pointer_chase",
      "+test=pointer_chase_unsteered",
      "+test=mispredict_trap",
      "+test=backpressure +seed=5",
      "+test=fence_order",
      "+test=dependent_pairs",
      "+test=core_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=axi_registers",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wattrelos_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
