Both levels by `make signoff` from a clean clone (runs tile_24 and top_29)
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
0e48afa, started 21:27 UTC on 26 December 2026, tile at 8 threads, top at
12, and resumed on 27 December from the top's patch stage after a session
stop, with the corrections of 490df28, 0506ef4 and 056a514 (sections
below). During the tile's detailed routing, before any stage of the top had
started, the clone was moved to commit 3bbd475 (``git pull``). The commits
between change only the top's func SDC, the reset-timing check and
documents, none of them an input of a tile stage, so every stage of both
levels ran on the files of 3bbd475. Until 22:15 a probe of the top ran
beside the tile at 7 threads, and from 22:21 to 23:10 the tile ran on
cores 0 to 7 while CI ran on the others. The build folder is outside the
repository.

The build carries the corrections for the reset paths that top_28 missed:
the synchronizers kept apart in synthesis (2f1ae70), core_rst_n on the west
edge (2f1ae70), the synchronizers balanced as port registers in the
clock-tree stage (fe2f106), u_west_reset placed at the stream gates after
global placement (0e48afa) and the removal checks at the synchronizers'
clears left out of the func SDC (3bbd475).

Probes before the build
-----------------------

Three probe builds of the top ran ahead of the clean build, at 7 threads in
a separate work tree with tile_23's views, from synthesis (the first) or
from global placement. They are not run records of their own; their
figures are OpenSTA's or the flow's on their databases.

Synchronizers kept apart (commit 2f1ae70 and fe2f106). Synthesis now keeps
six DFFASRHQNx1 flops, two for each of u_core_reset, u_west_reset and
u_cfg_reset (top_28 had four, u_core_reset merged into u_west_reset), and
core_rst_n lands at (0, 137.9) um on the west edge. Placement still missed:

=======================================  ==========  ==========
placed top, setup at SS                  top_28      probe 1
=======================================  ==========  ==========
worst slack (flow)                       -73.5 ps    -40.9 ps
solver_in_ready from core_rst_n          -81.1 ps    -38.5 ps
solver_out_valid from core_rst_n         not read    -39.5 ps
=======================================  ==========  ==========

All four core_clk synchronizer flops sat together at (205, 131) um, pulled
by the pin net that the two pairs share, by the shared
NAND(scan_mode, core_rst_n) of their scan-mode muxes and by scan_mode on
the south edge, while the two output gates sat at x = 54 um. The path ran
pin, 97 um to a placement buffer, 108 um to the pair, and back to the
gates.

Placement step (commit 0e48afa). After global placement the top's hook
moves u_west_reset's pair and its mux to the mean position of the two
output gates and removes the placer's buffers on those nets::

    _44105_ drives solver_in_ready at (53.6, 140.2) um
    _44082_ drives solver_out_valid at (54.6, 133.2) um
    u_west_reset.stage$_DFF_PN0_: moved from (205.2, 131.4) to (54.1, 136.7) um
    u_west_reset.sync_n$_DFF_PN0_: moved from (205.0, 132.2) to (54.1, 136.7) um
    _44081_: moved from (206.4, 131.1) to (54.1, 136.7) um
    west reset: removing 6 placement buffers: place9504 place9503 place9502 place10444 place10445 wire2299

The placed top then met setup at SS with +10.6 ps and no failing endpoint
(TNS 0). In OpenSTA on that database, with ideal clocks, core_rst_n to
solver_out_valid had +17.8 ps and to solver_in_ready +21.9 ps, and the
clear arc of the pair took 81.0 ps.

Removal after the clock tree (same probe). The clock-tree stage balanced
the synchronizers with the port registers (u_west_reset within 17.1 ps of
the mean at SS by its own measure), but the removal checks at the pair's
clears missed, -77.8 ps at SS and -77.7 ps at FF, and the stage's hold
repair left them (RSZ-0064)::

    clock path of the input's reference register (early)    604.2
    core_rst_n (in) ... u_west_reset.stage/RESETN            665.5  arrival
    clock path of u_west_reset.stage (late)                  703.2
    clock uncertainty 8.0, library removal time 32.1         743.3  required
                                                             -77.8

The earliest arrival counts from the reference register's clock path with
the early derate, the pair's clock comes with the late derate, and the two
paths part at the root, so the 5% OCV alone takes about 60 ps at SS. The
delay that removal wanted would sit on the pin's path, which also carries
the reset's assertion to both stream outputs. Commit 3bbd475 therefore
leaves the removal checks at the synchronizers' clears out of the func SDC
(the argument is in the specification, section Clocks, resets and modes);
on the probe's clock-tree database ``make reset-timing`` then lists 4
excepted clears on core_rst_n and 2 on cfg_rst_n and passes, with the
worst hold on a reset path at +110.9 ps.

