fdd_tile: repair after legalization
===================================

The second repair pass that the top needed (top_04) now runs in the
detailed placement stage of both levels. On the tile, legalization had left
144 endpoints a few ps short, which the pass fixed, and the read ports
gained the most::

    [INFO RSZ-0094] Found 144 endpoints with setup violations.
    worst slack max 11.25
    tns max 0.00

======================  ========  ========
figure                  tile_02   tile_04
======================  ========  ========
cells                   24,086    24,089
SLVT share              23.3%     23.5%
utilization             52.9%     52.9%
WNS at SS (ps)          0.2       11.3
TNS at SS (ps)          0.0       0.0
read port 0 (ps)        11.2      98.3
read port 1 (ps)        12.1      79.5
read port 2 (ps)        95.5      95.5
read port 3 (ps)        105.7     105.7
read port 4 (ps)        6.5       29.0
======================  ========  ========

Read port n runs from its address field in the operation register to the
group it loads: lane A operands 0 and 1, lane B operands 0 and 1, and the
spine output register. All five close in one cycle with no exception.

Not checked here: hold, the clock tree and routing.
