{
  "top": "sefton_cclm",
  "files": ["rtl/cclm_pkg.sv", "rtl/sefton_cclm.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
             {"port": "aclk", "period_ns": 1.818, "target_ns": 1.818}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/cclm_model.py",
  "macros": ["fakeram7_2048x39", "cclm_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/sefton_cclm/config.mk", "sdc": ["sdc/sefton_cclm_func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
