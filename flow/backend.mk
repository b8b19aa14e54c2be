# Clock tree, routing, GDS, views and sign-off, after placement

# ECO_REROUTE=no: the ECO stage keeps the routed database (see flow/tcl/eco.tcl)
ECO_REROUTE ?= auto

# Cores for a whole sign-off run started on its own (make signoff-tile, signoff-top)
SIGNOFF_JOBS ?= 12

.PHONY: cts-tile route-tile gds-tile views-tile signoff-tile cts-top route-top gds-top views-top signoff-top

# fdd_tile
$(TILE)/4_1_cts.odb: $(TILE)/3_2_detail_place.odb flow/tcl/cts.tcl scripts/report_clock_tree.tcl
	$(TILE_ENV) $(call stage,fdd_tile,cts)

cts-tile: $(TILE)/4_1_cts.odb

$(TILE)/5_1_global_route.odb: $(TILE)/4_1_cts.odb flow/tcl/global_route.tcl
	$(TILE_ENV) $(call stage,fdd_tile,global_route)

$(TILE)/5_2_detail_route.odb: $(TILE)/5_1_global_route.odb flow/tcl/detail_route.tcl
	$(TILE_ENV) $(call stage,fdd_tile,detail_route)

route-tile: $(TILE)/5_2_detail_route.odb

$(TILE)/5_3_eco.odb: $(TILE)/5_2_detail_route.odb flow/tcl/eco.tcl
	ECO_REROUTE=$(ECO_REROUTE) $(TILE_ENV) $(call stage,fdd_tile,eco)

$(TILE)/5_4_eco_patch.odb: $(TILE)/5_3_eco.odb flow/tcl/eco_patch.tcl
	$(TILE_ENV) $(call stage,fdd_tile,eco_patch)

$(TILE)/5_5_eco_vt.odb: $(TILE)/5_4_eco_patch.odb flow/tcl/eco_vt.tcl
	$(TILE_ENV) $(call stage,fdd_tile,eco_vt)

$(TILE)/6_final.odb: $(TILE)/5_5_eco_vt.odb flow/tcl/finish.tcl
	$(TILE_ENV) $(call stage,fdd_tile,finish)

# The .lyt finds its LEFs relative to the DEF's folder, so it is generated
# for build/fdd_tile. Streamed from elsewhere, the GDS would lose its vias.
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/final.gds: $(TILE)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TILE)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--reference-dir $(TILE)
	klayout -zz \
		-rd design_name=fdd_tile \
		-rd in_def=$(TILE)/6_final.def \
		-rd in_files="$(CELL_GDS)" \
		-rd seal_file= \
		-rd layer_map= \
		-rd out_file=$@ \
		-rd tech_file=$(TILE)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/gds.log
	! grep -q 'ERROR\|WARNING' $(TILE)/logs/gds.log

gds-tile: $(TILE)/final.gds

$(TILE)/views/fdd_tile.lef: $(TILE)/views/fdd_tile_SS.lib

$(TILE)/views/fdd_tile_SS.lib: $(TILE)/6_final.odb flow/tcl/views.tcl
	$(TILE_ENV) CORNER=SS $(call stage,fdd_tile,views)
	$(TILE_ENV) CORNER=TT $(call stage,fdd_tile,views)
	$(TILE_ENV) CORNER=FF $(call stage,fdd_tile,views)

# Integration SDC, one mode a session
views_sdc = LEVEL=$(1) BUILD=build/$(1) MODE=$(2) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	-log build/$(1)/logs/views_sdc_$(2).log flow/tcl/views_sdc.tcl

$(TILE)/views/fdd_tile.%.sdc: $(TILE)/views/fdd_tile_SS.lib flow/tcl/views_sdc.tcl constraints/fdd_tile/%.sdc
	$(TILE_ENV) $(call views_sdc,fdd_tile,$*)

$(TILE)/views/fdd_tile.gds: $(TILE)/final.gds
	cp $< $@

# The routed tile's clock-to-output against its clock pin's slew, which the
# top's swap stage reads
$(TILE)/views/fdd_tile_clock_slew_SS.txt: $(TILE)/views/fdd_tile_SS.lib scripts/tile_clock_slew.tcl
	$(TILE_ENV) $(call stage_script,fdd_tile,tile_clock_slew,scripts/tile_clock_slew.tcl)

views-tile: $(TILE)/views/fdd_tile_SS.lib $(TILE)/views/fdd_tile.func.sdc $(TILE)/views/fdd_tile.shift.sdc \
	$(TILE)/views/fdd_tile_clock_slew_SS.txt

# Whole runs write to build/signoff/NAME, where the top's levels check finds
# the tile's verdict.
signoff-tile: $(TILE)/final.gds $(TILE)/views/fdd_tile_SS.lib
	signoff run signoff/fdd_tile.toml -j $(SIGNOFF_JOBS)

