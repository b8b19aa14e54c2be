Both levels by `make signoff` at commit 53a5327 (runs tile_21 and top_26)
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit
53a5327 (the present RTL, the top-flow corrections of c1c52c1 and after,
the clock-rule change of 51532d1 and the patch stage that routes the top
afresh), started 19:47 UTC on 25 December 2026, tile at 8 threads, top at
12. The build folder is outside the repository.

fdd_tile (run tile_21)
----------------------

Synthesis to views in 1 h 9 min. ``signoff run signoff/fdd_tile.toml
--record`` whole: **SIGNOFF PASS**, 27 passed (goals included). The
figures it wrote to runs/signoff.csv are those of tile_20, digit for digit,
and the tile's Liberty views, LEF and netlist are byte-identical to
tile_20's. Its databases from global routing on are not: the global-route
database is 24 bytes longer, a table count in it reads 98 against 96,
while every stage log from global routing to the ECO stage is the same as
tile_20's but for run times. What that table holds was not traced.

godwit_fdd (run top_26)
-----------------------

=====================================  ==========================================
stage (12 threads)                     result
=====================================  ==========================================
synthesis to placement (20:58-21:07)   29,041 cells placed, 53.8% utilization,
                                       setup +10.8 ps on placement parasitics;
                                       six runs of 322 top flops in front of
                                       the even tiles, chain 6 3,727
clock tree (14 min)                    setup -6.7 ps, hold +10.3 ps (SS); port
                                       registers at most 10.6 ps from the mean;
                                       tile clock pins 21.2 to 22.6 ps at SS
global route (20 min)                  setup -19.4 ps (SS), hold +14.7 ps (FF)
detailed route (27 min)                0 markers
ECO (1 min)                            first extraction -15.7 ps setup, -2.3 ps
                                       hold: inside the 5 ps threshold, so the
                                       routing was kept
patch (25 min)                         two slew buffers, six drivers sized up,
                                       16 nets changed; the block routed
                                       afresh to 0 markers, no DRT-1231;
                                       setup -24.9 ps, hold -2.7 ps, one pin at
                                       323.1 ps slew
swap stage (2 min)                     setup +1.6 ps (SS), hold +1.0 ps (FF),
                                       +4.3 ps (TT); the 323.1 ps slew left
fill, GDS, views                       done at 22:40
=====================================  ==========================================

Figures in this table are the flow's own.

We stopped the make by mistake at about 22:45, during the top's
``signoff run``: a command meant to stop a second build also matched this
one. No record of the top was written. The products were kept, and we
ran ``signoff run signoff/godwit_fdd.toml -j 4`` again on them into a
folder of its own (no --record). We stopped that run after the routing
check (3,455 s), before DRC, because the next probe rewrote its GDS. Its
verdicts:

* FAIL equiv and FAIL rtl: scan_in[0] of tile_0, tile_2, ... tile_10 came
  from a top flop, not from scan_in, because the scan stitch put the top's
  runs in front of each chain's first tile (the rtl check also lists 96
  registers of the column program whose next states differ, with 92 ROM
  word registers of the netlist without partner; see below).
* FAIL electrical: _38527_/A at 323.1 ps against 320 in func and shift at
  SS, left by the patch stage's fresh route.
* FAIL slack: output_setup/func/SS -4.7 ps, u_west_reset.sync_n to
  solver_out_valid; the swap stage had timed it at +1.6 ps.
* PASS: lock, design, size, structure, coverage, bench (15 of 15),
  gatesim (22 of 22), grid, placement, crossings, mutants, power, lvs,
  parasitics, corners, macros, clocks (16 of 16, port skew within its
  limit), constrained, exceptions, sdc, ir, routing.
* Not reached: drc, goals, levels, record.

The rtl check's 96 registers (u_sequencer.mv_gather, rom_a_acc, rom_a_en
and on) came from synthesis: Yosys had merged the sequencer's pc into the
kernel ROM and into its pass table as registered read ports, so the
netlist held 92 ROM word registers and 13 pass-table registers with no
partner in the RTL, and the field registers behind them could not be
matched. The same check on run top_25's database listed them too.

Corrections, each at its cause
------------------------------

* Scan stitch (commit e66560d): the top's runs go behind each chain's last
  tile, so every tile input stays as the RTL wires it. check_floorplan
  fails on this build's placement (six faults, 322 flops before each even
  tile) and passes on the same scan database stitched again (six runs of
  322 behind tile_1, tile_3, ... tile_11).
* Swap stage (commit 2ab88dc): a signal net whose loads pass 310 ps gets
  its driver in SLVT. On this build's patched database: five drivers, worst
  357.2 to 289.1 ps, no violator left.
* Swap stage (commit aeb5081): at the top the port budgets count from the
  register nearest the SS mean clock arrival, as sign-off's SS check does.
  In a session with SS, TT and FF the reference register was
  u_csr_block.cross_rdata[23]; with SS alone it is u_sequencer.tile_op[160],
  6.3 ps away, which is the -4.7 ps of sign-off (OpenSTA with SS alone on
  the final database gave -4.73 ps). A path with every cell in SLVT gets its
  launch register's clock buffer one flavour faster: here port_bypass_5,
  the BUFx2 the clock-tree stage had hung for u_west_reset.sync_n. The
  stage then ends at setup +2.8 ps (SS), hold +1.0 ps (FF), +4.3 ps (TT),
  and OpenSTA with SS alone gives the path +4.0 ps.
* Swap stage (commit 701ba8c, from run top_25): an SRAM's leaf is among
  the capture leaves that the hold step may speed up.
* Top synthesis with -nordff (commit 5cdf983): the ROM stays logic between
  pc and the field registers, as the RTL has it. With this and the new
  stitch, ``signoff run --only rtl,equiv`` on a copy of the configuration
  that names the placed top's database passed both (equiv 6 of 6, rtl 7 of
  7; 78 of 20,007 compare points rest on 20,000 random cycles, as the check
  notes). The placed top has 28,427 cells, setup +11.1 ps on placement
  parasitics and 3.0% SLVT, against 29,041 cells, +10.8 ps and 8.0% in
  top_26.

The tile's swap-stage database comes out byte-identical with each of
these swap-stage changes. The corrections have not yet run in a build
from synthesis on; the next `make signoff` at one commit is that build.

Sign-off on the corrected swap stage
------------------------------------

We put the database of the changed swap stage (commit aeb5081, run on
top_26's patched database) in place of top_26's own, made fill and GDS
again in the same checkout, and ran ``signoff run
signoff/godwit_fdd.toml -j 12`` whole into a folder of its own (no
--record), 00:08 to 01:10 UTC on 26 December. Its RTL, synthesis and scan
stitch are still those of 53a5327. Verdict: SIGNOFF FAIL, 26 passed;

* FAIL equiv and FAIL rtl, as before (the stitch and ROM merge of 53a5327;
  both pass on the placed top of 5cdf983, above);
* FAIL record: the figures differ from those recorded for top_22 (knot
  interval 11,229 against 19,317, 26,043 cells at synthesis against
  29,364, cell area and excepted endpoints); `make signoff` writes them
  with --record;
* OPEN goals: the knot interval, 11,229 cycles against 160;
* PASS electrical (13 of 13), slack (42 of 42: setup +2.8 ps, hold
  +1.0 ps), drc (3 of 3, 337 of 1,682 windows), clocks (16 of 16), ir,
  routing, levels and every other check it ran.

Figures it gave: setup_slack_ns 0.002841, hold_slack_ns 0.001043, power
182.6 mW, wire length 559,840 um, cell area 5,552 um2, 28,178 timed
endpoints.
