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
