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

Not run: detailed routing, the ECO, patch and swap stages, views, sign-off
and the own checks with this RTL. These figures only say that the change
does not open a timing gap at global routing.
