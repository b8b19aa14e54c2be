godwit_fdd: first placement
===========================

With the rows split at the keep-out (top_01), the top ran through detailed
placement with ``make place-top``. The tiles enter as the placed tile's
abstract (LEF and a Liberty view of the tile with ideal clocks), and the
SRAMs by their typical-only views with a 10% derate, so the timing here is an
estimate.

The first top synthesis (at the time of the first tile run) gave 10,116 cells
and 1,542 um2, because the sweep kernels were not in the ROM yet. This run
used a later netlist of 28,052 cells (5,453 flops), from the RTL with the
kernels in place. Placement found long wires across the die, and repair
added most of the buffers::

    [INFO RSZ-0037] Found 516 long wires.
    [INFO RSZ-0038] Inserted 2720 buffers in 600 nets.
    [INFO RSZ-0094] Found 508 endpoints with setup violations.

The flow check passed (20 macros, supplies, timing setup) and the chains came
out as 5,372 flops on chain 6 and 81 on chain 7. The worst placed path is the
32-bit RECORD_COUNT increment in the register block, a ripple of OR gates::

    Startpoint: u_stream_in.record_taken$_SDFF_PN0_
    Endpoint: u_csr_block.record_count[30]$_SDFFE_PN0P_
             -1.07   slack (VIOLATED)

======================  ==========
figure                  placed
======================  ==========
cells (no macros)       32,065
cell area (um2)         5,014
SLVT share              6.0%
utilization             53.9%
WNS at SS (ps)          -1.1
TNS at SS (ps)          -1.1
======================  ==========

Utilization is 1.9 points over the 52% that the outline was derived for,
because the netlist grew from 10,116 to 28,052 cells after the outline was
set. It is inside the check's 4-point band, and the outline will be looked at
again at RTL freeze.

Not checked here: hold, the clock tree, routing, and timing inside the tiles
(the abstract has an ideal clock).
