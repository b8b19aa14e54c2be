fdd_tile: supply, scan enable and scan_out fixes
================================================

This run took the three flow faults of tile_10 out of the clock-tree stage
and routed again from the same placement.

* global_connect now runs right after the tree is built, before its cells
  are marked dont_touch.
* The repair_design call ahead of setup repair runs with the case on
  scan_en lifted. It put 140 buffers on three nets, most of them on
  scan_en.
* Buffers and tie cells that drive nothing are removed before the tree.
  This took out the tie cell and the two buffers left on the old scan_out
  nets::

      removing _766_ (BUFx2_ASAP7_75t_L), which drives nothing
      removing _767_ (BUFx2_ASAP7_75t_L), which drives nothing
      removing _765_ (TIELOx1_ASAP7_75t_L), which drives nothing

The global-route stage now reads the SDC after the routed estimate, so that
the port delays take their reference register from realistic arrivals.
Detailed routing ended clean in 24 minutes.

grid, ir and structure passed. The static drop was 0.31% against the
0.4% limit. Three checks still fail (slack, electrical, record)::

    fail slew/func/SS: 32 pins over; worst u_regfile/_13831_/A1 0.3387 ns (at most 0.32)
    fail setup/func/SS: -0.021125 ns (at least 0), broadcast_valid to _763_/ENA; 11 of 3433 endpoints miss
    fail hold/func/FF: -0.00879 ns (at least 0), scan_in[0] to u_regfile/g_entry[5].g_stored.value_q[3]$_DFFE_PP_/SI; 86 of 3433 endpoints miss

The slew misses were under 6%, at SS only, and come from the step from
routed estimates to extraction. The setup misses are the two port-enabled
clock gates and a few lane B accumulator bits behind m2_accumulate. The hold
misses are port paths (scan_in, core_rst_n, op_*) into registers that the
tree clocks later than the reference at FF. The global-route stage times
the SI pins with scan_en held at 0, so scan_in[0] got only the one buffer
from the clock-tree stage. record fails only because runs/signoff.csv has
no row for the tile yet.

=====================  ==========  ==========
Figure                 sign-off 1  sign-off 2
=====================  ==========  ==========
setup WNS SS (ps)      -22.3       -21.1
setup misses           28          11
hold WNS SS (ps)       -11.5       -13.7
hold WNS FF (ps)       -11.1       -8.8
hold misses at FF      96          86
slew misses SS         1,775       32
unconnected supply     110         0
clock skew (ps)        32.9        33.0
insertion SS (ps)      238.7       237.8
cell area (um2)        3,214       3,255
power TT (mW)          8.79        8.80
=====================  ==========  ==========

The same database was run whole again with ``--record`` and the pending
list in place (commit 099dba0): SIGNOFF OPEN, 24 checks passed, slack and
electrical open, and the figures written to runs/signoff.csv::

    SIGNOFF OPEN fdd_tile (not signed off): 24 passed; open: slack, electrical
