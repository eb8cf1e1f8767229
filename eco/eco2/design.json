{
  "top": "mcd",
  "files": [
    "build/eco2/src/rtl/mcd_sram_256x64.sv",
    "build/eco2/src/rtl/mcd_clock_gate.sv",
    "build/eco2/src/rtl/mcd_sync.sv",
    "build/eco2/src/rtl/mcd_reset_sync.sv",
    "build/eco2/src/rtl/mcd_chain_store.sv",
    "build/eco2/src/rtl/mcd_sort_buffer.sv",
    "build/eco2/src/rtl/mcd_merge_sorter.sv",
    "build/eco2/src/rtl/mcd_ingest.sv",
    "build/eco2/src/rtl/mcd_cross_compare.sv",
    "build/eco2/src/rtl/mcd_event_queue.sv",
    "build/eco2/src/rtl/mcd_active_table.sv",
    "build/eco2/src/rtl/mcd_emitter.sv",
    "build/eco2/src/rtl/mcd_sweep.sv",
    "build/eco2/src/rtl/mcd_regs.sv",
    "build/eco2/src/rtl/mcd_cdc.sv",
    "build/eco2/src/rtl/mcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.3529,
      "target_ns": 2.3529
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mcd_tb",
    "files": [
      "build/eco2/src/tb/models/fakeram_256x64.sv",
      "build/eco2/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco2/src/tb/mcd_tb_pkg.sv",
      "build/eco2/src/tb/mcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=errors",
      "+test=batches",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=crossing +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers",
      "+test=idle +seed=4",
      "+test=idle_resets +seed=5"
    ]
  },
  "spec": "build/eco2/src/doc/plan.rst",
  "model": "build/eco2/src/model/mcd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_1g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
