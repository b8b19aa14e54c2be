# Figures of the integration notes, written again from a finished build
# make integration-figures TOP=... TILE=... TILE_VIEWS=... INTEGRATION_DIR=...
# Every step writes one report and fails on a missing input, a tool error or
# a line it cannot read. The sign-off, scan and flat-timing steps read what
# make signoff left in their output folders and run none of those checks.

INTEGRATION_DIR ?= build/integration
TOP_DB ?= $(TOP)/final.odb
TILE_DB ?= $(TILE)/final.odb
TOP_DEF ?= $(TOP)/6_final.def
TOP_PARASITICS ?= $(TOP)/views/godwit_fdd.spef
TILE_PARASITICS ?= $(TILE)/views/fdd_tile.spef
SIGNOFF_TOP_DIR ?= build/signoff/godwit_fdd
SIGNOFF_TILE_DIR ?= build/signoff/fdd_tile
INTEGRATION_THREADS = 2

# OpenROAD at low priority and first in line for the OOM killer, since the
# machine may be busy with a build
integration_openroad = nice -n 10 bash -c 'echo 1000 > /proc/self/oom_score_adj; exec "$$@"' openroad \
	timeout 3600 $(OPENROAD) -exit -no_init -threads $(INTEGRATION_THREADS)

# A step writes its report under a temporary name and renames it only when
# every command succeeded, so a failed step leaves no report.
begin_report = @mkdir -p $(INTEGRATION_DIR); rm -f $(report).txt $(report).tmp; echo "integration: $(@:integration-%=%)"
end_report = @mv $(report).tmp $(report).txt

# An OpenROAD session must exit cleanly and reach its last line
define run_session
@$(1) > $(report).session 2>&1 || { tail -n 5 $(report).session; echo "integration: $(@:integration-%=%) FAILED, session log $(report).session"; exit 1; }
@test "$$(tail -n 1 $(report).session)" = "$(2)" || { tail -n 5 $(report).session; echo "integration: $(@:integration-%=%) did not finish"; exit 1; }
endef

TOP_VIEW_FILES = $(addprefix $(TOP)/views/godwit_fdd,$(VIEW_SUFFIXES) _port_reference_SS.txt \
	_port_reference_TT.txt _port_reference_FF.txt)
TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS)/fdd_tile,$(VIEW_SUFFIXES) _clock_slew_SS.txt)
CELL_LEF_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SIGNOFF_CHECKS = slack clocks ir power drc lvs rtl equiv antenna size routing goals

INTEGRATION_STEPS = integration-views integration-pins integration-liberty integration-layout \
	integration-chains integration-clock-tree integration-port-budgets-SS integration-port-budgets-FF \
	integration-port-reference integration-tile-clock-slew integration-bumps integration-rf-ports \
	integration-signoff-tile integration-signoff-top integration-scan integration-flat

.PHONY: integration-figures integration-steps $(INTEGRATION_STEPS)

