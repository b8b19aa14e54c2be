# Four-state check of godwit_fdd in Icarus (make xcheck)

XCHECK_ROOT ?= .
XCHECK_OUT ?= build/xcheck
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/godwit_fdd.json"))["files"]))')
XCHECK_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

.PHONY: xcheck

# Icarus reports every constant select inside an always_comb as "sorry", so
# those lines are kept out of the console but stay in compile.log.
xcheck:
	@command -v iverilog > /dev/null && command -v vvp > /dev/null \
		|| { echo "XCHECK FAIL: iverilog or vvp not found"; exit 1; }
	@test -n "$(XCHECK_RTL)" || { echo "XCHECK FAIL: no RTL files from designs/godwit_fdd.json"; exit 1; }
	mkdir -p $(XCHECK_OUT)
	iverilog -g2012 -s godwit_fdd_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp tests/xcheck/godwit_fdd_xcheck_tb.sv \
		$(XCHECK_MODELS) $(addprefix $(XCHECK_ROOT)/,$(XCHECK_RTL)) > $(XCHECK_OUT)/compile.log 2>&1 \
		|| { cat $(XCHECK_OUT)/compile.log; echo "XCHECK FAIL: iverilog did not compile the design"; exit 1; }
	@grep -v "sorry: constant selects" $(XCHECK_OUT)/compile.log || true
	timeout 300 vvp -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/sim.log 2>&1; status=$$?; \
		cat $(XCHECK_OUT)/sim.log; \
		test $$status -eq 0 && tail -n 1 $(XCHECK_OUT)/sim.log | grep -qx "XCHECK PASS" \
		|| { echo "XCHECK FAIL: vvp exit status $$status"; exit 1; }
