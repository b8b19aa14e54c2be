godwit_fdd: top on the signed-off tile, with a setup margin into the tiles (run top_16)
=======================================================================================

The top was built again from its floorplan on the views of run tile_17 at
commit 1aaf31e (``make THREADS=12 bumps place-top``, then ``make
THREADS=12 route-top``, ``make THREADS=12 gds-top views-top`` and ``make
scan-chains-top``). The tile's LEF is byte-identical to tile_16's; its
Liberty views differ. Two changes to the top's flow came with it:

* ``flow/godwit_fdd/margins.tcl``: 54 ps of setup uncertainty on the tiles'
  clock pins in the flow's own stages (27 ps more than the SDC), for the
  tile view's setup arcs, which carry no OCV derate (floorplan document,
  section Constraints).
* ``flow/godwit_fdd/cts.tcl``: late port registers that no leaf within
  60 um serves get a BUFx4 fed one or two levels above their leaf.

Stage figures (flow logs, SS and FF; setup includes the margin)::

    placement   wns_ps 3.2, 31,433 cells, utilization 53.9%
    CTS         core_clk: 266 port registers, mean arrival of 5565 registers 602.2 ps at SS
                late port registers u_stream_in.beat_first_row: port_bypass_0, 656.6 to 593.8 ps
                late port registers u_stream_in.ready_q: port_bypass_1, 656.4 to 595.4 ps
                late port registers u_west_reset.sync_n: port_bypass_5, 642.7 to 612.1 ps
                core_clk: port registers at most 40.6 ps from the mean at SS
                SS setup_wns_ps -4.0   FF hold_wns_ps 4.7
    GR          overflow 0   SS setup_wns_ps 3.4   FF hold_wns_ps 11.2
    DR          router markers: 0
    ECO         eco: hold WNS -21.3 ps; 38 nets changed; router markers: 0
                SS setup_wns_ps -95.1  SS setup_tns_ps -1859.4  FF hold_wns_ps -14.4
    patch       clock nets split: 5 (0 sinks moved each), eco_patch: 10 nets changed, router markers: 0
    swaps       setup swaps to SLVT: 178; hold pass 1: 0 flops, 1 leaf, 2 slower
                SS setup_wns_ps 2.2   TT hold_wns_ps 13.4   FF hold_wns_ps 1.1

A first trial of the tree step left u_stream_in.beat_first_row and ready_q
at 656.7 ps against a mean of 602.2 ps (54.4 ps against 44.4 ps); the bypass
buffers were added for it and the tree was built again.

Faults found in this run:

* The patch stage split five leaf nets (clknet_leaf_8, 12, 13, 15 and 16 of
  core_clk) whose slow pins were tiles' clock pins, not registers, and so
  left five BUFx4 (clkbuf_far_1 to 5) with no load. The stage now skips such
  a net; the fix is committed after this run and was not run.
* The setup figure after the ECO's reroute (-95.1 ps with the margin) was not
  read path by path; the threshold swaps closed it with 178 cells to SLVT.

Sign-off, ``signoff run signoff/godwit_fdd.toml -j 12 --record`` (62 min),
run after this record was first written: SIGNOFF FAIL, 27 checks passed,
among them slack (42 of 42 items, both modes and all corners), clocks, IR,
LVS, DRC, routing, power and levels. Electrical failed on slew over 320 ps:
10 pins at SS (worst place9067/A 335.6 ps), 15 at TT (341.2 ps) and 16 at
FF (355.5 ps), the same in shift, all but one on net9070, which a BUFx16f
drove to 28 loads 45 um away after the ECO's reroute; the other was an
INVx1 driving a tile input. Goals stayed open on the knot interval.

Own checks on this database: scan shift PASS, SLVT share 7.80% PASS, hop 5
cycles PASS. Flat timing FAIL: its slack passed (setup +2.2 ps at SS, hold
+0.6 ps at FF in func), but it counted 13 to 16 slew misses, 5 drivers
without parasitics and, in shift, 1 unconstrained endpoint. The floorplan
check was stopped at the end of the session before it reported.
