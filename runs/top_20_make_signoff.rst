make signoff from a clean checkout, second attempt (runs tile_19 and top_20)
============================================================================

Run top_19 stopped in the top's patch stage with DRT-1231. This record
holds the replays of that stage on top_19's database that led to the
stage's fallback, the first attempt of a new clean build, which
stopped on a fault of that fallback, and the second attempt, at commit
e5bb026.

Replays of the patch stage on run top_19's database
---------------------------------------------------

Each replay read top_19's ECO-stage database and parasitics (the patch
stage's inputs) and the tile views of run tile_18, and ran the stage's
script as committed at the commit named, at 7 threads (top_19 ran at 12).
The stage's edits came out as in top_19: one clock net split, three scan
inputs buffered, one driver resized, two slew buffers, 14 nets changed.

* Where the new cells went (a copy of the stage's script, commit f3f3e4b,
  that stops before routing and lists the cells). The register whose pin
  lost access, u_sequencer.ancestors[62] at (280.2, 117.7) um, is 87.6 um
  from the nearest new or moved cell (a scan-input buffer at (338.4, 88.3)
  um).
  The cells that the stage legalizes do not take its access.
* Fallback taking up every wire and routing from the incremental global
  route's guides (commit 7b0ae58). The first route stopped as in top_19,
  in the second pass, on the same pin::

      [ERROR DRT-1231] Pin u_sequencer.ancestors\[62\]$_DFFE_PP_/D does not have access point

  The route of every net from the same guides then ran all 64 passes and
  ended with 363 markers, 131 on M1 and 232 on M2, all metal spacing: the
  input pins of clock-tree BUFx12s (clkbuf_4_5_0__26971_/A and others)
  against VDD and VSS, and clock-gate outputs against their ICGs. Setup
  -50.0 ps at SS, hold -14.3 ps at FF (flow figures, with the 27 ps
  margin on the tiles' clock pins).
* Fallback with a fresh global route (commit e5bb026), the first route
  skipped in a copy of the script so that the fallback ran at once. The
  route ended with 0 markers (16,648 after the first pass, 152 after the
  fourth, 4 after the fifth); setup -51.8 ps at SS, hold -9.7 ps at FF. The threshold-swap
  stage, run on it as committed: setup +2.0 ps at SS, hold +1.0 ps at FF
  (flow figures). The worst clock slew at a register or tile clock pin was
  114.2 ps at SS, tile_11's clock pin as in run top_18.

Every patch-stage route that we have logs for shows such a set of M1 and
M2 spacing markers that the second and third passes leave standing: top_18
had 380 (138 on M1, 241 on M2) and cleared them in the fourth pass, top_19
stopped in the third, and the tile (runs tile_17 and tile_19) keeps 94 on
M1 and 154 on M2 until its fourth pass clears them; where the tile's lie
was not looked at. The ECO stage's routes, after a fresh global route, show
no such standing set. Their
cause is not found; the incremental guides of the clock nets, which the
tree routes on M4 to M7, are the first suspect.

Clock-tree mirroring
--------------------

Run top_19 differed from top_16 first at the clock-tree stage's
``optimize_mirroring`` (19,312 cells mirrored against 19,314). We ran
``detailed_placement`` and ``optimize_mirroring`` on top_19's placed
database seven times, at 1, 4 and 12 threads: every run mirrored 14,344
cells and wrote the same DEF. The call repeats on the placed database; inside
the clock-tree stage it does not: run top_20, from a placed database and a
synthesized netlist byte-identical to top_19's, mirrored 19,315 cells, a
third count, with the stage's log identical line for line up to that
call. Whether the database going into the call already differs (the log
gives counts, not positions) is not known; writing it out before the call
in two runs would tell. The call was left in the flow.

First attempt, commit 7b0ae58
-----------------------------

Cloned into an empty folder next to the working folder and started with
``make signoff SIGNOFF_FLAGS=--record``. The tile's patch stage routed its
37 changed nets to 0 markers and then stopped::

    [ERROR ODB-0269] Unable to open $reports/eco_patch_drc.rpt to write markers

``tee`` runs its command as a list of words without substitution, so the
router got the marker file's name with ``$reports`` in it. The fallback
code at 7b0ae58 had put the router's command inside ``tee`` in braces.
make stopped after 1 h 45 min. Commit e5bb026 builds the command as a list
first; a short OpenROAD session showed that ``tee`` then passes the
substituted name.

Second attempt, commit e5bb026 (runs tile_19 and top_20)
--------------------------------------------------------

Cloned into an empty folder next to the working folder at 04:16 UTC and
started with ``make signoff SIGNOFF_FLAGS=--record``, held to cores 0 to
7 while the replays ran and to cores 0 to 14 from 05:32.

fdd_tile (run tile_19): synthesis to views and GDS in 88 minutes. The
final DEF, the LEF, the three Liberty views and the netlist are
byte-identical to run tile_17's. ``signoff run signoff/fdd_tile.toml -j 3
--record`` beside the top's build::

    SIGNOFF PASS fdd_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.002178 hold_slack_ns=0.001161 power_mw=9.4128

With the checkout next to the working folder, lock ran and passed this
time. The tile's own checks passed: scan shift (2 chains of 852, 0
mismatches), SLVT share and the register-file read ports.

godwit_fdd (run top_20): synthesis and placement are byte-identical to
run top_19's; the clock-tree stage mirrored 19,315 cells (above), and the
build differs from there.

