{
  "top": "cclm_lane",
  "files": ["rtl/cclm_pkg.sv", "rtl/cclm_lane.sv", "rtl/cclm_lane_ports.sv", "rtl/cclm_lane_ctrl.sv",
            "rtl/cclm_fifo.sv", "rtl/cclm_downsample.sv", "rtl/cclm_neighbor.sv", "rtl/cclm_fit.sv",
            "rtl/cclm_score.sv", "rtl/cclm_transform.sv", "rtl/cclm_dct16.sv", "rtl/cclm_quant.sv",
            "rtl/cclm_dequant.sv", "rtl/cclm_idct16.sv", "rtl/cclm_corner_turn.sv", "rtl/cclm_recon.sv",
            "rtl/cclm_rf64x64.sv", "rtl/cclm_rf128x64.sv", "rtl/cclm_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "cclm_lane_tb", "files": ["tb/cclm_lane_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20,
            "plusargs": [
              "+test=workload +case=lane_row",
              "+test=stalls +case=lane_top +seed=2",
              "+test=long_stalls +case=lane_row +seed=3",
              "+test=chroma_rate +case=lane_row +seed=4",
              "+test=row0 +case=lane_top",
              "+test=poison +case=lane_poison +seed=5",
              "+test=reset +case=lane_top +seed=6",
              "+test=reset_out +case=lane_row +seed=7",
              "+test=pictures +case=lane_pictures +seed=9",
              "+test=reset_short +case=lane_row +seed=8"
            ]},
  "spec": "doc/plan.rst",
  "model": "model/cclm_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cclm_lane/config.mk", "sdc": ["sdc/cclm_lane_func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
