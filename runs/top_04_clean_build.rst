godwit_fdd: clean build with the full kernel ROM
================================================

Both levels were rebuilt from an empty build folder with ``make place-top``
(17 min 37 s with 8 threads), to show that the flow runs from a checkout
and to place the top's latest RTL. The tile came out exactly as in tile_02.
The top netlist now has 29,256 cells with the macros, and the placed top
missed the placement target of -44 ps::

    worst slack max -51.41      (end of global placement and repair)
    worst slack max -50.55      (after detailed placement)
    Startpoint: u_recip.remainder[18]$_SDFFE_PP0P_
    Endpoint: u_recip.remainder[2]$_SDFFE_PP0P_
             -50.55   slack (VIOLATED)

The path is 28 gates deep inside the reciprocal unit's remainder update,
almost all SLVT already, with little wire (the widest step is 50 ps in an
OR4). Repair after global placement stopped with 924 endpoints failing at
the start and could not close it.

A second repair pass on the legal placement, followed by another
legalization, took the same database to -33.8 ps and -438.7 ps of TNS in a
scratch run. We made that part of the detailed placement stage for both
levels (top_05 and tile_04).

======================  ==========  ===============
figure                  top_03      top_04
======================  ==========  ===============
cells (no macros)       30,143      32,262
cell area (um2)         4,827       5,089
SLVT share              2.8%        3.5%
utilization             53.8%       53.9%
WNS at SS (ps)          -13.4       -50.5
TNS at SS (ps)          -13.4       -925.7
======================  ==========  ===============

The remaining miss is in the reciprocal unit's own logic depth, so the
lasting fix is a pipeline register in that unit's remainder step, which is
RTL work. The flow check on this database was also shown to stop on an
illegal macro, with one SRAM moved onto its neighbour in a scratch copy::

    FLOW CHECK: macro u_fp1.u_macro overlaps u_fp0.u_macro
    Error: bad_macro.tcl, 14 flow check: 1 faults
