fdd_tile: patch stage and threshold swaps on the final routing (run tile_17)
============================================================================

Run tile_17 starts from run tile_16's ECO database (stage 5.3, unchanged)
and runs the new stage order with ``make THREADS=8 views-tile gds-tile``:
``eco_patch`` (5.4) and then ``eco_vt`` (5.5) on the patch's parasitics,
finish, GDS and the three Liberty views (one session a corner). The
floorplan document (section Routing and ECO stages) describes the stages.

Patch stage (build/fdd_tile/logs/eco_patch.log)::

    clock net clknet_3_4_0_u_lane_a\/_06882_: 7 sinks to clkbuf_far_1
    clock net clknet_3_4_0_u_lane_a\/_06885_: 5 sinks to clkbuf_far_2
    clock net clknet_3_0_0_u_lane_a\/_06885_: 2 sinks to clkbuf_far_3
    scan inputs buffered behind new clock buffers: 14
    eco_hold_1_763966 removed: spine_in_q[29]$_DFFE_PP_/D setup -8.1 ps, hold without it about 3.0 ps
    eco_hold_1_733963 removed: spine_in_q[9]$_DFFE_PP_/D setup -3.5 ps, hold without it about 2.1 ps
    eco_hold_1_783968 removed: spine_in_q[14]$_DFFE_PP_/D setup -0.4 ps, hold without it about 2.1 ps
    eco_patch: 37 nets changed
    router markers: 0

Threshold swaps (build/fdd_tile/logs/eco_vt.log)::

    setup swaps to SLVT: 60
    hold pass 1: capture flops 13, capture leaves 1, slower flavour 13
    hold pass 2: capture flops 3, capture leaves 0, slower flavour 0
    SS setup_wns_ps 2.2   TT hold_wns_ps 1.2   FF hold_wns_ps 1.2

Trials before this run, on the same ECO database: with one hold pass the
swaps left broadcast_q[27] at -1.2 ps at FF, which its flop in SLVT mended;
with the hold steps taking setup down to 0 ps, the session read +0.2 ps of
setup and +0.2 ps of hold where a fresh OpenSTA session on the written
database read -0.02 ps and -0.01 ps; and a flop swap between two endpoints
both above 0 ps of hold was refused because the total hold miss did not
get smaller. The committed stage repeats the passes, holds setup to 2 ps,
treats hold under 1 ps as a miss and takes a swap that leaves the total
hold miss no larger. On run tile_17 a fresh session read setup +2.18 ps at
SS and hold +1.19 ps at FF and +1.18 ps at TT, as the stage did.

Sign-off, ``signoff run signoff/fdd_tile.toml -j 3 --record`` (14 min),
says SIGNOFF PASS, 26 checks passed::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.002178 hold_slack_ns=0.001161 power_mw=9.4128 wire_length_um=1.4302e+05
    (report.json) ir_drop_pct 0.320  clock_slew_ps 39.773  port_skew_ns 0.0119  clock_skew_ns 0.0483
    SIGNOFF PASS fdd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Own checks (``make -k scan-tile vt-tile rf-ports``): scan shift PASS (two
chains of 852 flops, 256 bits each, 0 mismatches), SLVT share 23.10%
(PASS, at most 25%), register-file read ports at SS +4.0, +9.5, +36.4,
+64.7 and +52.3 ps (PASS).

The tile's LEF is byte-identical to run tile_16's; its Liberty views
differ, so the top was built again on them (run top_16).

The hold margin at FF and TT is 1.2 ps. Hold inside a block has read some
ps worse in flat timing than alone, which the flat run of the top shows for
this tile (run top_16).

Rebuild from the patch stage after the slew step was added (the patch stage
of commit fe3af8b, ``make THREADS=8 views-tile gds-tile``): the step found
no signal load over 300 ps in the tile ("slew: 0 buffers, 0 drivers
resized"), the router left 0 markers, and the DEF, LEF, Liberty views and
netlist came out byte-identical to run tile_17's, the SPEF identical but for
its date line and the GDS identical in content (KLayout's layout compare;
the files differ only in their time stamps). Run tile_17's sign-off
therefore stands for the committed flow, and the top's stages before the
patch stage, whose only input that changed was the tile views' dates, were
not run again.

The patch stage was changed once more before the top's run (a pin's record
names its cell, so that a resized driver's nets are routed again), and the
tile was rebuilt from the patch stage a second time the same way, with the
same result: DEF, LEF, Liberty and netlist byte-identical, SPEF identical
but for its date, GDS identical in content. Since sign-off compares the
GDS file itself, ``signoff run signoff/fdd_tile.toml -j 3 --record`` was
run again on the rebuilt files (15 min): SIGNOFF PASS, 26 checks, with the
same figures (runs/signoff.csv did not change).

The patch stage's next change (a slew buffer for loads more than 100 um
from their driver goes halfway, commit 68d5447) was not followed by a tile
rebuild. The changed lines run only for a net with a load over 300 ps, and
the tile's patch stage found none ("slew: 0 buffers, 0 drivers resized" in
both rebuilds). The tile's products after the patch stage had their dates
brought forward so that make would not build them again. A clean build
(`make signoff`) runs the tile through the committed stage.
