fdd_tile: unit regions
======================

In tile_02 the placer put the register file in the south-west of the tile
and lane B along the whole east side, down to the port edge. We tried to
place the register file in a full-width band along the port edge and the
two lanes side by side beyond it, with three odb regions (register file
y = 6.48 to 44.28 um, lane A and lane B north of it, with a free strip along
the pins and a 2 um channel between the lanes for the port registers and
the placer's buffers). The run used a scratch copy of the global placement
stage and left the flow unchanged.

With the regions covering the whole core, placement stopped at once::

    [ERROR GPL-0301] Utilization inf % exceeds 100%.

because every cell outside a group had no place left. With the free strip
and channel it ran, but the regions' own density was below the requested
target and Nesterov placement diverged, at a density of 0.76 and again at
0.68::

    [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

We dropped the regions. The tile_02 placement meets timing at SS with all
five read ports positive, so the unit arrangement that the placer finds
stands, as the Godwit-FDD floorplan and constraints document describes it
(section Tile, Placement).
