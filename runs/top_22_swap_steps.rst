Top swap-stage steps for port skew and slow tile clocks (runs top_21 and top_22)
================================================================================

Run top_20, the top's build by ``make signoff`` from a clean checkout at
commit e5bb026, failed sign-off's clocks check by 0.27 ps and flat timing
by 5.9 ps. Both misses come from what the swap stage (5.5) did not yet
correct on the final wires, so both fixes went into that stage's top steps
(``flow/godwit_fdd/eco_vt.tcl``, commit 488a79d). Both runs start from
top_20's patch-stage database and parasitics and the tile views of run
tile_19, and run the swap stage at 12 threads, then fill, views at SS, TT
and FF (one session each) and GDS, with the commands that make runs, each
in a build folder of its own. top_21 has the first step only, top_22 both.

Port registers after routing
----------------------------

The clock-tree stage balances the port registers on placement parasitics.
In top_20 u_stream_out.skid_valid arrived 24.4 ps after the mean at that
stage; on the routed block the mean fell by 39.1 ps and the register by
18.9 ps, so it ended 44.6 ps late against 44.4 ps. The new step takes every
port register more than 35.5 ps (80% of the limit) from the mean, by the
SDC's own arrival measure at SS, TT and FF, and tries the other flavours
of its leaf buffer. A flavour stays where the worst port register gets
nearer the mean and neither setup nor the total hold miss gets worse.
From the top_21 log::

    core_clk: 266 port registers, at most 44.7 ps from the mean
    leaf clkbuf_leaf_36_core_clk_regs: L to SL, port registers at most 39.4 ps from the mean
    leaf port_bypass_4: L to SL, port registers at most 38.2 ps from the mean

Slow clock edge at tile_11
--------------------------

Flat timing of top_20 missed setup at SS by 5.9 ps on three paths from
tile_11's spine_out_data[12] into the spine (the run record of top_20 has
the paths). The tile's Liberty view gives clock-to-output arcs by output
load alone. tile_11's clock pin sees 115.5 ps of slew at SS, and its
first clock buffer is then slow enough that the output comes 18.7 ps
later than the view says. The flow's extra setup uncertainty on the tiles'
clock pins only acts where a tile captures. The second step reads each
tile's clock-pin slew and sets a late cell derate on the tile for the
setup repair that follows, scaled from tile_11's 18.7 ps by the slew
above 25 ps::

    tile_11: clock pin 115.5 ps at SS, late derate 1.100 (18.7 ps on a 374 ps arc)
    tile_7: clock pin 78.9 ps at SS, late derate 1.080 (11.1 ps on a 374 ps arc)

Nine tiles got a derate above 1.05. The setup pass then made 122 swaps
(117 in top_20). The scaling by slew is an assumption fitted to one
measured tile; it was not measured at the other tiles.

Results
-------

===================================  ==============  ==============  ==============
figure                               top_20          top_21          top_22
===================================  ==============  ==============  ==============
port skew, SS (sign-off, ps)         44.67 (fail)    38.21           38.21
setup at SS (sign-off, ps)           +2.14           +2.14           +2.14
hold at FF (sign-off, ps)            +1.28           +1.28           +1.28
flat setup, func SS (ps)             -5.9            -5.9            +2.0
flat hold, func SS (ps)              +0.6            +0.6            +0.6
setup swaps in stage 5.5             117             117             122
===================================  ==============  ==============  ==============

``signoff run signoff/godwit_fdd.toml -j 12 --record`` on top_22, whole::

    PASS  clocks       16 of 16 items passed, 2731 s
    SIGNOFF OPEN godwit_fdd (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS is inside the sequencer (u_sequencer.pc[3] to
rom_b_last, +2.14 ps) in all three runs, so the extra setup swaps of
top_22 do not show in sign-off's figure; IR drop (1.23%), power (183.9 mW)
and clock slew (35.8 ps at TT) are as in top_20. top_22's own checks:
scan shift PASS (8 chains, 0 mismatches), SLVT share 7.11% PASS, hop 5
cycles PASS, and flat timing PASS in all four sessions (func SS +2.0 /
+0.6, func FF +173.4 / +0.7, shift SS +78.3 / +0.6, shift FF +391.6 / +0.7
ps, setup / hold).

top_21's whole run passed the clocks items at 38.21 ps but ended SIGNOFF
FAIL, because the checkout still had the pending row for port skew, under
which nothing failed any more; the row was then taken out (commit
488a79d).

Not run on top_21 and top_22: the floorplan check, which reads the placed
database that both share with top_20, and the four-state check, which
reads the RTL; both passed on top_20. Neither run is a build by ``make
signoff`` from a clean checkout: their database up to the patch stage is
top_20's, made at e5bb026, whose flow files for those stages are the same
at 488a79d.