fdd_tile (run tile_24)
----------------------

Synthesis to views, then ``signoff run signoff/fdd_tile.toml --record``
whole: **SIGNOFF PASS**, 27 passed (goals included), with tile_22's
figures (setup +2.2 ps, hold +1.2 ps, 26,526 cells at synthesis). The own
checks beside it passed: SCAN PASS, VT_SHARE PASS, RF_READ_PORTS PASS. The
tile's LEF, netlist and three Liberty views are byte-identical to tile_23's
(the SPEF differs in its header only), so the three probes below ran on the
same tile views as the build.

godwit_fdd (run top_29)
-----------------------

=====================================  ==========================================
stage (12 threads)                     result
=====================================  ==========================================
synthesis to placement (to 23:38)      28,528 cells placed, 53.7% utilization,
                                       setup +10.6 ps on placement parasitics,
                                       TNS 0; the placed database is the same
                                       size as probe 2's (7 threads) and its
                                       hook moved the same cells to the same
                                       place
clock tree (26 min)                    setup +5.2 ps (SS), hold +11.4 ps (SS),
                                       +8.9 ps (FF); 5,900 hold buffers, from
                                       -140.6 ps at the start (scan inputs,
                                       u_csr_block.u_req_sync.meta/SI worst);
                                       port registers within 17.1 ps of the
                                       mean at SS, the synchronizers among
                                       them
global route (36 min)                  0 overflow; setup -9.0 ps (SS, in
                                       u_recip), hold +17.0 ps (SS), +5.1 ps
                                       (FF); 525 more hold buffers
detailed route (40 min)                0 router markers
ECO (40 min)                           hold -45.0 ps on the first extraction,
                                       16 slew misses, 44 hold buffers,
                                       rerouted to 0 markers; setup -51.7 ps
                                       (SS, TNS -551.4 ps), hold -5.2 ps (FF)
=====================================  ==========================================

After the ECO's reroute the setup misses are the kernel ROM's field
registers in the sequencer (OpenSTA on the ECO database with its SPEF,
func SDC alone)::

    u_sequencer.rom_a_rd1[2]$_DFFE_PP_/D   required 1435.4  arrival 1487.1  -51.7
    u_sequencer.rom_b_rd1[2]$_DFFE_PP_/D   required 1434.0  arrival 1480.6  -46.6
    u_sequencer.rom_a_rd0[4]$_DFFE_PP_/D   required 1441.3  arrival 1471.2  -29.9
    u_sequencer.rom_a_wr_addr[1]$_DFFE_PP_/D                                 -17.8

The same session gives +93.3 ps at SS from core_rst_n to solver_in_ready
and +89.8 ps to solver_out_valid. top_27 came out of its ECO at -35.6 ps
and its patch and swap stages took it to +2.9 ps.

Figures in this table are the flow's own. The global-route database read
in OpenSTA with the func SDC alone (no flow margins, global-route
parasitics, the flow's clock wire RC) gives, against top_28:

=================================================  ============  ============
path from the reset pins, top_29 global route      SS            FF
=================================================  ============  ============
core_rst_n to solver_in_ready, setup               +89.8 ps      +197.6 ps
core_rst_n to solver_out_valid, setup              +87.2 ps      +196.9 ps
core_rst_n to solver_in_ready, hold                +201.8 ps     +120.0 ps
recovery at u_west_reset (stage, sync_n)           +637.9 ps,    +684.9 ps,
                                                   +627.3 ps     +679.0 ps
recovery at u_core_reset (stage, sync_n)           +561.4 ps,    +623.6 ps,
                                                   +585.9 ps     +635.1 ps
worst setup and hold of the whole top              -9.0, +17.0   +196.9, +5.1
=================================================  ============  ============

top_28 had -34.4 ps and -26.8 ps at SS on the two setup paths and
-71.2 ps of removal at FF at u_west_reset.

The clock-tree stage's hold repair inserted 5,900 buffers, where top_28's
inserted 582 and stopped at the unrepairable removal miss with 290
endpoints left. With the removal checks gone it carried on through the
scan inputs' hold (shift paths, timed because the flow leaves scan_en
free) to +11.4 ps. Cell area and utilization were not read separately for
the hold buffers.

Resumption after the session stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session that started the build ended while the patch stage was
running, and that stage's run was lost with it. The build folder
survived; the clone did not. On 27 December a new clone of 21109d0 (the
commits after 3bbd475 change records, documents and the README only) was
pointed at the same build folder, with every tracked file's time set back
to before the build, so that make took the existing stage outputs as
current; their inputs' contents were unchanged. ``make signoff
SIGNOFF_FLAGS=--record`` was started again at 03:05 and stopped at 03:10,
before the patch stage had edited anything, for the reason below.

