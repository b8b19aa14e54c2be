# Flat timing of the routed top with the tiles expanded

FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
FLAT_OUT ?= build/flat
TOP_NETLIST ?= build/godwit_fdd/views/godwit_fdd.v
TOP_SPEF ?= build/godwit_fdd/views/godwit_fdd.spef
TILE_NETLIST ?= build/fdd_tile/views/fdd_tile.v
TILE_SPEF ?= build/fdd_tile/views/fdd_tile.spef
TOP_VIEWS ?= build/godwit_fdd/views
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 3600

FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_TARGETS = $(addprefix flat-timing-,$(FLAT_SESSIONS))

.PHONY: flat-timing $(FLAT_TARGETS)

# A session records its exit status and always succeeds, so that a failed or
# timed-out session can't stop the others, and the summary fails it instead.
$(FLAT_TARGETS): flat-timing-%:
	rm -rf $(FLAT_OUT)/$*
	mkdir -p $(FLAT_OUT)/$*
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SESSION_OUT=$(FLAT_OUT)/$* \
		FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
		TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) TOP_VIEWS=$(TOP_VIEWS) \
		timeout -k 60 $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS) \
		scripts/flat_timing.tcl > $(FLAT_OUT)/$*/session.log 2>&1; \
		echo $$? > $(FLAT_OUT)/$*/exit_status

flat-timing: $(FLAT_TARGETS)
	tclsh scripts/flat_timing.tcl summary $(FLAT_OUT) $(FLAT_SESSIONS)

# Setup slack at every tile input through the tile's SS view against flat
# timing at SS, binned by the input slew at the tile pin. This measures how
# much the view's setup arcs flatter a path, which the flow's tile margin
# (flow/godwit_fdd/margins.tcl) has to cover.
TILE_VIEW_ERROR = build/tile_view_error

.PHONY: tile-view-error
tile-view-error:
	rm -rf $(TILE_VIEW_ERROR)
	mkdir -p $(TILE_VIEW_ERROR)
	python3 scripts/tile_view_error.py --lef $(TILE_VIEWS)/fdd_tile.lef --pins-out $(TILE_VIEW_ERROR)/inputs.txt
	$(TOP_ENV) LEVEL=godwit_fdd BUILD=$(TOP) THREADS=2 TILE_INPUTS=$(TILE_VIEW_ERROR)/inputs.txt \
		TABLE=$(TILE_VIEW_ERROR)/view.txt timeout 1800 $(OPENROAD) -exit -no_init -threads 2 \
		scripts/tile_view_error_view.tcl > $(TILE_VIEW_ERROR)/view.log 2>&1
	tail -n 1 $(TILE_VIEW_ERROR)/view.log | grep -qx 'TILE VIEW ERROR VIEW DONE'
	MODE=func CORNER=SS SESSION_OUT=$(TILE_VIEW_ERROR)/flat FLOW_HOME=$(FLOW_HOME) \
		TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
		TOP_VIEWS=$(TOP_VIEWS) TILE_INPUTS=$(TILE_VIEW_ERROR)/inputs.txt TABLE=$(TILE_VIEW_ERROR)/flat.txt \
		timeout 3600 $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS) \
		scripts/tile_view_error_flat.tcl > $(TILE_VIEW_ERROR)/flat.log 2>&1
	tail -n 1 $(TILE_VIEW_ERROR)/flat.log | grep -qx 'TILE VIEW ERROR FLAT DONE'
	python3 scripts/tile_view_error.py --view $(TILE_VIEW_ERROR)/view.txt --flat $(TILE_VIEW_ERROR)/flat.txt \
		| tee $(TILE_VIEW_ERROR)/summary.txt
