{
  "top": "frogfish",
  "files": [
    "rtl/frogfish_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/branch_select.sv",
    "rtl/btb.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/direction_table.sv",
    "rtl/event_counters.sv",
    "rtl/fetch_port.sv",
    "rtl/frogfish.sv",
    "rtl/index_hash.sv",
    "rtl/next_address.sv",
    "rtl/redirect_unit.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/return_stack.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/target_queue.sv",
    "rtl/thread_arbiter.sv",
    "rtl/thread_state.sv",
    "rtl/update_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "frogfish_tb",
    "files": [
      "model/macros/fakeram_256x64.v",
      "model/macros/fakeram_256x128.v",
      "model/macros/fakeregfile_64x64.v",
      "model/frogfish_reference.sv",
      "tb/frogfish_tb_pkg.sv",
      "tb/frogfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=redirect_storm_one +seed=2",
      "+test=redirect_storm_all +seed=3",
      "+test=updates +seed=4",
      "+test=collisions +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_axi +seed=7",
      "+test=registers +seed=8",
      "+test=queue_limits +seed=9",
      "+test=return_stack +seed=10",
      "+test=review +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frogfish_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frogfish/setup.tcl",
    "sdc": [
      "constraints/frogfish_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