Constant nets after the ECO stage. OpenSTA on the ECO database with its
SPEF (func SDC) listed three nets far over the 320 ps limit at SS that no
stage had repaired, all of them constant in the func mode:

==========================  ==========================================  ==========
net                         loads                                       worst slew
==========================  ==========================================  ==========
scan_mode (port)            u_west_reset's scan-mode mux _44081_ at      1,114 ps
                            x = 54 um, two gates at x = 207 um and an
                            inverter at the port, no buffer
_23898_ (one TIEHI at       set pins and first stages of all three         766 ps
(337.9, 20.3) um)           synchronizers, at x = 54, 205 and 338 um
_11077_ (NAND2x1 of the     _44081_ at x = 54 um and _28764_ at 207 um     547 ps
scan-mode muxes)
==========================  ==========================================  ==========

repair_design leaves a net that case analysis holds constant (the
clock-tree stage already lifts the case on scan_en for this reason), a tie
cell's net is never split by the flow, and the global-placement hook had
moved u_west_reset's mux 152 um west of the rest. The patch stage's slew
step skipped scan_mode, which has no driver cell. Commit 490df28 gives a
tie net's slow loads tie cells of their own and repairs a port net alone
with repair_design, the func SDC's case on its port lifted. In a probe on
the ECO database the repair put 4 buffers on scan_mode.

The tile's patch stage reads the same script. OpenSTA on the tile's ECO
database with its SPEF found no net with a load over 250 ps but two
(273.5 and 251.8 ps, cell drivers), so neither the old nor the new steps
act there and the tile's stage makes the same edits; the tile's stage
outputs were kept, with the script's time set back in the clone (as was
the comment-only change of flow/godwit_fdd/cts.tcl in f31a952). The clone
moved to 490df28 and ``make signoff SIGNOFF_FLAGS=--record`` started again
at 03:13.