# Every step runs, and the target fails if one of them failed
integration-figures:
	@status=0; $(MAKE) --no-print-directory -k integration-steps || status=$$?; \
	echo "integration: reports in $(INTEGRATION_DIR):"; ls $(INTEGRATION_DIR)/*.txt 2>/dev/null; \
	test $$status -eq 0 || echo "integration: at least one step FAILED"; exit $$status

integration-steps: $(INTEGRATION_STEPS)

# Hand-off views present, with their sizes
integration-views: report = $(INTEGRATION_DIR)/views
integration-views:
	$(begin_report)
	@for file in $(TOP_VIEW_FILES) $(TILE_VIEW_FILES); do \
		test -s $$file || { echo "integration: missing or empty $$file" >&2; exit 1; }; \
		stat -c '%s %n' $$file; done > $(report).tmp
	$(end_report)

# Pins, supply straps and obstructions of both abstracts
integration-pins: report = $(INTEGRATION_DIR)/pins
integration-pins:
	$(begin_report)
	python3 scripts/lef_pins.py --lef $(TOP)/views/godwit_fdd.lef \
		--group 'solver_in=solver_in_*' --group 'solver_out=solver_out_*' --group 'csr=csr_*' \
		--group 'clocks=core_clk,cfg_clk' --group 'core_reset=core_rst_n' --group 'cfg_reset=cfg_rst_n' --group 'scan=scan_*' > $(report).tmp
	echo >> $(report).tmp
	python3 scripts/lef_pins.py --lef $(TILE_VIEWS)/fdd_tile.lef \
		--group 'op_a=op_a_*' --group 'op_b=op_b_*' \
		--group 'op_other=op_out_addr*,op_out_sel*,op_in_addr*,op_in_wr,op_clear_status' \
		--group 'spine_in=spine_in_*' --group 'clock_reset=core_clk,core_rst_n' \
		--group 'broadcast=broadcast_*' --group 'spine_out=spine_out_*' --group 'status=status_*' \
		--group 'scan=scan_*' >> $(report).tmp
	$(end_report)

# Clock pins of the Liberty views: load and clock-tree paths
integration-liberty: report = $(INTEGRATION_DIR)/liberty_clocks
integration-liberty:
	$(begin_report)
	python3 scripts/liberty_clocks.py \
		$(TOP)/views/godwit_fdd_SS.lib $(TOP)/views/godwit_fdd_TT.lib $(TOP)/views/godwit_fdd_FF.lib \
		$(TILE_VIEWS)/fdd_tile_SS.lib $(TILE_VIEWS)/fdd_tile_TT.lib $(TILE_VIEWS)/fdd_tile_FF.lib > $(report).tmp
	$(end_report)

# Outline, tiles, keep-out, grid, signal wire by layer and tile resets from the final DEF
integration-layout: report = $(INTEGRATION_DIR)/layout
integration-layout:
	$(begin_report)
	nice -n 10 python3 scripts/def_figures.py --def $(TOP_DEF) \
		$(addprefix --lef ,$(CELL_LEF_FILES) $(SRAM_LEFS) $(TILE_VIEWS)/fdd_tile.lef) > $(report).tmp
	$(end_report)

integration-chains: report = $(INTEGRATION_DIR)/chains
integration-chains:
	$(begin_report)
	python3 scripts/chain_summary.py $(TILE_VIEWS)/fdd_tile.chains $(TOP)/views/godwit_fdd.chains > $(report).tmp
	$(end_report)

# Insertion delay by corner, from the flow's own clock-tree report
integration-clock-tree: report = $(INTEGRATION_DIR)/clock_tree
integration-clock-tree:
	$(begin_report)
	$(call run_session,$(TOP_ENV) LEVEL=godwit_fdd BUILD=$(TOP) DB=$(TOP_DB) SPEF=$(TOP_PARASITICS) \
		THREADS=$(INTEGRATION_THREADS) $(integration_openroad) scripts/clock_tree_corners.tcl,CLOCK TREE REPORT DONE)
	@sed -n '/^clock  *sinks/,/^CLOCK TREE REPORT DONE$$/p' $(report).session | grep -v DONE > $(report).tmp
	$(end_report)

# Port groups at SS and FF, one corner a session
PORT_BUDGET_STEPS = integration-port-budgets-SS integration-port-budgets-FF

$(PORT_BUDGET_STEPS): report = $(INTEGRATION_DIR)/port_budgets_$(@:integration-port-budgets-%=%)
$(PORT_BUDGET_STEPS): integration-port-budgets-%:
	$(begin_report)
	$(call run_session,$(TOP_ENV) LEVEL=godwit_fdd BUILD=$(TOP) CORNER=$* DB=$(TOP_DB) SPEF=$(TOP_PARASITICS) \
		THREADS=$(INTEGRATION_THREADS) $(integration_openroad) scripts/port_budgets.tcl,PORT BUDGETS $* DONE)
	@sed -n '/^group  *check/,/^PORT BUDGETS/p' $(report).session | grep -v '^\[WARNING' > $(report).tmp
	$(end_report)

# Reference registers that the views stage chose, by corner
integration-port-reference: report = $(INTEGRATION_DIR)/port_reference
integration-port-reference:
	$(begin_report)
	@for corner in SS TT FF; do file=$(TOP)/views/godwit_fdd_port_reference_$$corner.txt; \
		grep -qE '^core_clk \{[^}]+\} cfg_clk \{[^}]+\}$$' $$file || { echo "integration: cannot read $$file" >&2; exit 1; }; \
		echo "$$corner $$(cat $$file)"; done > $(report).tmp
	$(end_report)

# The tile's clock-to-output against clock slew, and the derate that the swap stage gave each tile
integration-tile-clock-slew: report = $(INTEGRATION_DIR)/tile_clock_slew
integration-tile-clock-slew: SLEW_TABLE = $(TILE_VIEWS)/fdd_tile_clock_slew_SS.txt
integration-tile-clock-slew: SWAP_LINE = ^tile_[0-9]+: clock pin [0-9.]+ ps at SS, late derate
integration-tile-clock-slew:
	$(begin_report)
	@test -f $(SLEW_TABLE) && test -f $(TOP)/logs/eco_vt.log || { echo "integration: missing $(SLEW_TABLE) or $(TOP)/logs/eco_vt.log"; exit 1; }
	@! grep -v '^#' $(SLEW_TABLE) | grep -qvE '^[0-9]+ [0-9.]+ -?[0-9.]+$$' || { echo "integration: cannot read $(SLEW_TABLE)"; exit 1; }
	@test "$$(grep -cE '$(SWAP_LINE)' $(TOP)/logs/eco_vt.log)" = 12 || { echo "integration: $(TOP)/logs/eco_vt.log does not name 12 tiles"; exit 1; }
	@{ cat $(SLEW_TABLE); grep -E '$(SWAP_LINE)' $(TOP)/logs/eco_vt.log; } > $(report).tmp
	$(end_report)

# Bump points of the IR check, as committed and as written again from the grid
integration-bumps: report = $(INTEGRATION_DIR)/bumps
integration-bumps:
	$(begin_report)
	@cmp signoff/godwit_fdd.bumps.toml $(TOP)/bumps.toml || { echo "integration: $(TOP)/bumps.toml differs from signoff/godwit_fdd.bumps.toml or is missing"; exit 1; }
	@awk '/^sources\.[A-Z]+ = \[$$/ { net = substr($$1, 9); next } \
		/^  \["M9", [0-9.]+, [0-9.]+\],?$$/ { gsub(/[\[\],"]/, ""); count[net]++; xs[net] = xs[net] " " $$2; ys[net] = ys[net] " " $$3; next } \
		/^(#|\[power\]|\]$$)/ { next } { print "integration: cannot read bumps line: " $$0 > "/dev/stderr"; failed = 1; exit 1 } \
		END { if (failed || !length(count)) exit 1; for (net in count) { \
			n = split(xs[net], x, " "); delete seen; distinct_x = ""; for (i = 1; i <= n; i++) if (!(x[i] in seen)) { seen[x[i]] = 1; distinct_x = distinct_x " " x[i] }; \
			n = split(ys[net], y, " "); delete seen; distinct_y = ""; for (i = 1; i <= n; i++) if (!(y[i] in seen)) { seen[y[i]] = 1; distinct_y = distinct_y " " y[i] }; \
			print net, count[net], "points"; print net, "x:" distinct_x; print net, "y:" distinct_y } }' \
		signoff/godwit_fdd.bumps.toml > $(report).tmp
	$(end_report)

# Register-file read ports of the routed tile, with each port's start point from the path report
integration-rf-ports: report = $(INTEGRATION_DIR)/rf_read_ports
integration-rf-ports:
	$(begin_report)
	$(call run_session,DB=$(TILE_DB) SPEF=$(TILE_PARASITICS) REPORT=$(report).table LEVEL=fdd_tile BUILD=$(TILE) \
		THREADS=$(INTEGRATION_THREADS) FLOW_HOME=$(FLOW_HOME) MACRO_LEFS= MACRO_LIBS= \
		$(integration_openroad) scripts/rf_read_ports.tcl,RF_READ_PORTS PASS)
	@{ cat $(report).table; grep -E '^Startpoint:|^Endpoint:|^ *-?[0-9.]+ +slack' $(report)_paths.txt; } > $(report).tmp
	$(end_report)

# Sign-off's own figures, items and notes
integration-signoff-tile: report = $(INTEGRATION_DIR)/signoff_tile
integration-signoff-tile:
	$(begin_report)
	python3 scripts/signoff_figures.py --report $(SIGNOFF_TILE_DIR)/report.json \
		$(addprefix --check ,$(SIGNOFF_CHECKS)) > $(report).tmp
	$(end_report)

integration-signoff-top: report = $(INTEGRATION_DIR)/signoff_top
integration-signoff-top:
	$(begin_report)
	python3 scripts/signoff_figures.py --report $(SIGNOFF_TOP_DIR)/report.json \
		$(addprefix --check ,$(SIGNOFF_CHECKS) bench) > $(report).tmp
	$(end_report)

# Scan shift simulation and flat timing, as make signoff left them
integration-scan: report = $(INTEGRATION_DIR)/scan_shift
integration-scan:
	$(begin_report)
	@for level in fdd_tile godwit_fdd; do log=$(SCAN_OUT)/$$level/sim.log; \
		test -f $$log || { echo "integration: missing $$log" >&2; exit 1; }; \
		test "$$(grep -cxE 'SCAN (PASS|FAIL)' $$log)" = 1 || { echo "integration: $$log has no single verdict" >&2; exit 1; }; \
		echo "$$level ($$log)"; grep -E '^chain [0-9]+: |^SCAN (PASS|FAIL)$$' $$log; done > $(report).tmp
	$(end_report)

integration-flat: report = $(INTEGRATION_DIR)/flat_timing
integration-flat:
	$(begin_report)
	@test -f $(FLAT_OUT)/summary.txt || { echo "integration: missing $(FLAT_OUT)/summary.txt"; exit 1; }
	@tail -n 1 $(FLAT_OUT)/summary.txt | grep -qxE 'FLAT (PASS|FAIL)' || { echo "integration: $(FLAT_OUT)/summary.txt has no verdict"; exit 1; }
	@cp $(FLAT_OUT)/summary.txt $(report).tmp
	$(end_report)
