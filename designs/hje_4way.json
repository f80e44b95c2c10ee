{
  "top": "hje",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/hje_sync.sv",
    "rtl/hje_reset_sync.sv",
    "rtl/hje_clock_gate.sv",
    "rtl/hje_sram_256x128.sv",
    "rtl/hje_slice.sv",
    "rtl/hje_regfile_64x64.sv",
    "rtl/hje_hash.sv",
    "rtl/hje_ingest.sv",
    "rtl/hje_queue.sv",
    "rtl/hje_pick.sv",
    "rtl/hje_merge.sv",
    "rtl/hje_counters.sv",
    "rtl/hje_apb_regs.sv",
    "rtl/hje.sv"
  ],
  "inc": [],
  "defines": {"HJE_WAYS": "4"},
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hje_tb",
    "files": ["tb/hje_tb_pkg.sv", "tb/hje_tb.sv"],
    "inc": [],
    "defines": {"HJE_WAYS": "4"},
    "data": ["tests/cases"],
    "seconds": 3,
    "plusargs": [
      "+test=workload +cases=tests/cases/ways4",
      "+test=random02 +cases=tests/cases/ways4",
      "+test=resets +cases=tests/cases/ways4",
      "+test=reset_min +verilator+rand+reset+2 +cases=tests/cases/ways4",
      "+test=backpressure +cases=tests/cases/ways4",
      "+test=skew +cases=tests/cases/ways4",
      "+test=window +cases=tests/cases/ways4",
      "+test=seed +cases=tests/cases/ways4",
      "+test=late_punct +cases=tests/cases/ways4",
      "+test=gap +cases=tests/cases/ways4",
      "+test=apb_reset +cases=tests/cases/ways4",
      "+test=gap_own_head +cases=tests/cases/ways4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hjemodel/engine.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "hje_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/hje_4way/setup.tcl", "sdc": ["constraints/hje_func.sdc"]},
  "goal": {"figure": "bench_slice_tuples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
