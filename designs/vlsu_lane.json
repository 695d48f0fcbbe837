{
  "top": "vlsu_lane",
  "files": ["rtl/vlsu_pkg.sv", "rtl/vlsu_lane.sv", "rtl/lane_*.sv", "rtl/tag_*.sv", "rtl/return_buffer.sv",
            "rtl/sram_*.sv", "rtl/rf_64x64.sv", "rtl/cell_*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vlsu_lane_tb",
    "files": ["tb/vlsu_lane_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=loads", "+test=stores", "+test=faults", "+test=timing", "+test=misses",
                 "+test=invalidate", "+test=reset", "+test=longmiss", "+test=twofaults", "+test=order", "+test=random"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vlsu_model.py",
  "macros": ["fakeram7_256x34", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["flow/lane/func.sdc", "flow/lane/shift.sdc"]},
  "goal": {"figure": "bench_index_check_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["CHERI Instruction-Set Architecture (Version 9), section CHERI Concentrate"]}
}
