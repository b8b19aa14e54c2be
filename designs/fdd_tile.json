{
  "top": "fdd_tile",
  "files": [
    "rtl/fdd_round_sat.sv",
    "rtl/fdd_mult32.sv",
    "rtl/fdd_mac_lane.sv",
    "rtl/fdd_tile_regfile.sv",
    "rtl/fdd_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fdd_tile_tb",
    "files": ["tb/fdd_tile_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+case=tile_products",
      "+case=tile_bypass",
      "+case=tile_clash",
      "+case=tile_boundary",
      "+case=tile_saturate",
      "+case=tile_rounding",
      "+case=tile_reset",
      "+case=tile_random_1",
      "+case=tile_random_2",
      "+case=tile_random_3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fdd_tile_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fdd_tile/config.mk", "sdc": ["constraints/fdd_tile/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
