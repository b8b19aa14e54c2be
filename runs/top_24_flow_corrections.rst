godwit_fdd: top-flow corrections at their cause (run top_24)
============================================================

Run top_22 closed the top's timing and port skew with two steps of the
swap stage that correct, after routing, what the clock-tree stage should
get right, and the top's build did not repeat. This run rebuilds the top
from synthesis with the corrections made where the faults start. The RTL is
that of top_22 (commit 372f8dc, link-mapped program), so that the flow's
changes can be judged on their own; the flow is commit c1c52c1. The tile
views are those of run tile_20. Synthesis to views at 12 threads, in a
worktree whose build folder is outside the repository.

Beside it, ``signoff run signoff/fdd_tile.toml -j 3`` on tile_20's products,
under the lock that adds the die-area goal, said SIGNOFF PASS (28 passed,
die_area_um2 6183.1).

Changes
-------

* Synthesis keeps the twelve tile_rst_n registers apart (split into single
  bits and marked keep before the coarse passes). The netlist has twelve,
  and placement put each 3.5 to 17.7 um from its tile's pin, tile_11's
  56.3 um.
* The scan stitch shares the top's 5,574 core_clk flops over the seven
  core_clk chains: 310 in front of each tile chain and 3,714 in chain 6,
  so the chains hold 3,718 and 3,714 flops against 3,408 and 5,563 before.
* Each tile's clock pin gets a buffer of its own at the pin. The tree
  builder's own one-tile clusters (``-macro_clustering_size 1``) crashed
  with a segmentation fault while writing the tree (``writeClockNetsToDb``),
  so the stage does it after the tree is built.
* The port-register balance aims at 12 ps with feeds one to three levels up
  and BUFx2 to BUFx8, judged against every port register, and late gates
  are fed from one level up.
* ``optimize_mirroring`` is left out at the top.
* The tile's clock-to-output is measured against its clock pin's slew
  (``scripts/tile_clock_slew.tcl`` on the routed tile_20: +7.9 ps at 25 ps,
  +23.6 ps at 100 ps, +27.3 ps at 125 ps against a sharp edge), and each
  tile is derated in the swap stage at its own pin's slew.
* The swap stage lists port registers beyond 80% of the limit and swaps
  none of their leaves.

Clock-tree stage
----------------

The first attempt hung late port registers on buffers fed from their
gate's output. That loaded the gate of the 128 solver_out_data registers,
and after the stage's repair they came 54.9 ps late against the mean at SS
(placement parasitics). The late-gate step replaced it::

    late gate _50742_, 128 port registers: port_bypass_0 (BUFx2_ASAP7_75t_L)
      from delaynet_62_core_clk, at most 20.7 ps from the mean before, 9.2 ps after
    core_clk: port registers at most 17.9 ps from the mean at SS

Every tile pin then saw 16.4 to 27.0 ps of slew at SS (tile_11 21.7 ps,
115.5 ps in top_20). Setup at SS after the stage was +0.6 ps, hold +9.0 ps.

Two runs of the stage from the same placement, at 12 threads, side by
side, wrote byte-identical databases (md5 9e2c4762db10fc73e709f7591ec08c50).
In top_16 to top_23 the same stage mirrored 19,312 to 19,315 cells from one
placement, and in two runs of this session's probe it wrote identical DEF
just before ``optimize_mirroring`` and then mirrored 19,313 and 19,315.
Global and detailed routing were not run twice.

Routing
-------

Global routing ended with no overflow and setup -2.0 ps at SS (-19.7 ps in
top_20). Detailed routing reached 0 markers in five passes. The ECO stage
repaired hold (-9.9 ps) and two slew misses, changed 169 nets and routed
again to 0 markers, and ended at -80.4 ps of setup on the kernel ROM's
fetch path (``u_sequencer.pc[1]`` to ``rom_mword[1]``; -51.8 ps in
top_20), and -4.4 ps of hold at FF.

The patch stage removed two hold buffers, buffered two slow nets and
resized two drivers (10 nets). Its router stopped in the first pass::

    [ERROR DRT-1231] Pin u_spine.res_data\[281\]$_SDFFCE_PP0P_/SE does not have access point

and the fallback took up every signal wire and routed the block again from
a fresh global route, as designed. This is the first build in which the
fallback ran. The clock-rule change that removes the standing M1 and M2
markers (commit 51532d1) came after this run's clock-tree stage and is not
in it.

The fallback's route ran in the same session as the stopped one and did
not converge: 16,947 markers after the first pass, 546 from the fourth
pass to the 64th, and the stage stopped::

    Error: eco_patch.tcl, 437 eco_patch: 546 router markers

Of the 546, 330 are metal spacing (121 on M1, 234 on M2 of all kinds), and
198 name a clock net with the tree's non-default rule, against VDD, VSS or
a neighbour, as in run top_19's 64-pass trial (363). So the fallback, in its
present form, fails the way that trial did, and the top has no routed
database past the ECO stage. Swaps, views, sign-off and the own checks were
not run.

Port registers on the routed block
----------------------------------

On the ECO stage's database and SPEF (OpenSTA at one corner a session, the
mean over the top's 5,576 registers; a probe, not sign-off's check):

======  =========  =====================================  ==========
corner  mean (ps)  farthest port register                 from mean
======  =========  =====================================  ==========
SS      574.2      u_stream_in.ready_q, beat_first_row    +41.1 ps
FF      353.3      the same two                           +38.0 ps
======  =========  =====================================  ==========

The limit is 44.4 ps, so the routed skew holds, but by 3.3 ps. The two
registers are the ones that the stage hung on a BUFx2 from a level-4 trunk
net: 17.9 ps at the clock-tree stage, 41.1 ps routed. Routing moves a buffer
fed from a long trunk wire far more than a leaf, so the stage's estimate of
such feeds is what still fails to hold a margin, and the next step is to
judge them on global-route parasitics or to prefer nearer feeds.

Patch stage with the clock-rule change
--------------------------------------

As a probe, the ECO stage's database of this run got the rule change (186
layer rules of the NDRs on M1 to M3 set to the default spacing) and the
patch stage ran on it in a folder of its own at 12 threads, with the
committed script. Its edits came out as in the run (10 nets), and the
router again stopped at once on the same pin::

    [ERROR DRT-1231] Pin u_spine.res_data\[281\]$_SDFFCE_PP0P_/SE does not have access point

so the rule change does not remove this loss of access. The fallback's
route then went 16,441, 3,736, 3,445, 354 and 232 markers, and stayed at
232 to the 64th pass:

===========================  ==========  ==============
markers after 64 passes      run top_24  with the rules
===========================  ==========  ==============
metal spacing                330         16
short                        93          93
end-of-line keep-out         85          85
end-of-line spacing          16          16
cut spacing table            13          13
cut short                    9           9
naming a clock NDR net       198         1
all                          546         232
===========================  ==========  ==============

The rule change removes the spacing markers of the clock stacks, as it did
on top_20's data, but 216 markers on M2 to M7 (shorts, end-of-line and cut
rules) stand in both, identical in count. They belong to the fallback's
route in the stopped session; the same route in a session of its own
(run top_20's replay) ended with none. Where they lie was not looked at.

Not checked
-----------

* Routing, sign-off and the own checks of this build; the tile derate at
  each tile's routed pin slew (the swap stage did not run).
* Whether global and detailed routing repeat.
* The present RTL (column program, STATUS fix) in this flow beyond global
  routing (run top_25).
