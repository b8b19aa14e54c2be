godwit_fdd: the present RTL through global routing (run top_25)
===============================================================

The RTL of commit 156fad4 holds the column-mapped kernel program (837 ROM
words against 1,484) and the decodes it needs. Run top_24 builds the older
RTL, so this run asks one question: does the new fetch path and decode meet
timing at the top, before a full build is started? Worktree at commit
51532d1 (the RTL of 156fad4 with the top-flow corrections of c1c52c1 and
the clock-rule change of 51532d1), tile views of run tile_20, synthesis to
placement at 12 threads, the clock-tree stage and global routing at 4
threads (so the figures do not repeat those of a 12-thread build).

The STATUS flag fix (d117ed6) came after this run started and is not in it.

================================  ==========  ==========  ==============
figure                            top_20      top_24      top_25
================================  ==========  ==========  ==============
RTL                               link ROM    link ROM    column ROM
cells at synthesis                29,364      29,424      26,091
setup WNS at placement (SS)       +3.2 ps     +5.0 ps     +9.2 ps
setup WNS after clock tree (SS)   -4.0 ps     +0.6 ps     +0.2 ps
hold WNS after clock tree (SS)    9.5 ps      9.0 ps      17.0 ps
setup WNS after global route      -19.7 ps    -2.0 ps     -10.7 ps
hold WNS after global route (FF)  13.8 ps     11.4 ps     14.1 ps
global-route overflow             0           0           0
================================  ==========  ==========  ==============

Figures are the flow's own (OpenSTA at SS and FF, 27 ps of the flow's
setup margin on the tiles' clock pins, placement or global-route
parasitics), not sign-off's.

With the old ROM the worst paths after routing run from the sequencer's
program counter through the ROM into the instruction register: in run
top_24 the ECO stage ended at -80.4 ps on ``u_sequencer.pc[1]`` to
``rom_mword[1]``. In this run no ROM path is among the worst after global
routing::

    u_sequencer.link[0] -> u_sequencer.sram_ce              -10.72
    u_csr_block.access_addr[1] -> u_csr_block.cross_rdata[31]  -3.68
    u_sequencer.sram_wsel[1] -> u_lt0.u_macro                 -0.43

The scan stitch put 323 top flops in front of each tile chain and 3,725 in
chain 6, and synthesis kept the twelve tile_rst_n registers.

Routing and the later stages
----------------------------

The run was taken on from global routing at 7 threads (cores 8 to 14,
beside the build of commit 53a5327), with the patch stage of 53a5327
(the top routed afresh after the patch edits) cherry-picked onto the
worktree. These stages at 7 threads do not repeat a 12-thread build.

=====================================  =====================================
stage                                  result
=====================================  =====================================
detailed route (40 min)                0 markers after 4 passes
ECO, first extraction                  setup -62.6 ps (SS), hold -18.7 ps,
                                       one slew miss
ECO, after its reroute (42 min)        setup -69.4 ps (SS), hold -8.9 ps
                                       (FF), 0 markers, 473 nets changed
patch stage (41 min)                   23 ECO hold buffers taken out, three
                                       drivers sized up, two slew buffers,
                                       33 nets changed; the block routed
                                       afresh in 38 min, 13,428 markers
                                       after the first pass and 0 after the
                                       seventh; setup -88.8 ps, hold -17.9
                                       ps; no DRT-1231
swap stage (commit 51532d1)            setup +2.0 ps (SS), hold -0.5 ps (FF)
                                       at u_ii0.u_macro/wd_in[27]
swap stage (commit 2774a57)            setup +2.0 ps (SS), hold +1.1 ps (FF)
=====================================  =====================================

The worst path after the ECO stage ran from ``u_csr_block.access_addr[1]``
to ``u_csr_block.cross_rdata[6]`` through seven hold buffers of the
global-route stage (about 330 ps), whose hold repair had buffered 786
endpoints and then 1,542 leftovers in three passes, against 551 leftovers
in one pass in run top_24. The swap stage's setup swaps (107 to SLVT)
mended it.

The hold miss left by the swap stage of 51532d1 was an SRAM write-data
input whose whole path was already RVT, so the step that slows a cell by
one flavour had nothing left, and the step that speeds up the capture leaf
looked only at a flop's clock pin. With that step also taking an SRAM's
leaf (commit 2774a57 on this worktree's branch, 701ba8c on main), the
stage sped up three leaves, slowed seven cells and ended at +1.1 ps.

A sign-off run on this database (tile report of the 53a5327 build, run
folder outside the repository, stopped after the first checks) failed the
function checks on this RTL's STATUS fault (test fullrange, fixed in
d117ed6), as expected, and also failed the equivalence and RTL checks on
six tile inputs: scan_in[0] of tile_0, tile_2, ... tile_10, which the scan
stitch of commit c1c52c1 fed from a run of top flops instead of scan_in.
The stitch was changed at its cause (commit e66560d). Placement, LVS,
crossings, lock, design, size and structure passed; timing, clocks,
electrical, DRC and IR were not reached before the run was stopped.
