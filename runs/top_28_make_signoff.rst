Both levels by `make signoff` at commit 7ee7f53 (runs tile_23 and top_28)
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit
7ee7f53, started 15:11 UTC on 26 December 2026, tile at 8 threads, top at
12. The commit makes the reset pins timed inputs of their own clocks
(func SDC: core_rst_n 100 ps on core_clk, cfg_rst_n 2.5 ns on cfg_clk,
``sta_preset_clear_arcs_enabled`` set, no max delay or hold exception on
the pins) and carries the stitch and swap-stage corrections of 099603c.
The tile ran on cores 0 to 7 for its first 40 minutes while CI ran beside
it on the others. The build folder is outside the repository.

fdd_tile (run tile_23)
----------------------

Synthesis to views, then ``signoff run signoff/fdd_tile.toml --record``
whole: **SIGNOFF PASS**, 27 passed (goals included). The own checks beside
it passed: SCAN PASS (two chains of 852, 256 bits each, 0 mismatches),
VT_SHARE PASS, RF_READ_PORTS PASS. The tile's RTL, SDC and scripts are
those of tile_22.

godwit_fdd (run top_28)
-----------------------

Reset pins timed through the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement saw the new paths at once. The worst setup after global
placement was -80.6 ps (top_27: +11.1 ps), on the two paths from
core_rst_n through the clear of u_west_reset to the stream outputs. The
same placement in CI, read again in OpenSTA with the flow's RC, gives::

    core_rst_n (in)                                 104.4
    input10579/Y (BUFx6f_ASAP7_75t_SL)              121.9
    u_west_reset.sync_n$_DFF_PN0_/QN (DFFASRHQNx1)  180.5
    _28684_/Y (OA21x2_ASAP7_75t_SL)                 214.1   scan-mode bypass
    place9673 ... rebuffer11008 (6 buffers)         468.5   the west_rst_n tree
    _43990_/Y (AND2x4_ASAP7_75t_SL)                 506.9
    solver_in_ready (out)                           542.1   required 461.0, -81.1

The synchronizer pair sits beside the pin in the central south channel,
and the gate input reaches the west edge through the buffer tree of
west_rst_n, which also carries the stream registers' synchronous reset.
The pin, the clear and the output budget leave 361 ps for about 470 um of
pin-to-pin distance plus the clear arc.

A probe on a copy of the flow with core_rst_n moved to the south edge
west of the tiles (x 92 to 102 um, between the SRAM bank and tile_6) made
it worse at placement, -125.1 ps. The placer put both synchronizer flops
at (252, 2.4) um, far from both the pin and the west edge, and the clear
arc took 130.5 ps from a long wire. The move is not in the tree.

After the clock tree the removal checks at u_west_reset's clear pins also
missed. core_rst_n's earliest arrival counts from the mean clock arrival
(630 ps at SS with placement parasitics), while u_west_reset.stage is
clocked at 774.5 ps::

    u_west_reset.stage$_DFF_PN0_/RESETN  removal  required 814.6  arrival 648.1  -166.5

The stage's hold repair inserted 582 buffers and left hold at -128.3 ps
(SS) and -87.8 ps (FF).

Stages
~~~~~~

=====================================  ==========================================
stage (12 threads)                     result
=====================================  ==========================================
synthesis to placement (17:12-17:30)   28,371 cells; setup -73.5 ps (TNS
                                       -140.1 ps) on placement parasitics, the
                                       two reset paths to the stream outputs
clock tree                             setup -79.3 ps (SS), hold -128.3 ps (SS),
                                       -87.8 ps (FF), 582 hold buffers; tile
                                       clock pins 19.8 to 22.0 ps at SS
global route (to 18:46)                0 overflow; setup -34.4 ps (SS, TNS
                                       -91.5 ps), hold -96.8 ps (SS), -69.6 ps
                                       (FF)
detailed route                         stopped at 18:47, see below
=====================================  ==========================================

Figures in this table are the flow's own. The global-route database read
in OpenSTA with the func SDC alone (no flow margins, global-route
parasitics) gives the same picture: the only misses are the new reset
paths.

=================================================  ============  ============
endpoint                                           SS            FF
=================================================  ============  ============
solver_in_ready, setup from core_rst_n             -34.4 ps      +84.8 ps
solver_out_valid, setup from core_rst_n            -26.8 ps      +90.7 ps
u_west_reset.sync_n clear, removal                 -112.7 ps     -71.2 ps
u_west_reset.stage clear, removal                  -71.0 ps      -52.9 ps
u_cfg_reset clear pins, removal                    +59.3 ps      +16.2 ps
worst other core_clk setup and hold                +1.8, +21.6   +169.0, +10.2
=================================================  ============  ============

Why the top was stopped
~~~~~~~~~~~~~~~~~~~~~~~

The top was stopped in detailed routing, because neither miss can close in
the stages that follow: the ECO, patch and swap stages repair hold on data
paths and did not repair removal at the clock tree either, and the setup
miss is a path of fixed length. Sign-off, the views and the top's own
checks were therefore not run on this build, and neither was `make
reset-timing` on its database (the table above is the same search in a
session of its own).

Causes found
~~~~~~~~~~~~

* Synthesis merged the two core synchronizers. synth.v holds the flops of
  u_west_reset and u_cfg_reset only: u_core_reset's identical pair was
  merged into u_west_reset's, so one pair drives both the core's
  synchronous reset tree and the two stream gates, and there is no
  west-edge copy as the plan has it. That is why the gate input comes off a
  buffer tree, and why the pair sits in the central south channel beside
  the pin.
* The pair's clock leaf is late. The pin's earliest arrival counts from the
  mean clock arrival, and the pair is clocked up to 144 ps after it at SS,
  so removal needs that much delay on the pin's wire, which the hold
  repair does not add.

A synthesis probe set the keep attribute on fdd_reset_sync's two
registers (Yosys ``setattr -set keep 1 fdd_reset_sync/t:$aldff``, after
proc) and synthesized the top again: synth.v still held u_west_reset's and
u_cfg_reset's pairs only, so the merge happens after those cells are mapped
and the attribute does not reach it. The tile reset registers are kept
apart the way ``flow/synth.tcl`` does it (mapped to single-bit cells first,
then kept), which the asynchronous flops need too. The probe is not in the
tree.

Next
~~~~

Keep u_west_reset apart in synthesis (as the tile reset registers are), place
it at the west edge beside the stream gates, bring core_rst_n in west of
the tiles so that its wire to the pair is short for setup and long enough
for removal, give the pair a leaf at the mean arrival, and judge each at
placement and after the clock tree with `make reset-timing`.

CI at this commit
~~~~~~~~~~~~~~~~~

``.ci/run`` in a clean clone with an empty HOME passed at 7ee7f53 in
2,228 s, on cores 8 to 14 while the tile built on the others (the aim is
20 minutes on the whole machine). The top's early check ran on the placed
database (SIGNOFF PARTIAL, sdc 21 of 21, constrained 19 of 19, exceptions 3
of 3), ``make reset-timing-placed`` passed (1,068 endpoints from
core_rst_n, every one timed from core_clk) and ``make reset-timing-bad``
failed as it should. The check read the placed database without
parasitics and so reported setup +129.9 ps at solver_in_ready. It now
estimates placement parasitics when it has no SPEF, and on the same CI
database it reports -80.3 ps there and removal -12.3 ps with ideal clocks
(it still passes in CI, where slack is only reported).
