godwit_fdd: repair after legalization
=====================================

This is top_04 with the second repair pass in the detailed placement stage
(``make place-top``, 13 min 26 s, the tile rebuilt as tile_04). The repair
after global placement still starts from the reciprocal unit's deep
remainder step::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0* | ... | -175.924 |    -6436.5 |   -59022.4 |    924 | u_recip.remainder\[13\]$_SDFFE_PP0P_

and the pass on the legal placement ends within the placement target::

    Startpoint: u_recip.remainder[22]$_SDFFE_PP0P_
    Endpoint: u_recip.remainder[31]$_SDFFE_PP0P_
             -33.76   slack (VIOLATED)

======================  ==========  ==========
figure                  top_04      top_05
======================  ==========  ==========
cells (no macros)       32,262      32,278
cell area (um2)         5,089       5,091
SLVT share              3.5%        3.9%
utilization             53.9%       53.9%
WNS at SS (ps)          -50.5       -33.8
TNS at SS (ps)          -925.7      -438.7
global-route overflow   not run     0
======================  ==========  ==========

``make check-floorplan-top`` passes (53.9%, chain 6 with 5,521 flops, chain 7
with 81). The figures rest on the tile's abstract and the SRAMs'
typical-only views, so they are estimates. The reciprocal unit still needs
a pipeline register in its remainder step before the clock tree and routing
take their share of the margin. Not checked here: hold, the clock tree and
routing.
