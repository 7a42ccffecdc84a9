{
  "top": "frogfish",
  "files": [
    "build/queue128/src/rtl/frogfish_pkg.sv",
    "build/queue128/src/rtl/axi_slave.sv",
    "build/queue128/src/rtl/branch_select.sv",
    "build/queue128/src/rtl/btb.sv",
    "build/queue128/src/rtl/clock_gate.sv",
    "build/queue128/src/rtl/config_regs.sv",
    "build/queue128/src/rtl/direction_table.sv",
    "build/queue128/src/rtl/event_counters.sv",
    "build/queue128/src/rtl/fetch_port.sv",
    "build/queue128/src/rtl/frogfish.sv",
    "build/queue128/src/rtl/index_hash.sv",
    "build/queue128/src/rtl/next_address.sv",
    "build/queue128/src/rtl/redirect_unit.sv",
    "build/queue128/src/rtl/regfile_128x64.sv",
    "build/queue128/src/rtl/reset_sync.sv",
    "build/queue128/src/rtl/return_stack.sv",
    "build/queue128/src/rtl/sram_256x128.sv",
    "build/queue128/src/rtl/sram_256x64.sv",
    "build/queue128/src/rtl/target_queue.sv",
    "build/queue128/src/rtl/thread_arbiter.sv",
    "build/queue128/src/rtl/thread_state.sv",
    "build/queue128/src/rtl/update_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/queue128/src/model/macros/fakeram_256x64.v",
      "build/queue128/src/model/macros/fakeram_256x128.v",
      "build/queue128/src/model/macros/fakeregfile_128x64.v",
      "build/queue128/src/model/frogfish_reference.sv",
      "build/queue128/src/tb/frogfish_tb_pkg.sv",
      "build/queue128/src/tb/frogfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=redirect_storm_one +seed=2 +period_ns=1.0",
      "+test=redirect_storm_all +seed=3 +period_ns=1.0",
      "+test=updates +seed=4 +period_ns=1.0",
      "+test=collisions +seed=5 +period_ns=1.0",
      "+test=reset_core +seed=6 +period_ns=1.0",
      "+test=reset_axi +seed=7 +period_ns=1.0",
      "+test=registers +seed=8 +period_ns=1.0",
      "+test=queue_limits +seed=9 +period_ns=1.0",
      "+test=return_stack +seed=10 +period_ns=1.0",
      "+test=review +seed=11 +period_ns=1.0",
      "+test=random +seed=12 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/queue128/src/model/frogfish_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frogfish_queue128/setup.tcl",
    "sdc": [
      "constraints/frogfish_queue128_func.sdc"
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
