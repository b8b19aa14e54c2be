# Checks of the targets that the sign-off command does not measure

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECK_DIR = build/checks

.PHONY: vt-tile vt-top rf-ports hop-top

# A check passes only when OpenROAD exits cleanly and its last line says so,
# so a crash or a time-out fails too. Arguments: name, log, variables, script.
run_check = @mkdir -p $(CHECK_DIR); \
	$(3) timeout 3600 $(OPENROAD) -exit -no_init -threads 1 $(4) > $(CHECK_DIR)/$(2) 2>&1; \
	status=$$?; cat $(CHECK_DIR)/$(2); last=$$(tail -n 1 $(CHECK_DIR)/$(2)); \
	test $$status -eq 0 && test "$$last" = "$(1) PASS" && exit 0; \
	test "$$last" = "$(1) FAIL" || { echo "$(1): OpenROAD ended with status $$status"; echo "$(1) FAIL"; }; \
	exit 1

# SLVT share of each level
vt-tile: DB ?= build/fdd_tile/final.odb
vt-tile:
	$(call run_check,VT_SHARE,vt_tile.log,DB=$(DB) LEVEL=fdd_tile,scripts/check_vt_share.tcl)

vt-top: DB ?= build/godwit_fdd/final.odb
vt-top:
	$(call run_check,VT_SHARE,vt_top.log,DB=$(DB) LEVEL=godwit_fdd,scripts/check_vt_share.tcl)

# Register-file read ports of the routed tile at SS
rf-ports: DB ?= build/fdd_tile/final.odb
rf-ports: SPEF ?= build/fdd_tile/views/fdd_tile.spef
rf-ports:
	@rm -f $(CHECK_DIR)/rf_read_ports.txt $(CHECK_DIR)/rf_read_ports_paths.txt
	$(call run_check,RF_READ_PORTS,rf_read_ports.log,DB=$(DB) SPEF=$(SPEF) \
		REPORT=$(CHECK_DIR)/rf_read_ports.txt LEVEL=fdd_tile BUILD=build/fdd_tile THREADS=1 \
		FLOW_HOME=$(FLOW_HOME) MACRO_LEFS= MACRO_LIBS=,scripts/rf_read_ports.tcl)

# Tile-to-tile hop through the top
hop-top: DB ?= build/godwit_fdd/final.odb
hop-top:
	$(call run_check,HOP,hop_top.log,DB=$(DB),scripts/check_hop.tcl)

# Port budgets at FF counted from the SS and from the FF reference register
# in func mode (a report, not a check; sign-off's slack item judges the
# block)
.PHONY: port-reference-hold
port-reference-hold:
	@mkdir -p $(CHECK_DIR)
	for mode in func; do \
		$(TOP_ENV) LEVEL=godwit_fdd BUILD=$(TOP) MODE=$$mode THREADS=4 timeout 1800 \
			$(OPENROAD) -exit -no_init -threads 4 scripts/port_reference_hold.tcl \
			> $(CHECK_DIR)/port_reference_hold_$$mode.log 2>&1; status=$$?; \
		grep -A6 '^reference ' $(CHECK_DIR)/port_reference_hold_$$mode.log; \
		test $$status -eq 0 && tail -n 1 $(CHECK_DIR)/port_reference_hold_$$mode.log | grep -qx 'PORT REFERENCE HOLD REPORT DONE' \
			|| { echo "port-reference-hold: the $$mode report did not finish (status $$status)"; exit 1; }; \
	done

# Reset pins timed from their own clocks, in func mode at one corner. On
# the placed top (CI) the clocks are ideal and slack is only reported; on
# the routed top a negative slack fails too. reset-timing-bad reads the
# reset pins back as untimed inputs and must see the check fail.
.PHONY: reset-timing reset-timing-bad
reset-timing: DB ?= build/godwit_fdd/final.odb
reset-timing: SPEF ?= build/godwit_fdd/views/godwit_fdd.spef
reset-timing: CLOCK_TREE_BUILT ?= 1
reset-timing: REQUIRE_SLACK ?= 1
reset-timing: CORNER ?= SS
reset-timing:
	$(call run_check,RESET TIMING,reset_timing_$(CORNER).log,$(TOP_ENV) LEVEL=godwit_fdd BUILD=build/godwit_fdd \
		THREADS=1 DB=$(DB) SPEF=$(SPEF) CORNER=$(CORNER) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
		REQUIRE_SLACK=$(REQUIRE_SLACK) FLOW_HOME=$(FLOW_HOME),scripts/reset_timing.tcl)

reset-timing-bad: DB ?= build/godwit_fdd/3_2_detail_place.odb
reset-timing-bad:
	@mkdir -p $(CHECK_DIR)
	$(TOP_ENV) LEVEL=godwit_fdd BUILD=build/godwit_fdd THREADS=1 DB=$(DB) CLOCK_TREE_BUILT=0 \
		EXTRA_SDC=tests/cases/reset_timing/untimed_resets.sdc FLOW_HOME=$(FLOW_HOME) \
		timeout 1800 $(OPENROAD) -exit -no_init -threads 1 scripts/reset_timing.tcl \
		> $(CHECK_DIR)/reset_timing_bad.log 2>&1; status=$$?; \
		grep -E '^(core_rst_n|cfg_rst_n|reset_timing:|RESET TIMING)' $(CHECK_DIR)/reset_timing_bad.log | head -n 12; \
		test "$$(tail -n 1 $(CHECK_DIR)/reset_timing_bad.log)" = "RESET TIMING FAIL" \
		&& grep -q 'exception names core_rst_n' $(CHECK_DIR)/reset_timing_bad.log \
		&& grep -q 'core_rst_n setup: .* is not timed from core_clk' $(CHECK_DIR)/reset_timing_bad.log \
		|| { echo "reset-timing-bad: the check did not fail on untimed reset pins (status $$status)"; exit 1; }
	@echo "reset-timing-bad: the check failed on untimed reset pins, as it should"
