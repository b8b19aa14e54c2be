godwit_fdd: placement after an RTL update
=========================================

The Makefile rebuilds the top whenever its RTL changes, and the kernel ROM,
sequencer, spine and top module changed between top_02 and this run.
Nothing in the flow changed. ``make check-floorplan-top`` passes on the result::

    utilization 53.8%, core 570.24 x 285.12 um
    scan chain 6: 5393 flops
    scan chain 7: 81 flops
    check_floorplan godwit_fdd: PASS

The worst path is now inside the reciprocal unit, from the divisor register
to a remainder bit::

    Startpoint: u_recip.divisor_q[5]$_DFFE_PP_
    Endpoint: u_recip.remainder[23]$_SDFFE_PP0P_
             -13.38   slack (VIOLATED)

A global route of this placement (a scratch run, M2 to M7, 0.25 layer
adjustment) found no overflow on any layer, with 7.2% of the resources used
and 603 mm of wire. The routability estimate inside global placement had
reported 41.6% of its tiles over capacity, because it counts the area under
the tile macros, where M1 to M6 are blocked. The tile routed globally with no
overflow at 27.9% use.

======================  ==========  ==========
figure                  top_02      top_03
======================  ==========  ==========
cells (no macros)       32,065      30,143
cell area (um2)         5,014       4,827
SLVT share              6.0%        2.8%
utilization             53.9%       53.8%
WNS at SS (ps)          -1.1        -13.4
TNS at SS (ps)          -1.1        -13.4
global-route overflow   not run     0
======================  ==========  ==========

``signoff run signoff/godwit_fdd.toml --early`` on the synthesized netlist
gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.
It first failed twice: the tile's [[macro]] had no typical Liberty view, and
the scan ports (func) and all data ports (shift) had no budget entry. We now
write a TT view of the tile too, and signoff/godwit_fdd.toml states those
budgets.

Both placed figures rest on the tile's abstract and the SRAMs' typical-only
views, so they are estimates. Not checked here: hold, the clock tree and
routing.
