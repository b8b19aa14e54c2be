make signoff from a clean checkout (runs tile_18 and top_19)
=============================================================

We cloned the repository at commit 2e85c71 into an empty folder and ran
``make signoff SIGNOFF_FLAGS=--record`` there as one command, with nothing
carried over from earlier builds. make pins the tile at 8 threads and the top
at 12, as in runs tile_17 and top_18, and the job was held to cores 0 to 14.

The tile came out identical to run tile_17 and signed off. The top did not
repeat run top_18: its clock-tree stage mirrored two cells fewer, the build
drifted from there, and the patch stage stopped in the router with
DRT-1231. make stopped there, 4 h 32 min after the start, so the top has no
GDS, views or sign-off from this run, and its own checks did not run.

fdd_tile (run tile_18)
----------------------

Synthesis to views took 88 minutes. The synthesized and placed netlists,
the final DEF, the LEF, the three Liberty views, the netlist and the
scan-chain description are byte-identical to run tile_17's; the SPEF
differs only in its date line. ``signoff run signoff/fdd_tile.toml -j 3
--record``, beside the top's build::

    SIGNOFF PASS fdd_tile: 25 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
    figures: setup 2.178 ps, hold 1.161 ps, IR 0.32%, 9.41 mW, clock slew
    39.8 ps, port skew 11.9 ps

The lock check had nothing to compare against in a checkout outside the
project's working folder, so it counts as not applicable here; run tile_17
passed it. runs/signoff.csv came out unchanged. The tile's own checks
passed: scan shift (2 chains of 852, 0 mismatches), SLVT share and the
register-file read ports.

godwit_fdd (run top_19)
-----------------------

Synthesis, placement and the bump array are identical to run top_16's,
on which top_18 was built. The clock-tree stage's log matches line for line
up to ``optimize_mirroring``, which mirrored 19,312 cells against 19,314,
and the database differs from there. The same placement going in gave a
different result coming out, so this is non-determinism in the tool (the
OpenROAD pull request "dpl: make optimize_mirroring deterministic", number
10573, fixes such a case). The placement stage's own ``optimize_mirroring``
call gave the same result both times.

===============================  ===============  ==============
figure (SS setup / FF hold, ps)  top_16, top_18   top_19
===============================  ===============  ==============
mirrored at the tree             19,314           19,312
global route, after repair       +3.4 / +11.2     -19.7 / +10.8
first extraction (ECO stage)     -43.3 / -21.3    -69.1 / -23.2
after the ECO's reroute          -95.1 / -14.4    -45.1 / -12.6
patch stage                      10 nets, routed  14 nets, DRT-1231
after the threshold swaps        +2.0 / +1.6      not reached
===============================  ===============  ==============

Setup figures include the flow's 27 ps margin on the tiles' clock pins.
The patch stage split one clock net this time (clknet_2_1_0__26978_, three
registers to clkbuf_far_1), buffered three scan inputs behind it, resized
one driver and added two slew buffers (net11053 at 459.7 ps, where top_18
saw 345.9 ps). Its detailed route stopped in the second pass::

    [ERROR DRT-1231] Pin u_sequencer.ancestors\[62\]$_DFFE_PP_/D does not have access point

The signoff help for ASAP7 notes the same stop on nets that an ECO did not
touch, and taking up those nets' wires too as the fix. We tried that in the
patch stage (commit 675c4d4): catch DRT-1231, take up the wires of the
net at the pin named, and route again. Run by its make command line on the
stopped build, the stage repeated the first attempt's figures exactly (411
and 363 markers after the first two passes), caught the stop and took up
net _07430_. The second attempt stopped at the same pass on another pin::

    [ERROR DRT-1231] Pin u_stream_out.slot_a\[0\]\[5\]$_DFFE_PP_/SE does not have access point

The pins that lose access come up in the router's second pass, and taking
up one net does not remove the cause. We stopped the trial before a third
attempt and took the retry out of the stage again, so that the stage fails
at once on DRT-1231. The cause is not found yet. Both pins belong to
registers; whether the cells that the patch stage legalized next to them
block their access was not looked at.

What this shows
---------------

* `make signoff` works as one command through the whole tile and the
  top's build up to the patch stage. It has not yet reached the end, and
  the top's patch stage has no fix for DRT-1231 yet (run record top_20
  has the fallback added since).
* The top's build does not repeat exactly at a fixed thread count, so
  run top_18's figures are not what a new build gives. The two builds
  differ by tens of picoseconds at each stage, in both directions (setup
  after the ECO's reroute is 50 ps better here, at the first extraction
  26 ps worse). Run top_18 closed with +2.0 ps of setup after the
  threshold swaps, so a new build can land on either side of the limit.
* Not run from this checkout: the top's threshold swaps, GDS, views,
  sign-off and own checks.
