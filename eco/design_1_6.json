{
  "top": "cotinga_dqb",
  "files": [
    "build/cotinga_dqb_1_6/src/rtl/dqb_sync.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_reset_sync.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_clock_gate.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_clock_mux.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_occ.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_gray_counter.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_sram_cell.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_sram_link.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_sram_table.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_ingress.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_alloc.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_queue_pipe.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_sched.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_arbiter.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_xbar.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_prefetch.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_egress_fifo.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_egress.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_migrate.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_cfg_port.sv",
    "build/cotinga_dqb_1_6/src/rtl/dqb_regs.sv",
    "build/cotinga_dqb_1_6/src/rtl/cotinga_dqb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0717,
      "target_ns": 1.0717
    },
    {
      "port": "clk_tx",
      "period_ns": 1.6075,
      "target_ns": 1.6075
    },
    {
      "port": "clk_cfg",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cotinga_dqb_tb",
    "files": [
      "build/cotinga_dqb_1_6/src/tb/cotinga_dqb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets_tx_cfg +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets_core +seed=3",
      "+test=migrate",
      "+test=migrate +seed=2",
      "+test=regs",
      "+test=full",
      "+test=review",
      "+test=release_1_3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/cotinga_dqb_1_6/src/model/dqb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
