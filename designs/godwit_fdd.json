{
  "top": "godwit_fdd",
  "files": [
    "rtl/fdd_sync2.sv",
    "rtl/fdd_reset_sync.sv",
    "rtl/fdd_sram_256x64.sv",
    "rtl/fdd_sram_256x128.sv",
    "rtl/fdd_csr_port.sv",
    "rtl/fdd_csr_block.sv",
    "rtl/fdd_stream_in.sv",
    "rtl/fdd_stream_out.sv",
    "rtl/fdd_round_sat.sv",
    "rtl/fdd_mult32.sv",
    "rtl/fdd_mac_lane.sv",
    "rtl/fdd_tile_regfile.sv",
    "rtl/fdd_tile.sv",
    "rtl/fdd_recip.sv",
    "rtl/fdd_kernel_rom.sv",
    "rtl/fdd_sequencer.sv",
    "rtl/fdd_spine.sv",
    "rtl/godwit_fdd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "godwit_fdd_tb",
    "files": ["tb/godwit_fdd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=tree12",
      "+test=joints1",
      "+test=joints7",
      "+test=fullrange",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/machine.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fdd_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/godwit_fdd/config.mk", "sdc": ["constraints/godwit_fdd/func.sdc"]},
  "goal": {"figure": "knot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
