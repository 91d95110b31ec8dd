{
  "top": "aisrx",
  "files": [
    "rtl/aisrx_pkg.sv",
    "rtl/aisrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.765625, "target_ns": 9.765625},
    {"port": "lane_clk0", "period_ns": 9.765625, "target_ns": 9.765625},
    {"port": "lane_clk1", "period_ns": 9.765625, "target_ns": 9.765625},
    {"port": "lane_clk2", "period_ns": 9.765625, "target_ns": 9.765625},
    {"port": "lane_clk3", "period_ns": 9.765625, "target_ns": 9.765625},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "aisrx_tb",
    "files": ["tb/aisrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/aisrx/__init__.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
