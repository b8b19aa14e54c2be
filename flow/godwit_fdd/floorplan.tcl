# godwit_fdd outline: about 2:1 at 52% of tiles, SRAMs and cells (Godwit-FDD floorplan and constraints, section Top)
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 574.56 289.44} \
  -core_area {2.16 2.16 572.40 287.28}
