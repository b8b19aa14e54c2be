# fdd_tile: ORFS settings for synthesis
export DESIGN_NAME = fdd_tile
export DESIGN_NICKNAME = fdd_tile
export PLATFORM = asap7

export VERILOG_FILES = rtl/fdd_tile_regfile.sv rtl/fdd_mult32.sv rtl/fdd_round_sat.sv \
                       rtl/fdd_mac_lane.sv rtl/fdd_tile.sv
export SDC_FILE = constraints/fdd_tile/func.sdc

# Synthesis
# The platform's adder map and RVT-first mapping miss 888 ps on the
# multipliers, so we map adders through ABC with LVT flops first.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = fdd_tile_regfile fdd_mac_lane
export ABC_CLOCK_PERIOD_IN_PS = 888
