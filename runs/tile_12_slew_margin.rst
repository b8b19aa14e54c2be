fdd_tile: slew margin at global route (not finished)
====================================================

This run was meant to clear the 32 slew misses of tile_11. The global-route
stage now calls repair_design with a slew margin of 10%, and runs an
incremental global route and detailed_placement before setup repair. Without
that step, repair_timing crashed with signal 11 twice right after
repair_design had inserted its buffers.

We also tried a hold pass with scan_en free at global route. Its hold
buffer on core_rst_n drove lane B over a long wire and set setup back to
-77.7 ps, so the pass was dropped again. A last pass inserts one buffer at
each remaining hold endpoint with 30 ps of setup room at SS. insert_buffer
needs -buffer_name and a -location here, or it crashes in makeNewName and
places the buffer far from its load. With that threshold it inserted none.

=====================  ==========  ==========
Global route           tile_11     tile_12
=====================  ==========  ==========
setup WNS SS (ps)      -28.1       -28.0
setup TNS SS (ps)      not kept    -53.0
hold WNS SS (ps)       8.5         3.2
hold WNS FF (ps)       -2.7        -5.2
overflow               0           0
=====================  ==========  ==========

Detailed routing was stopped at 00:30 UTC after its fourth iteration (45
violations left), to keep to the time set for this work. The routed
database, final.odb, final.gds and the views in build/fdd_tile are still
those of tile_11. The slew margin has not been checked by sign-off yet.
