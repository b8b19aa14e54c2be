Both levels by `make signoff` from a clean clone (runs tile_24 and top_29)
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
0e48afa, started 21:27 UTC on 26 December 2026, tile at 8 threads, top at
12. During the tile's detailed routing, before any stage of the top had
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

Not run or not finished at the time of writing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch and swap stages were running; fill, GDS, the views, the top's
sign-off and the top's own checks (scan-top, vt-top, hop-top,
reset-timing, flat-timing, check-floorplan, xcheck) had not run.
The build continues outside the repository; its results belong to a later
record.

Correction to the record of top_28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That record says that a keep attribute on fdd_reset_sync's flops after
proc did not stop the merge. The probe's selection, ``fdd_reset_sync/t:$aldff``,
matched no module: the slang front end names each instance's module after
its path (``fdd_reset_sync$godwit_fdd.u_west_reset``). With
``fdd_reset_sync$*`` the attribute holds (a two-instance case: 4 flops
with it, 2 without), and that is what ``flow/synth.tcl`` now does under
SYNTH_KEEP_SYNCHRONIZERS.
