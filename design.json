{
  "top": "trough_cpc",
  "files": [
    "rtl/cpc_pkg.sv",
    "rtl/cpc_sync.sv",
    "rtl/cpc_reset_sync.sv",
    "rtl/cpc_clock_gate.sv",
    "rtl/cpc_sram_256x64.sv",
    "rtl/cpc_sram_128x64.sv",
    "rtl/cpc_tap_capture.sv",
    "rtl/cpc_decode.sv",
    "rtl/cpc_dispatch.sv",
    "rtl/cpc_bank_queue.sv",
    "rtl/cpc_held_table.sv",
    "rtl/cpc_sweeper.sv",
    "rtl/cpc_bank.sv",
    "rtl/cpc_fault_collect.sv",
    "rtl/cpc_async_fifo.sv",
    "rtl/cpc_link_rx.sv",
    "rtl/cpc_link_tx.sv",
    "rtl/cpc_link.sv",
    "rtl/cpc_error_unit.sv",
    "rtl/trough_cpc.sv"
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
      "tb/trough_cpc_tb_pkg.sv",
      "tb/trough_cpc_tb.sv"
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
  "model": "model/cpc_model.py",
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
