{
  "top": "trough_cpc",
  "files": [
    "build/eco/src/rtl/cpc_pkg.sv",
    "build/eco/src/rtl/cpc_sync.sv",
    "build/eco/src/rtl/cpc_reset_sync.sv",
    "build/eco/src/rtl/cpc_clock_gate.sv",
    "build/eco/src/rtl/cpc_sram_256x64.sv",
    "build/eco/src/rtl/cpc_sram_128x64.sv",
    "build/eco/src/rtl/cpc_tap_capture.sv",
    "build/eco/src/rtl/cpc_decode.sv",
    "build/eco/src/rtl/cpc_dispatch.sv",
    "build/eco/src/rtl/cpc_bank_queue.sv",
    "build/eco/src/rtl/cpc_held_table.sv",
    "build/eco/src/rtl/cpc_sweeper.sv",
    "build/eco/src/rtl/cpc_bank.sv",
    "build/eco/src/rtl/cpc_fault_collect.sv",
    "build/eco/src/rtl/cpc_async_fifo.sv",
    "build/eco/src/rtl/cpc_link_rx.sv",
    "build/eco/src/rtl/cpc_link_tx.sv",
    "build/eco/src/rtl/cpc_link.sv",
    "build/eco/src/rtl/cpc_error_unit.sv",
    "build/eco/src/rtl/trough_cpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "link_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trough_cpc_tb",
    "files": [
      "build/eco/src/tb/trough_cpc_tb_pkg.sv",
      "build/eco/src/tb/trough_cpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=faults",
      "+test=forward",
      "+test=sweep",
      "+test=capacity",
      "+test=storm",
      "+test=link",
      "+test=reset_main",
      "+test=reset_link",
      "+test=reset_both",
      "+test=held",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/cpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
