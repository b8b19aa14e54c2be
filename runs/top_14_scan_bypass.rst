Both levels from an empty build folder, reset bypass in scan mode (run top_14)
==============================================================================

Why
---

The build folder was empty at the start, so both levels were built again
from the committed files. Three things changed before and during the build:

* Sign-off's structure check on runs top_12 and top_13 reported scan_mode as
  an input that no logic reads. The reset synchronizers' flops have an
  asynchronous clear and no scan twin, so they stay out of the chains, and a
  tester had no way to set the functional reset. fdd_reset_sync now passes
  its reset port straight through when scan_mode is high (commit b2ee526).
  The top bench's new run scan_reset checks that each reset releases two
  edges sooner with scan_mode high. It fails on a copy without the bypass
  and on a copy with the bypass always on; the ten older runs pass on both.
* CI failed at commit e247e54 in the floorplan check: on the placed tile's
  abstract, which CI uses, the M6 VDD cell straps ended 8 nm inside six
  tiles. The placed abstract leaves a 1.08 um margin of the outline open,
  the routed one 0.75 um, and the straps stop at the obstruction less their
  spacing. The grid stage now blocks each tile's outline on M5 and M6 while
  pdngen runs (commit f1c6364). On the routed abstract the grid has the same
  shape and via counts as before; on the placed one no strap enters a tile.
* The first try of the top stopped in stitching: timing-driven placement
  put a buffer after u_req_sync's inverter, and the stitch script looked
  only one cell past a synchronizer's first stage. It now follows buffers
  and inverters to the D pin and fails on any other load (commit d766e24).

The tile's RTL and flow did not change, and the tile came out exactly as
run tile_16 (67 setup and 17 hold swaps, SS setup -0.5 ps, FF hold -1.6 ps
in the ECO log). Commands: ``make THREADS=8 views-tile gds-tile``, then
``make THREADS=12 ECO_REROUTE=no bumps gds-top`` and ``make THREADS=8
views-top``. The bump array written from the new grid matched
signoff/godwit_fdd.bumps.toml.

Figures by stage
----------------

=======================  ===========  ===========  ===================================
stage                    setup SS     hold FF      note
=======================  ===========  ===========  ===================================
detailed placement       +11.4 ps     -            31,446 cells, 53.9%
clock tree               +8.2 ps      +8.4 ps      registers at SS 547-684 ps, mean 603
global route (estimate)  -32.3 ps     -2.9 ps      no overflow, 88,951 um2 (55%)
extracted, after route   -40.4 ps     -9.8 ps      0 slew misses
threshold swaps          +2.1 ps      -0.5 ps      118 setup, 37 hold, 14 clock swaps
=======================  ===========  ===========  ===================================

Run top_13 for comparison ended at +2.6 ps and -7.1 ps after the swaps.
At global route the hold leftovers took 1,543 buffers in three passes (545,
499 and 499), the SRAM inputs 413 (344 and 69), and the last design repair
70. The worst setup path after global route runs from u_sequencer.link[0]
to tile_op[456] through a BUFx2 on a long net (130 ps) and ends on a hold
buffer, so the leftover hold buffers cost setup here. Detailed routing took
47 minutes at 12 threads (17,106 markers after the first pass, then 3,955,
3,419, 165, 3, 2, 2 and 0) with no antenna violation. The tiles' registers
sit at 521-576 ps at SS and the SRAM clock pins at 672-717 ps.

Stage times: tile synthesis to placement 5 min, clock tree 2 min, global
route 5 min, detailed route 29 min, ECO with its reroute 32 min, the rest
3 min. Top placement 11 min, clock tree 4 min, global route 36 min,
detailed route 47 min, ECO stages, GDS and views about 25 min.

Sign-off
--------

``signoff run signoff/fdd_tile.toml -j 3 --record``: SIGNOFF OPEN, 24
checks pass, slack and clocks open on their pending rows, the same figures
as run tile_16. Own checks: scan shift PASS, SLVT 23.07% PASS,
register-file read ports PASS (+3.3 ps worst).

``signoff run signoff/godwit_fdd.toml -j 12 --record`` (3,390 s), the first
whole run at the top that finished::

    FAIL  structure    6 of 7 items passed
          fail pending/unread_input: nothing fails under the pending row
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.7847 % (at most 1.6), 19.5 mV at u_ii0.u_macro
          fail drop/VSS: 4.5701 % (at most 1.6), 32 mV at u_ii0.u_macro
    FAIL  slack        37 of 42 items passed
          fail output_setup/shift/SS: -1.4953 ns, core_rst_n to solver_out_valid
          fail hold/func/FF: -0.000484 ns, u_spine.tile_in_data[256] to
               u_sequencer.tile_op[477] SI
    FAIL  clocks       12 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.065644 ns (at most 0.0444)
          fail slew/func/TT: 138.81 ps (at most 60), u_spine.tile_in_valid[5]
    SIGNOFF FAIL godwit_fdd: 23 passed; failed: structure, ir, slack, clocks;
          open: levels, goals

