godwit_fdd: rows cut before the grid, SRAM hold margin (run top_13)
===================================================================

Why
---

The whole sign-off run on run top_12 failed LVS with one short, VDD to VSS
through the inside of tile_0 and tile_1. Reading run top_12's GDS and
database showed the cause: the floorplan's rows ran under the tiles and
SRAMs when pdngen drew the grid (the tap stage, which cuts rows at macros,
comes after it), so the M1 and M2 followpin rails and their V1 vias crossed
all twelve tiles and eight SRAMs. 342 rows lay under tile_0 alone. In the
GDS those rails lie on the tiles' own rails and wires; the router never saw
the clash, because the tile's abstract blocks M1 to M6 only for signal
routing, and the SRAMs are black boxes.

Run top_12 also lost 29.8 ps of hold from global route to extraction
(+1.8 to -28.0 ps at FF), all of it on SRAM inputs, and ended with 56 slew
misses on high-fanout nets that hold buffers had loaded after the design
repair.

What changed (commits 9cced02, ca39c14, bbe2eca)
------------------------------------------------

* The top's grid stage cuts the rows at the tiles and SRAMs (2 um halo, as
  the tap stage) before pdngen. Afterwards the grid database has no M1 or M2
  supply shape over a macro and no row under tile_0.
* The floorplan check fails any supply shape on M1 or M2 over a macro, or
  below M7 over a tile. On a grid drawn with run top_12's settings it
  reports 80 net, layer and macro pairs (12 tiles and 8 SRAMs, VDD and VSS,
  M1 and M2); on the new grid 0.
* At the top's global route: slew margin 35% (was 25%), setup margin 25 ps
  (was 15 ps), a last design repair after the hold buffers, and one buffer
  at each SRAM input whose hold slack is under 30 ps. A first try with a
  30 ps hold margin for all endpoints (7,861 under it) rerouted the nets
  after every buffer that repair_timing inserted and had not finished after
  40 minutes; it was stopped, and the other endpoints keep 10 ps. The tile
  keeps its own settings.

The top was rebuilt from the grid stage on the views of run tile_16
(``make THREADS=12 ECO_REROUTE=no gds-top``, views at 8 threads).

Figures by stage
----------------

From the stage logs:

=======================  ===========  ===========  ==========================
stage                    setup SS     hold FF      note
=======================  ===========  ===========  ==========================
detailed placement       +9.4 ps      -            31,352 cells, 53.9%, SLVT 3.9%
clock tree               +5.3 ps      +6.4 ps      registers at SS 553-656 ps, mean 606
global route (estimate)  -4.0 ps      +4.3 ps      no overflow, 88,999 um2 (55%)
extracted, after route   -62.7 ps     -11.4 ps     0 slew misses
threshold swaps          +2.6 ps      -7.1 ps      115 setup, 90 hold, 14 clock swaps
=======================  ===========  ===========  ==========================

At global route the hold leftovers took 1,450 buffers in three passes
(549, 500 and 420 endpoints) and the SRAM inputs 307 (228, 71 and 8);
the last design repair found 58 slew misses and put in 58 buffers.
Detailed routing took 1 h 04 min at 12 threads (15,628 markers after the
first pass, then 3,429, 2,999, 104, 8 and 0) with no antenna violation.
The clock tree put the tiles' registers at 529-607 ps (mean 568) and the
SRAM clock pins at 650-725 ps at SS.

Compared with run top_12, hold after extraction moved from -28.0 to
-11.4 ps and the slew misses from 56 to 0. The step in setup from global
route to extraction stayed about 58 ps.

Checks on the routed top
------------------------

``signoff run signoff/godwit_fdd.toml --only lvs`` on the new GDS: every
item of lvs passed, shorts among them (1,056 s). Its one failure was the
pending row for the short, which had nothing left to cover and is removed.
``--only drc`` beside it: PASS, 3 of 3 items, on 337 of the die's 1,682
windows (3,973 s).

A whole run (``signoff run signoff/godwit_fdd.toml -j 12 --record``) was
started at the end of the session and stopped unfinished after 2,752 s:
lock, design, bench, coverage, size, equiv, gatesim, rtl, mutants, lvs
and power passed, structure was open on its pending row (scan_mode);
crossings, grid, placement, drc, ir, slack and clocks had not reported, and
nothing was recorded.

Own checks (``make scan-chains-top``, then ``make -k scan-top vt-top
hop-top flat-timing``): scan shift PASS on all 8 chains (0-5 of 3,408 flops
through the tiles' netlists, 6 of 5,563, 7 of 81), SLVT share 6.22% PASS,
hop PASS (5 cycles, tile_5 to tile_6, 509.3 um). Flat timing FAIL::

    session   setup WNS   TNS  fail  hold WNS    TNS  fail  slew
    func_SS       -22.0 -53.6     6       0.4    0.0     0     0
    func_FF       170.7   0.0     0      -7.7  -25.2     8     0
    shift_SS      700.5   0.0     0       0.4    0.0     0     0
    shift_FF      793.9   0.0     0      -7.7  -25.2     8     0
    u_spine.broadcast_data[23] to tile_5/broadcast_q[23]          setup -22.0 ps
    tile_11/a_rd0_q[1] to tile_11/u_lane_a/operand0_q[26]         setup  -4.2 ps
    u_sequencer.rom_maddr[0] to u_sequencer.u_rom.pass_start[9]   hold   -7.7 ps
    solver_out_ready to u_stream_out.solver_out_last              hold   -5.0 ps

Every session also counts one driver without parasitics (scan_mode, which
no logic reads) as a failure. The SRAM write data no longer appear among
the hold misses. The setup misses lie inside the tiles, where the top's own
timing sees only the tile's Liberty.

Not done in this session: a finished whole sign-off run on this layout, the
ECO's reroute, and the remaining hold and cross-boundary setup repairs.
