make signoff from a clean checkout at commit 488a79d (runs tile_20 and top_23)
==============================================================================

Cloned into an empty folder next to the working folder, checked out at
commit 488a79d, and started at 12:12 UTC with ``make signoff
SIGNOFF_FLAGS=--record`` under ``nice -n 5`` on cores 0 to 14, beside the
sign-off runs of top_21 and top_22 and two CI attempts.

fdd_tile (run tile_20): synthesis to views and GDS in 91 minutes. The final
DEF, the LEF, the three Liberty views and the netlist are byte-identical
to run tile_19's, and the SPEF differs only in its ``*DATE`` line. The
swap stage's new top steps do not reach the tile. ``signoff run
signoff/fdd_tile.toml -j 3 --record`` beside the top's build said SIGNOFF
PASS, 26 passed with lock, and the tile's own checks (scan shift, SLVT
share, register-file read ports) passed.

godwit_fdd (run top_23): synthesis and placement are byte-identical to
run top_20's. The clock-tree stage mirrored 19,314 cells, as in runs top_16
and top_18. We stopped make at 14:01 UTC, just after that stage had written
its database and global routing had started, so that no stage was cut off
while writing.

Not run yet from this checkout: the top from global routing on, its sign-off
and its own checks. The build folder is outside
the repository; ``make signoff`` in the checkout resumes from the first
stage without a database.
