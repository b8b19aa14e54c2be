fdd_tile: clean build and sign-off with the ten-run bench (run tile_25)
=======================================================================

A clean clone of commit 50aca56, which adds the tile bench's tenth run
(tile_boundary) and the replay at 16 and 32 entries (run record bench_01),
built into an empty build folder with the tile's part of ``make signoff``,
pinned to cores 0 to 7 while ``.ci/run`` used cores 8 to 14 for its first
42 minutes::

    make THREADS=8 views-tile gds-tile
    make THREADS=8 scan-chains-tile
    signoff run signoff/fdd_tile.toml -j 7
    make -j1 -k THREADS=3 scan-tile vt-tile rf-ports

The build took 2 h 57 min (22:09 to 01:06 UTC, 27 to 28 December),
detailed routing 63 min of it. The RTL, constraints and flow are those of
run tile_24; only the bench changed.

Result
------

``signoff run``: **SIGNOFF PASS fdd_tile: 28 passed**; not applicable:
frozen, macros, antenna, rebuilt, levels, faults. The bench check ran the
ten runs, and gatesim ran each of them on the synthesised and on the final
netlist (20 of 20 items, each from four start states). Sign-off took 11 min.

==================  ===================
figure              tile_25
==================  ===================
synth_cells         26,526
die_area_um2        6,183.1 (goal PASS)
cell_area_um2       3,402.5
setup slack, SS     +2.178 ps
hold slack, FF      +1.161 ps
power               9.4128 mW
timed endpoints     6,962
==================  ===================

Own checks: SCAN PASS (2 chains of 852), VT_SHARE PASS (SLVT 23.10%),
RF_READ_PORTS PASS (slack at SS +4.0, +9.5, +36.4, +64.7 and +52.3 ps).

The views were compared by SHA-256 with those of tile_24 in
runs/views_manifest.csv: the LEF, the Liberty files at SS, TT and FF, both
netlists, both SDC files and the chain description are byte-identical. The
SPEF differs and is 2 bytes shorter; it carries its date in the header, and
without the date line it was not compared, since tile_24's file is no longer
on this machine. final.gds has tile_24's size and another hash; the GDS
records carry dates, and it was not compared further. ``make views`` and
the manifest were not run on tile_25.
