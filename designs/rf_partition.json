{
  "top": "rf_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/ring_crossing.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cedaredge_rf_tb",
    "files": [
      "rtl/common/sram_256x128.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflicts +seed=2",
      "+test=calls +seed=3",
      "+test=spill +seed=4",
      "+test=cache +seed=5 +l1_ready_percent=40 +l1_response_percent=40 +l1_latency_min=20 +l1_latency_max=60",
      "+test=backpressure +seed=6 +l1_ready_percent=25 +l1_response_percent=30 +l1_latency_min=4 +l1_latency_max=80",
      "+test=drains +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=forced +seed=8",
      "+test=ring +seed=9 +ring_phase_ns=3.4",
      "+test=reset_core,reset_ready +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +ring_phase_ns=7.77",
      "+test=reset_ring +seed=11 +ring_phase_ns=5.9",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12 +ring_phase_ns=2.2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/check_trace.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rf_partition/config.mk",
    "sdc": [
      "flow/rf_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_warp_instructions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
