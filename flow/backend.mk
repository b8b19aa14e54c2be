# Clock tree, routing, GDS, views and sign-off, after placement

.PHONY: cts-tile route-tile gds-tile views-tile signoff-tile

# fdd_tile
$(TILE)/4_1_cts.odb: $(TILE)/3_2_detail_place.odb flow/tcl/cts.tcl scripts/report_clock_tree.tcl
	$(TILE_ENV) $(call stage,fdd_tile,cts)

cts-tile: $(TILE)/4_1_cts.odb

$(TILE)/5_1_global_route.odb: $(TILE)/4_1_cts.odb flow/tcl/global_route.tcl
	$(TILE_ENV) $(call stage,fdd_tile,global_route)

$(TILE)/5_2_detail_route.odb: $(TILE)/5_1_global_route.odb flow/tcl/detail_route.tcl
	$(TILE_ENV) $(call stage,fdd_tile,detail_route)

route-tile: $(TILE)/5_2_detail_route.odb

$(TILE)/6_final.odb: $(TILE)/5_2_detail_route.odb flow/tcl/finish.tcl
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

$(TILE)/views/fdd_tile_SS.lib: $(TILE)/6_final.odb flow/tcl/views.tcl
	$(TILE_ENV) CORNER=SS $(call stage,fdd_tile,views)
	$(TILE_ENV) CORNER=TT $(call stage,fdd_tile,views)
	$(TILE_ENV) CORNER=FF $(call stage,fdd_tile,views)

views-tile: $(TILE)/views/fdd_tile_SS.lib

signoff-tile: $(TILE)/final.gds
	signoff run signoff/fdd_tile.toml --out $(TILE)/signoff_run1
