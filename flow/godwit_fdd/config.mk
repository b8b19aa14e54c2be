# godwit_fdd: ORFS settings for synthesis
export DESIGN_NAME = godwit_fdd
export DESIGN_NICKNAME = godwit_fdd
export PLATFORM = asap7

export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/godwit_fdd.json"))["files"]))')
export SDC_FILE = constraints/godwit_fdd/func.sdc

# The tiles come in as the placed tile's abstract, the SRAMs as the kit's views.
export SYNTH_BLACKBOXES = fdd_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis, as for the tile
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# -nordff: the kernel ROM is a case on the sequencer's pc, and Yosys merged
# pc into the ROM as a registered read port, which left 92 word registers
# with no RTL partner; sign-off's RTL check then failed on the 96 ROM field
# registers behind them (build of commit 53a5327). The ROM stays logic
# between pc and the field registers, as the RTL has it.
export SYNTH_ARGS = -noabc -nordff
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_REGISTERS = tile_rst_n
export SYNTH_KEEP_SYNCHRONIZERS = fdd_reset_sync
export ABC_CLOCK_PERIOD_IN_PS = 888
