{
  "top": "cde_slice",
  "files": [
    "rtl/cde_slice.sv",
    "rtl/slice_*.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cde_tb",
    "files": [
      "rtl/cde_top.sv",
      "rtl/top_*.sv",
      "rtl/synchronizer.sv",
      "tb/cde_tb_pkg.sv",
      "tb/cde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.slice[0].core",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=drain",
      "+test=config",
      "+test=status",
      "+test=forward",
      "+test=packer",
      "+test=burst",
      "+test=reset_core",
      "+test=reset_ts",
      "+test=reset_both",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cde_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cde_slice/config.mk",
    "sdc": [
      "constraints/cde_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
