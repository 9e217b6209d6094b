{
  "top": "snowstorm_che",
  "files": [
    "rtl/che_clock_gate.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_bank_ram.sv",
    "rtl/che_bank_ctrl.sv",
    "rtl/che_ingress.sv",
    "rtl/che_config.sv",
    "rtl/che_correlator.sv",
    "rtl/che_drift_fit.sv",
    "rtl/che_weight_gen.sv",
    "rtl/che_combiner.sv",
    "rtl/che_egress.sv",
    "rtl/snowstorm_che.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.90422, "target_ns": 0.90422}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "che_tb",
    "files": ["tb/che_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early_close",
      "+test=config",
      "+test=backpressure",
      "+test=last_slot_fail",
      "+test=zero_energy",
      "+test=steady2",
      "+test=reset",
      "+test=malformed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/che_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_drain_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
