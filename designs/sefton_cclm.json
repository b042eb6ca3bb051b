{
  "top": "sefton_cclm",
  "files": ["rtl/cclm_pkg.sv", "rtl/sefton_cclm.sv", "rtl/cclm_io_regs.sv", "rtl/cclm_dispatch.sv",
            "rtl/cclm_station.sv", "rtl/cclm_collect.sv", "rtl/cclm_above_line.sv", "rtl/cclm_ram2048x39.sv",
            "rtl/cclm_axi_regs.sv", "rtl/cclm_reset_sync.sv", "rtl/cclm_latency_check.sv", "rtl/cclm_lane.sv",
            "rtl/cclm_lane_ports.sv", "rtl/cclm_lane_ctrl.sv", "rtl/cclm_fifo.sv", "rtl/cclm_downsample.sv",
            "rtl/cclm_neighbor.sv", "rtl/cclm_fit.sv", "rtl/cclm_score.sv", "rtl/cclm_transform.sv",
            "rtl/cclm_dct16.sv", "rtl/cclm_quant.sv", "rtl/cclm_dequant.sv", "rtl/cclm_idct16.sv",
            "rtl/cclm_corner_turn.sv", "rtl/cclm_recon.sv", "rtl/cclm_rf64x64.sv", "rtl/cclm_rf128x64.sv",
            "rtl/cclm_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
             {"port": "aclk", "period_ns": 1.818, "target_ns": 1.818}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "sefton_cclm_tb", "files": ["tb/sefton_cclm_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": [
              "+test=framing +case=top_reset",
              "+test=axi_reset +case=top_reset +seed=5",
              "+test=both_resets +case=top_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
              "+test=core_reset +case=top_reset +seed=4",
              "+test=held_luma +case=top_hold",
              "+test=held_luma +case=top_join",
              "+test=long_stalls +case=top_narrow +seed=3 +line_flip_addr=20 +line_flip_mask=40000800 +line_flip2_addr=28 +line_flip2_mask=20 +ecc_corrected=6 +ecc_uncorrected=6",
              "+test=pictures +case=top_pictures +seed=2",
              "+test=workload +case=top_workload"
            ]},
  "spec": "doc/plan.rst",
  "model": "model/cclm_model.py",
  "macros": ["fakeram7_2048x39", "cclm_lane", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sefton_cclm/config.mk", "sdc": ["sdc/sefton_cclm_func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