Patch and swap stages (12 threads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================
stage                                  result
=====================================  ==========================================
patch (03:13 to 04:01)                 5 clock nets split (32 scan-input
                                       buffers), 1 ECO hold buffer taken out
                                       (on u_sequencer.rom_a_rd1[2], hold
                                       about +17.2 ps without it), _11077_'s
                                       driver to NAND2x2, 2 new tie cells for
                                       6 loads of _23898_, 2 slew buffers,
                                       scan_mode repaired alone (4 buffers);
                                       89 nets changed, the block routed
                                       afresh to 0 markers; setup -45.0 ps
                                       (SS, TNS -498.2 ps), hold -4.0 ps;
                                       4 load pins at 336.5 to 338.1 ps
swap (04:01 to 04:03)                  12 clock buffers, 67 setup swaps,
                                       2 slew drivers to SLVT, 8 hold swaps;
                                       setup +2.1 ps (SS), hold +13.8 ps
                                       (SS), +8.4 ps (TT), +1.4 ps (FF);
                                       4 load pins still over, 324.5 to
                                       329.5 ps
=====================================  ==========================================

The setup misses after the ECO were the kernel ROM's field registers: a
path from u_sequencer.pc[2] through a 30-load BUFx16f net (78 ps of wire
to place9866, 237 ps of slew), eleven mostly RVT gates and an ECO hold
buffer, captured behind a clock gate whose branch arrives 53 ps before
the launch register's. The hold buffer's removal and the setup swaps
closed them.

Sign-off of the swapped database (make signoff, 04:10 to 05:37):
**SIGNOFF FAIL**, 26 passed; slack 42 of 42 (setup +2.1 ps at SS, hold
+1.4 ps at FF in both modes), goals OPEN on the knot interval alone, and
two failures:

* electrical: slew/func/SS and slew/shift/SS, 4 pins over, worst
  _41583_/A and _27555_/A at 329.5 ps (at most 320). The two nets run from
  BUFx5 drivers at x = 401 and 408 um to loads 205 um west; the patch
  stage had judged them under 300 ps on the ECO stage's routing, its fresh
  route took them to 338 ps, and the swap stage's SLVT driver to 329.5 ps.
* clocks: slew/func/TT and slew/shift/TT, 62.656 ps (at most 60) at
  u_csr_block.access_wdata[6]$_DFFE_PP_/CLK, 1 of 5,640 pins, 78 um from
  its SLVT BUFx12 (66.8 ps at SS).

Slew-repair stage 5.6 (commits 0506ef4 and 056a514)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both misses come from the patch stage's fresh route after its own checks.
The new stage mends what is left after the swaps and routes only the
changed nets incrementally. It ran at 6 threads, its pinned count, in a
folder of its own on the build's swapped database and the patch stage's
SPEF (links to the build's files), and its database, SPEF, log and
reports were copied into the build; make then took it as done. Two
sessions ran:

==========================================  ==============  ==============
stage 5.6 on the swapped database           signal step     both steps
                                            (0506ef4)       (056a514)
==========================================  ==============  ==============
signal nets buffered (slewfix_1, _2)        2               2
clock nets split (clkbuf_slew_1)            -               1 (1 register)
scan-input buffers                          -               1
nets changed                                4               8
markers after the first pass                112             283
router markers at the end                   0               0
setup at SS / hold at FF / hold at TT       +2.1 / +1.4 /   +2.1 / +1.3 /
(own session, extracted)                    +8.2 ps         +6.2 ps
slew violators                              none            none
==========================================  ==============  ==============

The incremental route at the top lost no pin access (no DRT-1231) in
either session. The build's figures are those of the second.

Fill, views and sign-off of the repaired top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the clone at 056a514, the top's remaining steps ran by make from
06:25: finish, bumps, views (one corner a session), GDS and the
scan-chain description at 12 threads, then ``signoff run
signoff/godwit_fdd.toml -j 11 --record`` (06:34 to 07:51) and, beside it,
the top's own checks at 4 threads. The tile was not signed off again at
this point: its stage outputs and views are those that gave SIGNOFF PASS
at 03:28 in this build (clone at 21109d0, tile inputs unchanged since
3bbd475), and that verdict is the one the top's levels check read.

godwit_fdd sign-off: **SIGNOFF OPEN**, 28 passed, open: goals (the knot
interval, 11,229 cycles against 160; the die-area goal passes); not
applicable: frozen, antenna, rebuilt, faults, record.

=========================================  ===============================
figure (sign-off's report)                 top_29
=========================================  ===============================
setup at SS, func / shift                  +2.1 ps / +188.6 ps
hold at FF (both modes)                    +1.3 ps (TT +6.2, SS +10.9)
worst slew (electrical)                    297.1 ps at SS, place8812/A
clock-pin slew at TT                       51.65 ps, 0 of 5,640 over
port registers, core_clk, SS / TT / FF     34.4 / 30.3 / 27.9 ps of 44.4
router markers, DRC                        0, 0
IR drop                                    1.24% (8.68 mV)
power (workload activity)                  182.1 mW
cells at synthesis                         26,335
=========================================  ===============================

Own checks (``make -k THREADS=4 FLAT_THREADS=4 scan-top vt-top hop-top
reset-timing flat-timing check-floorplan xcheck``), which exited with 2
for flat-timing alone:

* SCAN PASS: 8 chains (seven of 3,711 to 3,715 flops through the tiles,
  one of 81), 0 mismatches.
* VT_SHARE PASS: SLVT 5.50% (2,193 cells), limit 25%.
* HOP PASS: 5 cycles, tile_5 to tile_6, 509.3 um.
* RESET TIMING PASS on the routed top with its SPEF: from core_rst_n
  1,071 setup endpoints, worst +34.3 ps (_44588_/ENA), and 1,067 hold
  endpoints, worst +79.7 ps, 4 excepted (the synchronizers' clears); from
  cfg_rst_n worst setup +1,983.4 ps and hold +60.7 ps, 2 excepted; no
  untimed endpoint.
* check_floorplan PASS at both levels, XCHECK PASS.
* FLAT FAIL: func SS setup -6.6 ps (u_spine.broadcast_data[6] to
  tile_5's broadcast_q[6]; bit 16 at -2.9 ps), hold -5.6 ps at FF in both
  modes (tile_7's spine_out_data[29] to u_spine.res_data[253]; bit 4 at
  -4.5 ps); shift SS passes; no unannotated driver. Sign-off, which times
  the tiles through their Liberty views, passes the same paths. The row
  flat-timing in signoff/pending holds the figures.

The routed picture in the README (doc/img/godwit_fdd_routed.png) is drawn
from this build's stage-5.6 database.

Correction to the record of top_28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That record says that a keep attribute on fdd_reset_sync's flops after
proc did not stop the merge. The probe's selection, ``fdd_reset_sync/t:$aldff``,
matched no module: the slang front end names each instance's module after
its path (``fdd_reset_sync$godwit_fdd.u_west_reset``). With
``fdd_reset_sync$*`` the attribute holds (a two-instance case: 4 flops
with it, 2 without), and that is what ``flow/synth.tcl`` now does under
SYNTH_KEEP_SYNCHRONIZERS.
