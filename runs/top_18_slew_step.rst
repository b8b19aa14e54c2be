godwit_fdd: slew repair in the patch stage (runs top_17 and top_18)
=====================================================================

Run top_16 failed sign-off on slew alone: after the ECO stage's fresh
route, net9070 (BUFx16f place9070, 28 loads) reached 355 ps at SS at loads
45 um from its driver, and an INVx1 drove a tile input at 322.6 ps, against
320 ps. The ECO stage runs ``repair_design`` before its reroute, where it
found nothing; the slews came with the new wires. Both runs start from run
top_16's ECO database (stages up to 5.3 not run again: their inputs'
content had not changed, only the dates of the tile views, which were
rebuilt byte-identical, see run tile_17's record) and run ``make THREADS=12
gds-top views-top`` on cores 0 to 11.

The patch stage (5.4) got a slew step: a signal net whose loads pass 300 ps
gets a BUFx8 of its driver's threshold at the centre of the slow loads,
taking every load nearer to it than to the driver; a net whose driver's own
output passes 240 ps gets that driver two sizes up (floorplan document,
section Routing and ECO stages).

Run top_17 (commit 5f608ce)
---------------------------

::

    slew: net9070 loads at up to 355.1 ps, 20 of 28 loads to slewbuf_1
    slew: net9719 driver place9719 BUFx2_ASAP7_75t_R at 276.2 ps to BUFx4_ASAP7_75t_R
    slew: tile_in_data\[189\] driver _31908_ INVx1_ASAP7_75t_R at 311.4 ps to INVx3_ASAP7_75t_R
    slew: tile_op\[672\] driver _35661_ INVx1_ASAP7_75t_R at 322.6 ps to INVx3_ASAP7_75t_R
    slew: net11053 loads at up to 345.9 ps, 2 of 4 loads to slewbuf_2
    eco_patch: 10 nets changed, router markers: 0
    max slew: slewbuf_2/A 320.00 377.64 -57.64 (VIOLATED)

net9070's loads came to 52 to 60 ps. net11053 is a 260 um line from a BUFx3
(wire11053, x = 266 um) to op_in_addr[0] of tile_2 to tile_5 (x = 290 to
523 um); the BUFx8 at the centre of tile_4's and tile_5's pins, 218 um from
the driver, saw 377.6 ps at its own input. The run was stopped while it
wrote its GDS. Before it, a first start at commit fe3af8b counted only 4
changed nets: a resized driver's pins were recorded without their cell, so
its old wires would have stayed on the new pin shapes. That start was
stopped during routing, and the pin record now names the cell.

Run top_18 (commit 68d5447)
---------------------------

A slew buffer whose slow loads lie more than 100 um from the driver now
goes halfway to them. Stage figures (flow logs; setup includes the flow's
27 ps margin on the tiles' clock pins)::

    patch   slew: net11053 loads at up to 345.9 ps, 3 of 4 loads to slewbuf_2
            (the other four lines as in top_17); 2 buffers, 3 drivers resized
            eco_patch: 10 nets changed, router markers: 0, no slew violator
    swaps   setup swaps to SLVT: 153; hold pass 1: 0 flops, 1 leaf, 2 slower
            SS setup_wns_ps 2.0   SS hold 9.3   TT hold 13.8   FF hold 1.6
            no slew violator

Sign-off, ``signoff run signoff/godwit_fdd.toml -j 12 --record`` (63 min):
**SIGNOFF OPEN**, 28 checks passed, goals open on the knot interval (listed
in signoff/pending), nothing failed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        0 of 1 items passed
    figures: setup_slack_ns=0.002043 hold_slack_ns=0.001587 power_mw=183.91
             wire_length_um=6.1388e+05 timed_endpoints=27794
    (report.json) port_skew_ns 0.0416  clock_slew_ps 39.0  ir_drop_pct 1.235
                  utilisation_pct 54.7  router_violations 0

Setup at SS is +2.04 ps in func; hold is +1.59 ps at FF, +9.3 ps at SS and
+13.8 ps at TT, the same in shift.

Own checks (``make -k THREADS=3 FLAT_THREADS=3 scan-top vt-top hop-top
flat-timing check-floorplan-top`` on cores 12 to 14, beside the sign-off
run): scan shift PASS (8 chains, 0 mismatches), SLVT share 7.74% PASS, hop 5
cycles PASS (tile_5 to tile_6, 509.3 um), floorplan check PASS (utilization
53.9% of the placed database), flat timing PASS::

    session   setup WNS  TNS fail  hold WNS  TNS fail  slew cap unann uncons
    func_SS         0.1  0.0    0       8.7  0.0    0     0   0     0      0
    func_FF       143.4  0.0    0       1.0  0.0    0     0   0     0      0
    shift_SS       93.0  0.0    0       8.7  0.0    0     0   0     0      0
    shift_FF      384.7  0.0    0       1.0  0.0    0     0   0     0      0

In shift, tile_rst_n[0]/D is listed apart as timed by a path delay only.
The five drivers without parasitics of run top_16 are gone with the five
unloaded clock buffers.

Notes from this run:

* Flat setup at SS is +0.1 ps, against +2.04 ps at the top on the tile's
  Liberty view: the 27 ps flow margin on the tiles' clock pins covered the
  view's missing OCV with 0.1 ps to spare. There is no more room.
* tile_11's clock pin sees 114.3 ps of slew at SS (tile_7's 86.5 ps): the
  ECO's reroute left clknet_leaf_15 long, and the patch stage moves only
  register pins. Sign-off's clock figures count the top's own registers
  (39.0 ps); the tile's Liberty view takes the pin's slew into its arcs.
* The synthesized top has one tile reset register, tile_rst_n[0], for all
  twelve tiles: the RTL writes twelve equal registers and synthesis merged
  them. Timing passes; the RTL's intent of one register near each tile is
  not met.
