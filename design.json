{
  "top": "mcd",
  "files": [
    "rtl/mcd_sram_256x64.sv",
    "rtl/mcd_clock_gate.sv",
    "rtl/mcd_sync.sv",
    "rtl/mcd_reset_sync.sv",
    "rtl/mcd_chain_store.sv",
    "rtl/mcd_sort_buffer.sv",
    "rtl/mcd_merge_sorter.sv",
    "rtl/mcd_ingest.sv",
    "rtl/mcd_cross_compare.sv",
    "rtl/mcd_event_queue.sv",
    "rtl/mcd_active_table.sv",
    "rtl/mcd_emitter.sv",
    "rtl/mcd_sweep.sv",
    "rtl/mcd_regs.sv",
    "rtl/mcd_cdc.sv",
    "rtl/mcd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "clk_fabric", "period_ns": 2.3529, "target_ns": 2.3529}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "mcd_tb",
    "files": ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv", "tb/mcd_tb_pkg.sv", "tb/mcd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "spec": "doc/plan.rst",
  "model": "model/mcd_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_event", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
