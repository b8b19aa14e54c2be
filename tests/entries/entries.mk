# fdd_tile at the register-file sizes other than the synthesised 24 entries
# (make entries), the same replay on a fault in a copy of the RTL, which must
# fail (make entries-bad), and the tile vectors against their generator
# (make tile-cases-current).

ENTRIES_SIZES = 16 32
ENTRIES_OUT ?= build/entries

.PHONY: entries entries-bad tile-cases-current

entries:
	python3 tests/entries/run_entries.py --sizes $(ENTRIES_SIZES) --out $(ENTRIES_OUT)/sizes

# lane B's write enable also taken at address ENTRIES: at 16 entries a write
# to entry 16 then reaches a read of entry 16 through the bypass
entries-bad:
	python3 tests/entries/run_entries.py --sizes 16 --out $(ENTRIES_OUT)/bad --mutate rtl/fdd_tile_regfile.sv \
		"assign lane_b_commit = lane_b_write & (32'(lane_b_write_addr) < ENTRIES);" \
		"assign lane_b_commit = lane_b_write & (32'(lane_b_write_addr) <= ENTRIES);"

# every committed tile_*.hex must be what tests/gen_tile_cases.py writes now,
# and it must write no file that is not committed
tile-cases-current:
	rm -rf $(ENTRIES_OUT)/cases && mkdir -p $(ENTRIES_OUT)/cases
	python3 tests/gen_tile_cases.py --out $(ENTRIES_OUT)/cases > /dev/null
	for size in $(ENTRIES_SIZES); do \
		python3 tests/gen_tile_cases.py --entries $$size --out $(ENTRIES_OUT)/cases > /dev/null || exit 1; \
	done
	@committed=$$(cd tests/cases && ls tile_*.hex); written=$$(cd $(ENTRIES_OUT)/cases && ls tile_*.hex); \
	if [ "$$committed" != "$$written" ]; then \
		echo "TILE CASES FAIL: tests/cases and the generator hold different tile_*.hex files"; \
		echo "committed:" $$committed; echo "written:" $$written; exit 1; \
	fi; \
	for file in $$written; do \
		cmp -s tests/cases/$$file $(ENTRIES_OUT)/cases/$$file \
			|| { echo "TILE CASES FAIL: tests/cases/$$file differs from the generator's"; exit 1; }; \
	done; \
	echo "TILE CASES PASS: $$(echo $$written | wc -w) files as written by tests/gen_tile_cases.py"