===============================  ===============  ==============  ==================
figure (SS setup / FF hold, ps)  top_16, top_18   top_19          top_20
===============================  ===============  ==============  ==================
mirrored at the tree             19,314           19,312          19,315
global route, after repair       +3.4 / +11.2     -19.7 / +10.8   -19.7 / +13.8
detailed route                   0 markers        0 markers       0 markers, 34 min
first extraction (ECO stage)     -43.3 / -21.3    -69.1 / -23.2   -48.2 / -23.3
after the ECO's reroute          -95.1 / -14.4    -45.1 / -12.6   -42.8 / -15.2
===============================  ===============  ==============  ==================

Setup figures include the flow's 27 ps margin on the tiles' clock pins.
The ECO stage found one slew miss and hold at -23.3 ps, changed 41 nets and
routed the block afresh to 0 markers. We stopped make at 07:51 UTC, just
after the patch stage had started, 3 h 35 min after the start, so that no
stage was cut off while writing its database. The build folder is outside
the repository, and it was kept.

The same checkout, unchanged, was started again at 08:12 UTC with ``make
signoff SIGNOFF_FLAGS=--record`` on cores 0 to 14, and make went on from
the top's patch stage:

* Patch stage, 26 min: one clock net split (clknet_2_1_0__26978_, 3
  sinks), three scan inputs buffered, one driver resized and two slew
  buffers, 14 nets changed. Its route ran 22 min 43 s with 429, 381, 380,
  9, 5, 5 and 0 markers after its passes. No DRT-1231 came, so the
  fallback did not run. The standing M1 and M2 set of the earlier patch
  routes came again (380 markers in the second and third passes).
* Threshold swaps: 16 clock buffers to SLVT, 117 setup swaps, 6 hold swaps.
  Flow figures at SS: setup +2.1 ps, hold +1.3 ps.
* Fill, views at SS, TT and FF, and GDS, done at 08:42 UTC.
* fdd_tile's sign-off beside the top's build: SIGNOFF PASS, 26 passed, as
  before. Its own checks passed.

``signoff run signoff/godwit_fdd.toml -j 12 --record``, whole::

    FAIL  clocks       15 of 16 items passed, 2178 s
            fail port_skew/func/SS/core_clk: 0.044673 ns (at most 0.0444),
            u_stream_out.skid_valid$_SDFFE_PP0P_/CLK at 0.6077, mean 0.5631;
            1 of 266 port registers over
    SIGNOFF FAIL godwit_fdd (not signed off): 27 passed; failed: clocks;
    open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Everything else passed: setup +2.14 ps (SS), hold +1.28 ps (FF), no slew
or capacitance miss, clock slew 35.8 ps at TT, IR drop 1.23% (VDD),
183.9 mW, routing, DRC, LVS and the tile's level. The FAIL stopped make
(exit 1) before the top's own checks.

The port register u_stream_out.skid_valid sits 40 um from its leaf buffer
(clkbuf_leaf_36_core_clk_regs, a BUFx8 in LVT). The clock-tree stage had
moved it there with 626.6 ps against a mean of 602.2 ps on placement
parasitics (24.4 ps late). After routing the mean fell to 563.1 ps and the
register only to 607.7 ps, 44.6 ps late. In run top_18 the same register
was the worst too, at 41.6 ps. So the tree's balance of the port registers
is not held after routing, and which side of the limit a build lands on
is a matter of the draw. The miss went into signoff/pending with its
figure (commit d0b59ee), the checkout was brought to that commit, which
changes no flow file, and ``make signoff SIGNOFF_FLAGS=--record`` was run
again: nothing was rebuilt, fdd_tile signed off again (SIGNOFF PASS), and the top's
whole run ended::

    OPEN  clocks       15 of 16 items passed, 3679 s
    SIGNOFF OPEN godwit_fdd (not signed off): 27 passed; open: clocks,
    goals; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures. make then ran the own checks and ended with status
2, because flat timing failed:

=========================  ==============================================
own check                  result (run top_20)
=========================  ==============================================
scan shift                 PASS, 8 chains (6 of 3,408, 5,563, 81), 0 mismatches
SLVT share                 PASS, 7.09%
tile-to-tile hop           PASS, 5 cycles, tile_5 to tile_6
floorplan, both levels     PASS
four-state                 PASS
flat timing                FAIL: func SS setup -5.9 ps, 3 endpoints;
                           func FF +173.6 / +0.7, shift SS +78.3 / +0.6,
                           shift FF +391.6 / +0.7 (setup / hold, ps)
=========================  ==============================================

The three flat misses start at tile_11's spine_out_data[12] and end at
u_spine.stage[44], stage[12] and broadcast_data[12]. Against the tile's
Liberty view the worst of them has +16.2 ps (OpenSTA at SS, sign-off's
constraints, on top_20's database and SPEF). The view's clock-to-output
arcs are tables of output load alone. tile_11's clock pin sees 115.5 ps of
slew at SS, against 21 to 79 ps at the other tiles, and with the tile
expanded its first clock buffer takes 48.0 ps where the view assumes a
sharp edge: the output comes at 393.0 ps after the clock pin in flat
timing and at 374.3 ps in the view. The flow's 27 ps of extra setup
uncertainty on the tiles' clock pins (floorplan document, section
Constraints) covers paths into a tile, not paths out of one. Run top_18's
worst flat path was of the same kind, from tile_11's spine_out_data[2],
and passed at +0.1 ps.

Both misses, the port skew and the flat setup, are answered in the swap
stage's top steps; the run record top_22 has the change and its runs.
