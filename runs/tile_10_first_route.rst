fdd_tile: first route and sign-off
==================================

This was the first run of the tile past placement. We built the clock tree
from the tile_02 placement, repaired at SS and FF, routed on M2 to M6, placed
fillers, streamed the GDS with the three cell libraries merged, and ran the
whole sign-off configuration.

Global routing had no overflow, and detailed routing ended clean after 26
minutes on 8 threads::

    Total           788088        232481           29.50%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:08:24, elapsed time = 00:26:44

Sign-off failed on six checks. Three of them came from the flow:

* grid and ir. The tree's 55 buffers were marked dont_touch before
  global_connect ran, and global_connect skips such cells (ODB-0383), so
  110 supply pins were left on no net.
* electrical. The functional SDC holds scan_en at 0, so repair_design never
  buffered it, and its 1,735 SE pins had a slew of 34 ns against 0.32 ns.
* structure. The scan stitch moved scan_out to the chain ends but left the
  RTL's tie cell and two buffers on nets named after the ports. The netlist
  that sign-off writes then gives each scan_out port two drivers.

The other three are timing. The two clock gates whose enables come straight
from the broadcast_valid and spine_in_valid ports miss setup at SS, because
the tree clocks a gate one level above its registers and its enable setup
is 60 ps at SS::

    fail setup/func/SS: -0.022331 ns (at least 0), broadcast_valid to _763_/ENA; 28 of 3433 endpoints miss

Port paths into the ungated registers miss hold at FF. Those 72 registers
sit behind six delay buffers that balance them against the gated branches
at SS, so at FF they arrive 27 ps after the reference register::

    fail hold/func/FF: -0.011128 ns (at least 0), core_rst_n to in_wr_q$_SDFF_PN0_/D; 96 of 3433 endpoints miss

repair_timing inserted no buffer for these in the global-route stage
(RSZ-0064), because the same input buffers feed setup-tight loads.

=====================  =========  =========  =========
Figure                 post-CTS   global     sign-off
                       (flow)     route      run 1
=====================  =========  =========  =========
setup WNS SS (ps)      -16.3      -26.4      -22.3
setup TNS SS (ps)      not kept   not kept   -272.4
hold WNS SS (ps)       -1.0       4.6        -11.5
hold WNS FF (ps)       -6.7       -5.9       -11.1
clock skew SS (ps)     35.8       not kept   32.9
insertion SS (ps)      245.1      not kept   238.7
=====================  =========  =========  =========

The fixes for the first three checks are in tile_11. The clock-gate enables
need an RTL change, because no placement of the gate gives 60 ps of setup
after a 700 ps input budget.
