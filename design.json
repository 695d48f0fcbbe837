{
  "top": "vlsu",
  "files": ["rtl/vlsu_pkg.sv", "rtl/vlsu.sv", "rtl/vlsu_[!p]*.sv", "rtl/[!v]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vlsu_tb",
    "files": ["tb/vlsu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=loads", "+test=stores", "+test=capability", "+test=faults",
                 "+test=reset_core", "+test=reset_ctl", "+test=tag_races", "+test=ordering", "+test=long_miss",
                 "+test=control", "+test=random +seed=7"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vlsu_model.py",
  "macros": ["vlsu_lane", "fakeram7_256x34", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/func.sdc", "flow/top/shift.sdc"]},
  "goal": {"figure": "bench_indexed_elements_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["CHERI Instruction-Set Architecture (Version 9), section CHERI Concentrate"]}
}
