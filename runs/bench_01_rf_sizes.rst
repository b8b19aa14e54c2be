Tile bench at other register-file sizes
=======================================

Commit 50aca56, run on 27 December. The RTL is that of the RTL freeze
(commit fa1f345); only the tile bench, its vectors and make targets changed.

Why
---

The fault that changes lane B's write-enable bound in fdd_tile_regfile,
line 41, from ``32'(lane_b_write_addr) < ENTRIES`` to ``<= ENTRIES`` passed
every test of ``make ci`` at commit d1363bf. At 16 entries it lets a lane B
write-back to entry 16 reach a read of entry 16 in the same edge through the
bypass, where the Godwit-FDD specification (section Register file) has
entries at or above ENTRIES read as zero and never written. No test built the
tile at any size but 24: sign-off's bench builds the design as it stands and
may not override a parameter.

What ran
--------

* ``python3 tests/gen_tile_cases.py``, then with ``--entries 16`` and
  ``--entries 32``. The nine 24-entry files of before were written again
  byte-identical; tile_boundary and ten tile_eN files are new.
* ``make entries`` (tests/entries/run_entries.py): the tile built by
  Verilator 5.046 at 16 and at 32 entries, five runs each. All ten end
  in BENCH PASS, in about 20 s with both builds.
* ``make entries-bad``: the lane B fault above in a copy of the RTL, at 16
  entries. tile_e16_boundary fails with 88 mismatching output cycles and
  tile_e16_bypass with 30; the other three runs pass. The target passes
  because the replay failed.
* ``make tile-cases-current``: passes on the committed files; fails with
  one digit of tile_e16_boundary.hex changed, and with an extra
  tile_extra.hex in tests/cases (both tried by hand and put back).
* The three write-port bounds with ``<=`` in place of ``<`` (lines 39, 40
  and 41: spine input, lane A, lane B), one at a time in copies of the RTL:
  the sign-off bench at 24 entries built by Verilator with the nine runs of
  before and tile_boundary, and ``run_entries.py --mutate`` at 16 and 32.
* ``make function-tile SIGNOFF_JOBS=8`` (signoff 1.6d, ``--only
  lock,design,bench,coverage,mutants``) with the ten-run bench.

Results
-------

Which runs fail with each fault (a run that passes is not listed):

=============  ==============================  ===========================  ==================================
bound changed  24 entries, sign-off bench      16 entries, make entries     32 entries, make entries
=============  ==============================  ===========================  ==================================
spine input    tile_bypass, tile_boundary      tile_e16_boundary,           none
                                               tile_e16_bypass
lane A         tile_boundary, tile_random_3    tile_e16_boundary            none
lane B         tile_boundary                   tile_e16_boundary,           none
                                               tile_e16_bypass
=============  ==============================  ===========================  ==================================

Before tile_boundary, the lane B fault therefore passed the sign-off bench at
24 entries too. At 32 entries no output can show any of the three: a write
address has five bits, so it is always below 32 and ``<`` and ``<=`` give
the same enable.

Sign-off's function checks of fdd_tile with the ten runs: lock and design
PASS, bench PASS (10 runs), coverage 100% of lines (151 of 151) and of
branches (68 of 68), mutants 30 of 30 over all modules and 20 of 20 in
control logic, with 2 and 2 more proved equivalent. Control mutant 91
(fdd_tile_regfile line 56, lane A's address match for entry 18 stuck at 1)
was caught by tile_boundary, as sign-off's mutants.csv gives it.

Not run here: gate-level simulation of the ten runs (part of a whole
sign-off run of the tile), and the boundary case at sizes other than 16, 24
and 32.
