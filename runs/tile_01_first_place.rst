fdd_tile: first synthesis and placement
=======================================

This was the first run of the tile from RTL to a legal placement, with
``make place-tile`` at ENTRIES = 24. It sets the register-file size and the
tile outline, and it is the first measure of the one-cycle register-file
read.

Synthesis gave 25,620 cells and 3,045 um2, within 2% of the 26,000 cells
planned for a tile, so ENTRIES stays at 24. From the Yosys report::

    25620 3.04E+03 cells
     1698  495.137   DFFHQNx1_ASAP7_75t_L
       37     9.71   ICGx1_ASAP7_75t_R
   Chip area for module '\fdd_tile_regfile$fdd_tile.u_regfile': 1254.958920

The register file is 41% of the tile's area. SLVT cells were 34% of the
netlist, above the specification's 25%. We left synthesis alone and let
``repair_timing -recover_power 100`` move cells with slack back to slower
Vt after placement, which brought the share to 23.0% (1,552 cells resized)
with no loss of slack.

The global placement stage first stopped in its own flow check::

    FLOW CHECK: supply pin u_regfile/place871/VDD is not on a POWER net
    FLOW CHECK: 2047 more supply pins are unconnected
    FLOW CHECK: check_power_grid VDD: PSM-0069

The buffers that timing-driven placement adds are not on the supply nets
until global_connect runs, and check_power_grid traced cells that were not
yet on their rails. We added global_connect after placement and after
repair, and the check now traces only the grid before legalization
(``-floorplanning``) while it checks every cell's supply pins by name.

======================  =========  =========
figure                  synthesis  placed
======================  =========  =========
cells                   25,620     24,066
cell area (um2)         3,045      3,088
SLVT share              34.0%      23.0%
utilization             52.1%      52.8%
WNS at SS (ps)          48.8 *     -5.5
TNS at SS (ps)          0          -20.7
======================  =========  =========

\* With scan flops and ideal wires, before placement.

Read-port slack at SS, from the operation register's address field to the
register group that the port loads:

=====  ===============================  ==========
port   to                               slack (ps)
=====  ===============================  ==========
0      lane A operand 0                 0.1
1      lane A operand 1                 39.4
2      lane B operand 0                 43.7
3      lane B operand 1                 23.1
4      spine output register            24.0
=====  ===============================  ==========

Global placement warned ``GPL-0302 Target density 0.6200 is too low for the
available free area`` because the one-site padding on each cell needs 75%,
so the requested density was ignored. The next run sets it (tile_02).

Not checked here: hold (no clock tree, SS only), routing and congestion
beyond the placer's overflow (0.098), and any corner but SS.