LVS, DRC, routing, grid, power (183.6 mW), electrical, crossings, equiv,
rtl, gatesim, coverage and mutants pass. structure failed only because
scan_mode is now read and its pending row had nothing left to cover, so the
row is removed.

The shift-mode output misses are new with the bypass: with scan_mode high,
core_rst_n reaches solver_in_ready and solver_out_valid without a register,
and the shift constraints bounded the reset to 888 ps while the outputs
carry a 2 ns output delay. shift.sdc now gives those two paths one shift
cycle. The checks were run again on it (``signoff run
signoff/godwit_fdd.toml --only structure,slack,constrained,exceptions,sdc``,
1,165 s): structure, constrained, sdc and exceptions PASS, slack OPEN with
40 of 42 items, the two hold items on their pending rows (-0.5 ps). The
shift output items pass.

IR drop is the first top-level IR verdict. The drop is spread over the
whole die (tiles 14-19 mV on VSS, the SRAMs 21-32 mV), with the SRAM bank at
the west edge worst. Each net has one 0.544 um M7 strap every 10.8 um and
one M8 strap every 35 um, so current runs up to 17.5 um along M7 (about
0.74 ohm/um). The fix is a denser M8 and M9 grid, which needs the top again
from the grid stage; it did not fit this session.

The port skew comes from the register port's access_wdata registers, which
the tree puts 66 ps early at SS. The clock slew miss is one spine register
hung on a level-4 clock net about 150 um from its driver.

A probe for the IR fix, run after sign-off on copies of the routed
database, not part of any check: three more M8 straps per net in every
35 um window (8.75 um apart, each joined by V7 to the M7 straps and by V8 to
the M9 straps of its net), then OpenROAD's analyze_power_grid on VSS of both
copies with the same settings (default switching activity, TT, sources on
the M9 pins rather than at the bumps, so its figures are not sign-off's)::

    grid                         worst     average   u_ii0 (SRAM)
    as built, M8 every 35 um     8.53 mV   0.99 mV   8.53 mV
    M8 every 8.75 um             4.57 mV   0.34 mV   2.72 mV

With the denser M8 the SRAMs drop by about two thirds, and the worst point
moves to the cells in the channel between the SRAM columns (x = 41 um,
y = 182 um), which hang on the M5 and M6 straps alone. A still denser M8
(overlapping straps, which can't be drawn) gave 4.44 mV worst, so the next
grid needs M8 at about 8.75 um and more strapping in the SRAM channels.
Scaled to sign-off's figures the SRAM drop would come to about 10 mV on VSS
against the 11.2 mV limit, so the margin is thin and only sign-off's own
run can tell.

Second whole run
----------------

``signoff run signoff/godwit_fdd.toml -j 12 --record`` again, on the same
layout with the shift.sdc change and the pending rows of commit 2e39e4e
(3,434 s): SIGNOFF OPEN, 24 checks pass, ir, slack and clocks open on their
rows (hold -0.5 ps, IR and clock figures as above), levels open on the
tile's own open items and goals on the knot interval. runs/signoff.csv
holds this run's figures.

Own checks
----------

Scan shift PASS on all 8 chains (0-5 of 3,408 flops, 6 of 5,563, 7 of 81),
SLVT 7.58% PASS, hop PASS (5 cycles, tile_5 to tile_6), floorplan PASS,
four-state PASS. Flat timing FAIL, before the shift.sdc change::

    session   setup WNS     TNS  fail  hold WNS    TNS  fail
    func_SS       -15.3   -36.4     6       5.8    0.0     0
    func_FF       158.8     0.0     0      -8.4  -46.6    20
    shift_SS    -1495.3 -2989.1     2       5.8    0.0     0
    shift_FF    -1376.1 -2751.5     2      -8.4  -46.6    20

The func setup misses run from u_spine.broadcast_data into tile_5's
broadcast_q (-15.3 ps, was -22.0 ps in run top_13), and the hold misses
from solver_in_valid, solver_out_ready and solver_in_data into their first
registers (-8.4 ps). The scan_mode driver no longer counts as unannotated.
After the shift.sdc change the shift sessions give setup +91.1 ps (SS) and
+363.7 ps (FF), and hold -8.4 ps as in func. Both shift sessions still
count one unconstrained endpoint, tile_rst_n[0]'s D pin, which with
scan_mode high is reached only from core_rst_n. Sign-off's constrained
check passes; why the flat session reports this one register and not its
eleven siblings was not looked into.

Not done: the ECO's reroute at the top, the IR, port-skew and clock-slew
fixes, and the tile's open items.
