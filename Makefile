FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
OPENROAD ?= openroad

export FLOW_HOME THREADS

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin, which leaves DFFHQNx1 for every flop.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
stage = LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	-log build/$(1)/logs/$(2).log flow/tcl/$(2).tcl
stage_script = LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	-log build/$(1)/logs/$(2).log $(3)

TILE_RTL := $(wildcard rtl/fdd_tile*.sv rtl/fdd_mac_lane.sv rtl/fdd_mult32.sv rtl/fdd_round_sat.sv)
TOP_RTL := $(wildcard rtl/*.sv)

PLACE_SCRIPTS = scripts/scan_stitch.tcl scripts/check_flow.tcl scripts/read_constraints.tcl

.PHONY: synth-tile place-tile abstract-tile synth-top place-top flow-ci check-floorplan \
	check-floorplan-tile check-floorplan-top early-tile early-top images images-routed clean-tile clean-top

# fdd_tile
TILE = build/fdd_tile
TILE_ENV = MACRO_LEFS= MACRO_LIBS=

$(TILE)/synth.v: $(TILE_RTL) flow/synth.tcl flow/fdd_tile/config.mk
	$(call orfs,fdd_tile) $(TILE)/results/asap7/fdd_tile/base/1_2_yosys.v
	cp $(TILE)/results/asap7/fdd_tile/base/1_2_yosys.v $@

synth-tile: $(TILE)/synth.v

$(TILE)/2_1_floorplan.odb: $(TILE)/synth.v flow/tcl/floorplan.tcl flow/fdd_tile/floorplan.tcl
	mkdir -p $(TILE)/logs $(TILE)/reports
	$(TILE_ENV) $(call stage,fdd_tile,floorplan)

$(TILE)/2_2_macros_pins.odb: $(TILE)/2_1_floorplan.odb flow/tcl/macros_pins.tcl flow/fdd_tile/macros_pins.tcl
	$(TILE_ENV) $(call stage,fdd_tile,macros_pins)

$(TILE)/2_3_pdn.odb: $(TILE)/2_2_macros_pins.odb flow/tcl/pdn.tcl flow/fdd_tile/pdn.tcl
	$(TILE_ENV) $(call stage,fdd_tile,pdn)

$(TILE)/2_4_taps.odb: $(TILE)/2_3_pdn.odb flow/tcl/taps.tcl
	$(TILE_ENV) $(call stage,fdd_tile,taps)

$(TILE)/2_5_scan.odb: $(TILE)/2_4_taps.odb flow/tcl/scan.tcl scripts/scan_swap.tcl
	$(TILE_ENV) $(call stage,fdd_tile,scan)

$(TILE)/3_1_global_place.odb: $(TILE)/2_5_scan.odb flow/tcl/global_place.tcl $(PLACE_SCRIPTS) \
		constraints/fdd_tile/func.sdc
	$(TILE_ENV) $(call stage,fdd_tile,global_place)

$(TILE)/3_2_detail_place.odb: $(TILE)/3_1_global_place.odb flow/tcl/detail_place.tcl scripts/report_placed.tcl
	$(TILE_ENV) $(call stage,fdd_tile,detail_place)
	cp $@ $(TILE)/placed.odb

place-tile: $(TILE)/3_2_detail_place.odb

# Abstract of the placed tile for the top, one corner per session
$(TILE)/fdd_tile.lef: $(TILE)/3_2_detail_place.odb flow/tcl/abstract.tcl
	$(TILE_ENV) CORNER=SS $(call stage,fdd_tile,abstract)
	$(TILE_ENV) CORNER=TT $(call stage,fdd_tile,abstract)
	$(TILE_ENV) CORNER=FF $(call stage,fdd_tile,abstract)

abstract-tile: $(TILE)/fdd_tile.lef

clean-tile:
	rm -rf $(TILE)/*

# godwit_fdd
TOP = build/godwit_fdd
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The top is built on the routed tile's views. CI, which stops at placement,
# builds it on the placed tile's abstract instead (TILE_VIEWS=$(TILE)), whose
# outline and pins are the same.
TILE_VIEWS ?= $(TILE)/views
# Repair margins at the top's global route, from the step to extraction in
# run top_12: hold fell by 29.8 ps (+1.8 to -28.0 ps at FF), and slews grew
# by up to 48% (a net repaired to 256 ps ended at 379 ps against 320 ps).
# The hold misses were all at SRAM inputs, so those get the 30 ps; all other
# endpoints keep the tile's 10 ps (30 ps for all did not finish in 40 min).
TOP_ROUTE_MARGINS = GR_SLEW_MARGIN=35 GR_SETUP_MARGIN=25 GR_SRAM_HOLD_MARGIN=30 GR_SLEW_AFTER_HOLD=1
TOP_ENV = MACRO_LEFS='$(SRAM_LEFS) $(TILE_VIEWS)/fdd_tile.lef' MACRO_LIBS='$(SRAM_LIBS) $(TILE_VIEWS)/fdd_tile_SS.lib' \
	$(TOP_ROUTE_MARGINS)

$(TOP)/synth.v: $(TOP_RTL) flow/synth.tcl flow/godwit_fdd/config.mk
	$(call orfs,godwit_fdd) $(TOP)/results/asap7/godwit_fdd/base/1_2_yosys.v
	cp $(TOP)/results/asap7/godwit_fdd/base/1_2_yosys.v $@

synth-top: $(TOP)/synth.v

$(TOP)/2_1_floorplan.odb: $(TOP)/synth.v $(TILE_VIEWS)/fdd_tile.lef flow/tcl/floorplan.tcl flow/godwit_fdd/floorplan.tcl
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(call stage,godwit_fdd,floorplan)

$(TOP)/2_2_macros_pins.odb: $(TOP)/2_1_floorplan.odb flow/tcl/macros_pins.tcl flow/godwit_fdd/macros_pins.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,macros_pins)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_macros_pins.odb flow/tcl/pdn.tcl flow/godwit_fdd/pdn.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,pdn)

$(TOP)/2_4_taps.odb: $(TOP)/2_3_pdn.odb flow/tcl/taps.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,taps)

$(TOP)/2_5_scan.odb: $(TOP)/2_4_taps.odb flow/tcl/scan.tcl scripts/scan_swap.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,scan)

$(TOP)/3_1_global_place.odb: $(TOP)/2_5_scan.odb flow/tcl/global_place.tcl $(PLACE_SCRIPTS) \
		constraints/godwit_fdd/func.sdc flow/godwit_fdd/margins.tcl flow/godwit_fdd/global_place.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,global_place)

$(TOP)/3_2_detail_place.odb: $(TOP)/3_1_global_place.odb flow/tcl/detail_place.tcl scripts/report_placed.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,detail_place)
	cp $@ $(TOP)/placed.odb

place-top: $(TOP)/3_2_detail_place.odb

clean-top:
	rm -rf $(TOP)/*

# Checks for CI
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE)/3_2_detail_place.odb
	$(TILE_ENV) LEVEL=fdd_tile BUILD=$(TILE) PLACED=$< $(OPENROAD) -exit -no_init \
		-threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/3_2_detail_place.odb
	$(TOP_ENV) LEVEL=godwit_fdd BUILD=$(TOP) PLACED=$< $(OPENROAD) -exit -no_init \
		-threads $(THREADS) scripts/check_floorplan.tcl

flow-ci: $(TILE)/3_1_global_place.odb

# Layout pictures for the documents (routed ones from the last ECO
# database, before fill hides the cells)
doc/img/fdd_tile_placed.png: $(TILE)/3_2_detail_place.odb scripts/placement_image.tcl
	PLACED=$< IMAGE=$@ WIDTH=300 $(OPENROAD) -exit -no_init scripts/placement_image.tcl

doc/img/godwit_fdd_placed.png: $(TOP)/3_2_detail_place.odb scripts/placement_image.tcl
	PLACED=$< IMAGE=$@ WIDTH=640 $(OPENROAD) -exit -no_init scripts/placement_image.tcl

doc/img/fdd_tile_routed.png: $(TILE)/5_5_eco_vt.odb scripts/placement_image.tcl
	PLACED=$< IMAGE=$@ WIDTH=300 $(OPENROAD) -exit -no_init scripts/placement_image.tcl

doc/img/godwit_fdd_routed.png: $(TOP)/5_6_eco_slew.odb scripts/placement_image.tcl
	PLACED=$< IMAGE=$@ WIDTH=640 $(OPENROAD) -exit -no_init scripts/placement_image.tcl

images: doc/img/fdd_tile_placed.png doc/img/godwit_fdd_placed.png
images-routed: doc/img/fdd_tile_routed.png doc/img/godwit_fdd_routed.png

early-tile: $(TILE)/3_2_detail_place.odb
	signoff run signoff/fdd_tile.toml --early $(TILE)/3_2_detail_place.odb --out build/signoff/fdd_tile.early

# The top's early check runs on its placed database, with the tile's timing
# views taken from TILE_VIEWS (the placed tile's abstract in CI).
early-top: $(TOP)/3_2_detail_place.odb
	signoff run signoff/godwit_fdd.toml --early $(TOP)/3_2_detail_place.odb -D tile_views=$(TILE_VIEWS) \
		--out build/signoff/godwit_fdd.early

include tests/xcheck/xcheck.mk
include tests/entries/entries.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/integration.mk
include tests/scan/scan.mk
include scripts/flat_timing.mk

# Bump array for the top's IR check
# signoff/godwit_fdd.bumps.toml is committed. It is written again from the
# built grid here and must come out the same.
.PHONY: bumps views signoff

bumps: $(TOP)/2_3_pdn.odb scripts/bump_sources.tcl
	DB=$< OUT=$(TOP)/bumps.toml $(OPENROAD) -exit -no_init -threads 1 scripts/bump_sources.tcl
	cmp $(TOP)/bumps.toml signoff/godwit_fdd.bumps.toml \
		|| { echo "bumps: signoff/godwit_fdd.bumps.toml differs from the grid, copy $(TOP)/bumps.toml"; exit 1; }

# Sign-off of both levels from a clean checkout
# Each level is built at the thread count of its recorded runs (a run repeats
# exactly only at the same count): the tile at 8, the top at 12. The tile's
# sign-off and own checks run on 3 cores beside the top's build, which needs
# only the tile's views; the top's levels check reads the tile's verdict, so
# the top's sign-off waits for both. A FAIL verdict or a failed own check
# stops make before the top's sign-off; OPEN goes on. The own checks run with
# -k, so that every one of them reports. SIGNOFF_FLAGS=--record writes the
# figures to runs/signoff.csv.
TILE_THREADS ?= 8
TOP_THREADS ?= 12
SIDE_JOBS ?= 3
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-side-tile signoff-side-top

signoff:
	$(MAKE) THREADS=$(TILE_THREADS) views-tile gds-tile
	$(MAKE) THREADS=$(TILE_THREADS) scan-chains-tile
	$(MAKE) -j2 signoff-side-tile signoff-side-top
	signoff run signoff/godwit_fdd.toml -j $(TOP_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k THREADS=4 FLAT_THREADS=4 scan-top vt-top hop-top reset-timing flat-timing check-floorplan xcheck

signoff-side-tile:
	signoff run signoff/fdd_tile.toml -j $(SIDE_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 -k THREADS=$(SIDE_JOBS) scan-tile vt-tile rf-ports

signoff-side-top:
	$(MAKE) -j1 THREADS=$(TOP_THREADS) bumps views-top gds-top
	$(MAKE) -j1 THREADS=$(TOP_THREADS) scan-chains-top

# Hand-off views
# GDS, LEF, Liberty by corner, netlists with and without physical-only cells,
# SPEF, integration SDC by mode and the scan-chain descriptions. They are
# read back before the manifest lists them.
.PHONY: views-check views-check-tile views-check-top views-check-damaged views-manifest

views: views-tile views-top $(TILE)/views/fdd_tile.gds $(TOP)/views/godwit_fdd.gds
	$(MAKE) scan-chains-tile
	$(MAKE) scan-chains-top
	$(MAKE) views-check
	$(MAKE) views-manifest

# Read-back check
# A session holds one mode, so each level takes two: the full netlist with
# the func SDC, the abstract and the Liberty views, then the logical netlist
# with the shift SDC.
PYTHON_EXE ?= python3
check_views = LEVEL=$(1) BUILD=build/$(1) VIEWS=$(2) NETLIST=$(3) MODE=$(4) ABSTRACTS=$(5) \
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_views.tcl

views-check: views-check-tile views-check-top

views-check-tile:
	$(TILE_ENV) $(call check_views,fdd_tile,$(TILE)/views,fdd_tile.v,func,1)
	$(TILE_ENV) $(call check_views,fdd_tile,$(TILE)/views,fdd_tile_logical.v,shift,0)
	$(PYTHON_EXE) scripts/check_views_gds.py --gds $(TILE)/views/fdd_tile.gds --top fdd_tile

views-check-top:
	$(TOP_ENV) $(call check_views,godwit_fdd,$(TOP)/views,godwit_fdd.v,func,1)
	$(TOP_ENV) $(call check_views,godwit_fdd,$(TOP)/views,godwit_fdd_logical.v,shift,0)
	$(PYTHON_EXE) scripts/check_views_gds.py --gds $(TOP)/views/godwit_fdd.gds --top godwit_fdd \
		--allow-empty '$(SRAM_EMPTY)'

# The check must fail on a damaged view. A copy of the tile's views folder
# (links, with the damaged file copied) gets an abstract cut at half its
# length and a GDS without its last 100 bytes.
DAMAGED = build/views_damaged

views-check-damaged:
	rm -rf $(DAMAGED)
	mkdir -p $(DAMAGED)
	for file in $(abspath $(TILE)/views)/fdd_tile*; do ln -s $$file $(DAMAGED)/; done
	rm $(DAMAGED)/fdd_tile.lef $(DAMAGED)/fdd_tile.gds
	head -c $$(($$(stat -c %s $(TILE)/views/fdd_tile.lef) / 2)) $(TILE)/views/fdd_tile.lef > $(DAMAGED)/fdd_tile.lef
	head -c -100 $(TILE)/views/fdd_tile.gds > $(DAMAGED)/fdd_tile.gds
	if $(TILE_ENV) $(call check_views,fdd_tile,$(DAMAGED),fdd_tile.v,func,1); then \
		echo "views-check-damaged: the cut abstract passed"; exit 1; fi
	if $(PYTHON_EXE) scripts/check_views_gds.py --gds $(DAMAGED)/fdd_tile.gds --top fdd_tile; then \
		echo "views-check-damaged: the cut GDS passed"; exit 1; fi
	echo "views-check-damaged: both damaged views failed as they should"

# Manifest
# runs/views_manifest.csv is committed. The run names go on the command line,
# RUN=top_24, or TILE_RUN and TOP_RUN when the levels come from different runs.
RUN ?=
TILE_RUN ?= $(RUN)
TOP_RUN ?= $(RUN)
VIEW_SUFFIXES = .gds .lef _SS.lib _TT.lib _FF.lib .v _logical.v .spef .func.sdc .shift.sdc .chains

views-manifest:
	python3 scripts/views_manifest.py --out runs/views_manifest.csv \
		--level fdd_tile --run '$(TILE_RUN)' --views $(addprefix $(TILE)/views/fdd_tile,$(VIEW_SUFFIXES)) \
		--level godwit_fdd --run '$(TOP_RUN)' --views $(addprefix $(TOP)/views/godwit_fdd,$(VIEW_SUFFIXES))

# Function: lock, design, bench, coverage and mutants at both levels, and the model's own check
SIGNOFF_OUT = build/signoff

.PHONY: function-tile function-top model-check ci ci-parts

function-tile:
	signoff run signoff/fdd_tile.toml --only lock,design,bench,coverage,mutants $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out $(SIGNOFF_OUT)/fdd_tile.function

function-top:
	signoff run signoff/godwit_fdd.toml --only lock,design,bench,coverage,mutants $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out $(SIGNOFF_OUT)/godwit_fdd.function

model-check:
	python3 model/check_model.py
	python3 model/check_model.py --mapping column
	python3 model/check_model.py --contexts 3
	python3 model/check_model.py --contexts 3 --mapping column
	python3 model/check_review_cases.py

# CI: the function checks one level at a time, then the model, four-state run
# and the flow through placement side by side, then the early sign-off checks
# and the floorplan targets of both levels. The function checks run alone:
# under a load of about 25 on 15 cores the command's mutants check has twice
# stopped with "Text file busy" when it started a bench script.
CI_SIGNOFF_JOBS = 8
ci-parts: model-check xcheck tile-cases-current entries entries-bad place-top early-top reset-timing-placed reset-timing-bad

.PHONY: reset-timing-placed
reset-timing-placed: $(TOP)/3_2_detail_place.odb
	$(MAKE) reset-timing DB=$< SPEF= CLOCK_TREE_BUILT=0 REQUIRE_SLACK=0

reset-timing-bad: $(TOP)/3_2_detail_place.odb

ci:
	$(MAKE) function-tile SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)
	$(MAKE) function-top SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)
	$(MAKE) -j4 THREADS=6 TILE_VIEWS=$(TILE) ci-parts
	$(MAKE) THREADS=6 TILE_VIEWS=$(TILE) early-tile check-floorplan
