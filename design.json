{
  "top": "harebell_sbp",
  "files": [
    "rtl/harebell_pkg.sv",
    "rtl/sram_single_port.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/harebell_sbp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pri",  "period_ns": 8.68,  "target_ns": 8.68},
    {"port": "clk_red",  "period_ns": 13.02, "target_ns": 13.02},
    {"port": "pclk",     "period_ns": 25.0,  "target_ns": 25.0},
    {"port": "dl_clk",   "period_ns": 50.0,  "target_ns": 50.0},
    {"port": "scan_clk", "period_ns": 40.0,  "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn",  "active": "low", "sync": false},
    {"port": "dl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "harebell_sbp_tb",
    "files": ["tb/harebell_sbp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/harebell_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pri.sdc"]},
  "goal": {"figure": "bench_sweep_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
