{
  "top": "kithara_sme",
  "files": ["rtl/common/*.sv", "rtl/chain/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ksme_tb",
    "files": ["tb/ksme_ref_pkg.sv", "tb/ksme_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=scale", "+test=peaks", "+test=stop", "+test=flat", "+test=drop",
                 "+test=backpressure", "+test=core_reset", "+test=ring_reset", "+test=fill", "+test=gap", "+test=config"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ksme_ref_pkg.sv",
  "macros": ["ksme_chain", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/kithara_sme.func.sdc"]},
  "goal": {"figure": "bench_ndp_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