# godwit_fdd
$(TOP)/4_1_cts.odb: $(TOP)/3_2_detail_place.odb flow/tcl/cts.tcl scripts/report_clock_tree.tcl \
		flow/godwit_fdd/cts.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,cts)

cts-top: $(TOP)/4_1_cts.odb

$(TOP)/5_1_global_route.odb: $(TOP)/4_1_cts.odb flow/tcl/global_route.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,global_route)

$(TOP)/5_2_detail_route.odb: $(TOP)/5_1_global_route.odb flow/tcl/detail_route.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,detail_route)

route-top: $(TOP)/5_2_detail_route.odb

$(TOP)/5_3_eco.odb: $(TOP)/5_2_detail_route.odb flow/tcl/eco.tcl
	ECO_REROUTE=$(ECO_REROUTE) $(TOP_ENV) $(call stage,godwit_fdd,eco)

$(TOP)/5_4_eco_patch.odb: $(TOP)/5_3_eco.odb flow/tcl/eco_patch.tcl
	$(TOP_ENV) $(call stage,godwit_fdd,eco_patch)

$(TOP)/5_5_eco_vt.odb: $(TOP)/5_4_eco_patch.odb flow/tcl/eco_vt.tcl flow/godwit_fdd/eco_vt.tcl \
		$(TILE_VIEWS)/fdd_tile_clock_slew_SS.txt
	$(TOP_ENV) $(call stage,godwit_fdd,eco_vt)

# Slew repair after the swaps, routed incrementally (top only: the tile's
# swap stage leaves no net over its limit). The stage runs at 6 threads
# whatever THREADS is, so that its route repeats.
ECO_SLEW_THREADS = 6

$(TOP)/5_6_eco_slew.odb: $(TOP)/5_5_eco_vt.odb flow/tcl/eco_slew.tcl
	$(TOP_ENV) THREADS=$(ECO_SLEW_THREADS) LEVEL=godwit_fdd BUILD=$(TOP) $(OPENROAD) -exit -no_init \
		-threads $(ECO_SLEW_THREADS) -log $(TOP)/logs/eco_slew.log flow/tcl/eco_slew.tcl

$(TOP)/6_final.odb: $(TOP)/5_6_eco_slew.odb flow/tcl/finish.tcl
	FINISH_INPUT=5_6_eco_slew $(TOP_ENV) $(call stage,godwit_fdd,finish)

# The SRAMs have no layout in the kit, so their cells stay empty in the GDS,
# and the stream's warning for each of them is expected.
SRAM_EMPTY = fakeram_256x64|fakeram_256x128

$(TOP)/final.gds: $(TOP)/6_final.odb $(TILE)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
			$(TILE_VIEWS)/fdd_tile.lef \
		--reference-dir $(TOP)
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY)' klayout -zz \
		-rd design_name=godwit_fdd \
		-rd in_def=$(TOP)/6_final.def \
		-rd in_files="$(CELL_GDS) $(TILE)/final.gds" \
		-rd seal_file= \
		-rd layer_map= \
		-rd out_file=$@ \
		-rd tech_file=$(TOP)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log
	! grep 'ERROR\|WARNING' $(TOP)/logs/gds.log | grep -v -E "LEF Cell '($(SRAM_EMPTY))' ignored"

gds-top: $(TOP)/final.gds

$(TOP)/views/godwit_fdd.lef: $(TOP)/views/godwit_fdd_SS.lib

$(TOP)/views/godwit_fdd_SS.lib: $(TOP)/6_final.odb flow/tcl/views.tcl $(TILE_VIEWS)/fdd_tile_SS.lib
	$(TOP_ENV) CORNER=SS $(call stage,godwit_fdd,views)
	$(TOP_ENV) CORNER=TT $(call stage,godwit_fdd,views)
	$(TOP_ENV) CORNER=FF $(call stage,godwit_fdd,views)

$(TOP)/views/godwit_fdd.%.sdc: $(TOP)/views/godwit_fdd_SS.lib flow/tcl/views_sdc.tcl constraints/godwit_fdd/%.sdc
	$(TOP_ENV) $(call views_sdc,godwit_fdd,$*)

$(TOP)/views/godwit_fdd.gds: $(TOP)/final.gds
	cp $< $@

views-top: $(TOP)/views/godwit_fdd_SS.lib $(TOP)/views/godwit_fdd.func.sdc $(TOP)/views/godwit_fdd.shift.sdc

signoff-top: $(TOP)/final.gds $(TOP)/views/godwit_fdd_SS.lib
	signoff run signoff/godwit_fdd.toml -j $(SIGNOFF_JOBS)
