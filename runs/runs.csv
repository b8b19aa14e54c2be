run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
tile_01_first_place,fdd_tile,detail_place,-5.5,-20.7,not timed,not run,not routed,3088
tile_02_density,fdd_tile,detail_place,0.2,0.0,not timed,0,not routed,3090
tile_03_regions,fdd_tile,global_place (diverged),,,not timed,,not routed,
top_01_keepout_taps,godwit_fdd,global_place (flow check failed),,,not timed,,not routed,
top_02_first_place,godwit_fdd,detail_place,-1.1,-1.1,not timed,not run,not routed,5014
top_03_rtl_update,godwit_fdd,detail_place,-13.4,-13.4,not timed,0,not routed,4827
top_04_clean_build,godwit_fdd,detail_place,-50.5,-925.7,not timed,not run,not routed,5089
tile_04_second_repair,fdd_tile,detail_place,11.3,0.0,not timed,0,not routed,3091
top_05_second_repair,godwit_fdd,detail_place,-33.8,-438.7,not timed,0,not routed,5091
top_06_recip_spine,godwit_fdd,detail_place,11.7,0.0,not timed,not run,not routed,5007
top_07_record_drop,godwit_fdd,detail_place,9.6,0.0,not timed,not run,not routed,5015
tile_10_first_route,fdd_tile,signoff (6 checks failed),-22.3,-272.4,-11.5,0,0,3214
tile_11_scan_cleanup,fdd_tile,signoff (slack electrical record failed),-21.1,-65.8,-13.7,0,0,3255
tile_12_slew_margin,fdd_tile,detail_route (stopped),-28.0,-53.0,-5.2,0,not finished,
tile_13_hold_margin,fdd_tile,global_route (stopped),-100.0,-2707.7,-4.8,0,not routed,3497
tile_14_routed_eco,fdd_tile,signoff (routing drc slack clocks electrical failed),-3.6,-3.6,-3.6,0,13338,3401
tile_15_eco_patches,fdd_tile,signoff OPEN (slack clocks pending),-0.5,-0.5,-1.7,0,0,3401
top_08_first_tree,godwit_fdd,global_route,-55.3,-501.3,-13.5,0,not routed,88811
top_10_clear_fix,godwit_fdd,clock_tree (stopped),-121.4,-1453.3,-7.7,not run,not routed,
tile_16_clean_rebuild,fdd_tile,signoff OPEN (slack clocks pending),-0.5,-0.5,-1.7,0,0,3401
top_12_first_route,godwit_fdd,views and GDS (ECO without reroute),0.3,0.0,-16.8,0,0,88895
top_13_cut_rows,godwit_fdd,views and GDS (ECO without reroute),2.6,0.0,-7.1,0,0,88999
top_14_scan_bypass,godwit_fdd,views and GDS (ECO without reroute); whole sign-off OPEN (ir slack clocks),2.1,0.0,-0.5,0,0,88951
top_15_grid_tree,godwit_fdd,views and GDS (ECO with reroute); whole sign-off OPEN (slack levels goals),2.1,0.0,-3.6,0,0,88960
tile_17_patch_stage,fdd_tile,signoff PASS (whole run),2.2,0.0,1.2,0,0,3403
top_16_tile_margin,godwit_fdd,views and GDS (ECO with reroute); whole sign-off FAIL (electrical slew; goals open),2.2 (flow with 27 ps margin),0.0,1.1,0,0,88997
top_17_slew_step,godwit_fdd,swaps done and stopped at GDS (slew 377.6 ps at slewbuf_2/A),2.0 (flow with 27 ps margin),0.0,1.6,0,0,88997
top_18_slew_step,godwit_fdd,views and GDS (ECO with reroute); whole sign-off OPEN (goals only),2.0 (flow with 27 ps margin; sign-off 2.04),0.0,1.6,0,0,88997
tile_18_make_signoff,fdd_tile,signoff PASS (whole run; make signoff from a clean checkout; identical to tile_17),2.2,0.0,1.2,0,0,3403
top_19_make_signoff,godwit_fdd,patch stage stopped (DRT-1231); ECO stage end -45.1 ps setup (flow with 27 ps margin),-45.1,-1002.5,-12.6,0,0,89008
tile_19_make_signoff,fdd_tile,signoff PASS (whole run with lock; make signoff from a clean checkout at e5bb026; identical to tile_17),2.2,0.0,1.2,0,0,3403
top_20_make_signoff,godwit_fdd,views and GDS by make signoff from a clean checkout (e5bb026; sign-off again at d0b59ee); whole sign-off OPEN on port skew 44.67 ps and goals; flat setup -5.9 ps,2.1 (flow with 27 ps margin; sign-off 2.14),0.0,1.3,0,0,89009
top_21_port_leaves,godwit_fdd,top_20 from its patch stage with the port-leaf swaps; views and GDS; port skew passes in sign-off; flat setup -5.9 ps,2.1 (flow with 27 ps margin),0.0,1.3,0,0,89009
top_22_tile_derate,godwit_fdd,top_20 from its patch stage with port-leaf swaps and tile derate (488a79d); views and GDS; whole sign-off OPEN (goals only); flat setup +2.0 ps,2.1 (flow with 27 ps margin),0.0,1.3,0,0,89009
tile_20_make_signoff,fdd_tile,signoff PASS (whole run with lock; make signoff from a clean checkout at 488a79d; identical to tile_19),2.2,0.0,1.2,0,0,3403
top_23_make_signoff,godwit_fdd,stopped by hand after the clock-tree stage (make signoff from a clean checkout at 488a79d; placement identical to top_20; 19314 mirrored),not timed,not timed,not timed,not run,not routed,not routed
tile_20_die_area,fdd_tile,signoff PASS again on tile_20's products under the lock with the die-area goal (6183.1 um2; run from commit c1c52c1),2.2,0.0,1.2,0,0,3403
top_25_column_rtl,godwit_fdd,eco_vt (RTL of 156fad4 with the column program; flow of 51532d1 with the patch stage of 53a5327 and the swap-stage SRAM leaf of 2774a57; clock tree and global route at 4 threads and later stages at 7),2.0 (flow at SS),0.0,1.1 (FF),0,0,88757
top_24_flow_corrections,godwit_fdd,patch stage stopped (DRT-1231; the fallback route in the same session stuck at 546 markers); RTL of 372f8dc with the flow of c1c52c1; ECO-stage end shown,-80.4 (flow with 27 ps margin; ECO stage),-1994.3,-4.4 (FF),0,546,89011
tile_21_make_signoff,fdd_tile,signoff PASS (whole run with lock; make signoff from a clean checkout at 53a5327; sign-off figures and views equal to tile_20),2.2,0.0,1.2,0,0,3403
top_26_make_signoff,godwit_fdd,signoff FAIL (make signoff from a clean checkout at 53a5327; sign-off run again on its products: equiv and rtl on the scan stitch and ROM merge; electrical 323.1 ps; slack -4.7 ps output setup; DRC not reached),-4.7 (sign-off output setup at SS),-4.7,1.0 (flow at FF),0,0,88718
tile_22_make_signoff,fdd_tile,signoff PASS (whole run with lock; make signoff from a clean checkout at a578bdb; views byte-identical to tile_21),2.2,0.0,1.2,0,0,3403
top_27_make_signoff,godwit_fdd,signoff FAIL (make signoff from a clean checkout at a578bdb: structure on scan_out[0] to [5] named twice in the written netlist; slack hold at FF -1.746 ps on two scan inputs; goals open; 26 passed),2.9 (sign-off setup at SS),0.0,-1.7 (sign-off at FF),0,0,88569
top_27_vt_probe,godwit_fdd,signoff OPEN on goals only (28 passed; swap stage of 099603c on top_27's patched database with the six stitch nets renamed by hand; not a clean build),2.9 (sign-off setup at SS),0.0,1.2 (sign-off at FF),0,0,88569
tile_23_make_signoff,fdd_tile,signoff PASS (whole run with lock; make signoff from a clean checkout at 7ee7f53; figures as tile_22's),2.2,0.0,1.2,0,0,3403
top_28_make_signoff,godwit_fdd,stopped in detailed routing (make signoff at 7ee7f53 with the reset pins timed; global route 0 overflow; only misses the new reset paths: setup to solver_in_ready and removal at u_west_reset's clear; not signed off),-34.4 (OpenSTA at SS on the global-route database),-91.5 (flow at SS),-71.2 (removal at FF),0,-,88664
tile_24_make_signoff,fdd_tile,signoff PASS (whole run with lock; make signoff from a clean clone of 0e48afa moved to 3bbd475 before the top's stages; views byte-identical to tile_23),2.2,0.0,1.2,0,0,3403
top_29_make_signoff,godwit_fdd,signoff OPEN on the knot-interval goal alone (make signoff from a clean clone of 0e48afa moved to 3bbd475; resumed from the patch stage with 490df28 and the slew-repair stage of 056a514; 28 passed; own checks pass but flat timing),2.1,0.0,1.3,0,0,88595
tile_25_make_signoff,fdd_tile,signoff PASS (whole run with lock; tile part of make signoff from a clean clone of 50aca56 with the ten-run bench; figures as tile_24),2.2,0.0,1.2,0,0,3403
