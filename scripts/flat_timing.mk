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
