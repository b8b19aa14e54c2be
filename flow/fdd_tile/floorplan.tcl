# fdd_tile outline: portrait, 54% at the start (Godwit-FDD floorplan and constraints, section Tile)
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 66.96 92.34} \
  -core_area {1.08 1.08 65.88 91.26}
