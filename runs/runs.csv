run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
tile_01_first_place,fdd_tile,detail_place,-5.5,-20.7,not timed,0.098,not routed,3088
tile_02_density,fdd_tile,detail_place,0.2,0.0,not timed,0.100,not routed,3090
top_01_keepout_taps,godwit_fdd,global_place (flow check failed),,,not timed,,not routed,
tile_03_regions,fdd_tile,global_place (diverged),,,not timed,,not routed,
