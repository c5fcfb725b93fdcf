{
  "top": "rf_partition",
  "files": ["rtl/common/*.sv", "rtl/partition/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cedaredge_rf_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "instance": "dut.u_partition0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/check_trace.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/rf_partition/config.mk", "sdc": ["flow/rf_partition/func.sdc"]},
  "goal": {"figure": "bench_warp_instructions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
