# Godwit-FDD

Godwit-FDD is the forward-dynamics derivative unit of a robot MPC chip. For
each knot point of the solver's horizon it computes dqdd/dq and dqdd/dqd for
a revolute tree of 1 to 12 joints: RNEA and its analytical derivatives, the
three-sweep inverse mass matrix and the dense product, all in Q16.16 on
twelve link tiles. It is built on ASAP7 at 1.125 GHz (core_clk, 0.888 ns) as
two hardened levels: `fdd_tile` (placed twelve times) and the top
`godwit_fdd` with the sequencer, spine, solver streams, register port and
eight SRAM macros.

![godwit_fdd routed](doc/img/godwit_fdd_routed.png)

*Routed top after the threshold swaps (run top_22), before fill: SRAM bank at the west edge, two rows of six tiles around the spine band, sequencer, kernel ROM and spine logic in the band, keep-out (red) in the band between tile columns 4 and 5. Cells are coloured by unit; fill is left out so that they show.*

## Targets and results

fdd_tile: run tile_19, built by `make signoff` from a clean checkout at
commit e5bb026. Its DEF, LEF, Liberty and netlist are byte-identical to
runs tile_17 and tile_18, and `signoff run` whole says **SIGNOFF PASS**.
godwit_fdd: run top_22, which is run top_20 (the top of the same clean
build) from its patch-stage database on, with the swap stage of commit
488a79d. `signoff run` whole says **SIGNOFF OPEN**: 28 checks
pass and nothing fails, and goals stays open on the knot interval, a miss of
the architecture listed in signoff/pending. The tile is signed off; the
design as a whole is not. The make-built top, run top_20, is OPEN on one
more item (port skew 44.67 ps, pending at commit d0b59ee) and fails flat
timing by 5.9 ps; run top_22 is the fix of both.

| target (specification) | fdd_tile | godwit_fdd | run |
|---|---|---|---|
| setup at SS, core_clk 0.888 ns, 5% OCV, 27 ps uncertainty | +2.2 ps | +2.1 ps in func (+78.3 ps in shift) by sign-off on the tile's Liberty; flat timing +2.0 ps | tile_19, top_22 |
| hold at FF, 8 ps uncertainty | +1.2 ps | +1.3 ps (sign-off); flat timing +0.7 ps at FF (+0.6 ps at SS) | tile_19, top_22 |
| slew at most 320 ps | electrical PASS | electrical PASS, all modes and corners | tile_19, top_22 |
| clock slew at most 60 ps (TT) | 39.8 ps | 35.8 ps | tile_19, top_22 |
| port registers within 5% of the period (44.4 ps) of the mean clock arrival | 11.9 ps | 38.2 ps (SS), 32.2 ps (TT), 30.2 ps (FF) | tile_19, top_22 |
| routing, DRC, LVS | pass, 0 markers | pass, 0 router markers | tile_19, top_22 |
| IR drop, tile 0.4%, top 1.6% | 0.32% | 1.23% (8.6 mV) | tile_19, top_22 |
| power from the workload activity | 9.41 mW (TT) | 183.9 mW, of which the SRAMs and tiles 170.3 mW | tile_19, top_22 |
| register file 16 to 32 entries, read in one cycle | 24 entries; read ports at SS +4.0, +9.5, +36.4, +64.7, +52.3 ps | - | tile_19 |
| SLVT at most 25% | 23.10% | 7.11% | tile_19, top_22 |
| utilization 54% (tile), 52% (top) at placement | 54.6% | 53.9% | tile_16, top_16 |
| keep-out, channels at most 12 um, pin sides, no supply shape over a macro | - | check_floorplan PASS, also in CI on the placed tile's abstract | top_20 |
| tile-to-tile hop at most 5 cycles | - | 5 cycles, tile_5 to tile_6, 509 um (PASS) | top_22 |
| scan: chains stitched, shift simulation | 2 chains of 852, PASS | 8 chains (6 through the tiles, 3,408 flops each; 5,563; 81), PASS | tile_19, top_22 |
| flat timing across the hierarchy, SS and FF, both modes | - | PASS: setup +2.0 ps (SS), hold +0.6 ps, no slew miss, every driver annotated | top_22 |
| no control output unknown after reset (four-state) | - | XCHECK PASS | top_20 (RTL at b2ee526) |
| cells, planned 26,000 and 16,000 | 26,526 at synthesis | 29,364 at synthesis, 43,935 placed in sign-off's count (kernel ROM about 10,200 gates) | tile_19, top_22 |
| knot interval at 12 joints, at most 160 cycles | - | 19,317 cycles (missed) | top_22 |
| bench, mutants | PASS, 30/30 and 20/20 | PASS (bench 15 runs; mutants 100%, control 85%) | tile_19, top_22 |
| coverage 90% lines and branches | 100% / 100% | 99.83% / 99.73% | tile_19, top_22 |
| sign-off verdict | **SIGNOFF PASS** | SIGNOFF OPEN (goals only) | tile_19, top_22 |

## Status

Closed:

* fdd_tile is signed off: SIGNOFF PASS in runs tile_17, tile_18 and
  tile_19, the last two built by `make signoff` from clean checkouts.
* `make signoff` has run to its end from a clean checkout (commit e5bb026,
  sign-off again at d0b59ee, which adds only a pending row): both levels to
  GDS and views, `signoff run` whole on each (tile PASS, top OPEN on port
  skew and goals) and the own checks, of which flat timing failed (run
  record top_20).
* On run top_22 every sign-off check but goals passes, and the own checks
  pass: flat timing, scan shift, SLVT share and hop (floorplan and
  four-state on top_20, which has the same placement and RTL).
* `.ci/run` passed in a clean clone with an empty HOME at commit 488a79d
  (18 min on 15 cores).

Open (each miss of sign-off stands in signoff/pending with its figure):

* The knot interval is 19,317 cycles at 12 joints against 160 (Engine
  schedule, section Knot interval): links run one after another and the
  spine's one word a cycle binds. Reaching 160 needs a new architecture.
  This keeps the top at SIGNOFF OPEN.
* Run top_22 is not a build from a clean checkout: its database up to the
  patch stage is top_20's. A clean build at commit 488a79d (runs tile_20
  and top_23) signed the tile off again, identical to tile_19, and was
  stopped after the top's clock-tree stage; the top needs about five more
  hours.
* The top's swap stage carries two corrections that the clock-tree and
  routing stages should not need: port registers that routing moves more
  than 35.5 ps from the mean get a leaf buffer of another flavour, and
  tiles whose clock pin is slow get a late derate for the setup repair,
  because the tile's Liberty view has clock-to-output arcs by load only.
  The derate is scaled by slew from the one tile measured (tile_11, 18.7
  ps at 115.5 ps of slew); the other tiles' figures are not measured.
  tile_11's clock pin still sees 115.5 ps at SS from a long wire, which is
  not fixed.
* Margins are thin: setup at SS +2.1 ps in sign-off and +2.0 ps in flat
  timing, hold +1.3 ps. The flow carries 27 ps of its own setup margin
  on the tiles' clock pins (floorplan document, section Constraints).
* Synthesis merged the twelve tile reset registers of the RTL into one,
  tile_rst_n[0], which drives all twelve tiles. Timing passes; the RTL's
  intent of one register near each tile is not met, and changing it would
  need a new build of the top.
* The top holds 29,364 cells at synthesis against the planned 16,000,
  mostly the kernel ROM.
* IR drop is judged by sign-off's ir check alone; the project has no IR
  script of its own, because the sign-off command makes that check.
* The patch stage's routes start with about 360 M1 and M2 spacing markers
  at clock-tree buffer pins, which the fourth pass clears, and in run
  top_19 the router lost a pin's access (DRT-1231). Since commit e5bb026
  the stage answers DRT-1231 with a fresh global and detailed route; that
  fallback has run only in a replay. The cause of both is not found.
* Two earlier `.ci/run` attempts at commit 488a79d, made while the
  machine ran about 25 jobs on 15 cores, failed in sign-off's mutants
  check of fdd_tile: its bench could not start a case script ("Text file
  busy"). The third attempt, on a lighter machine, passed. The cause lies
  in how the check starts its scripts, not in the design; it is listed
  here because CI can fail on it.
* The top's build does not repeat exactly: from the same placement the
  clock-tree stage's `optimize_mirroring` mirrored 19,314 cells in top_16,
  19,312 in top_19 and 19,315 in top_20, and the stage figures then differ
  by tens of picoseconds. On the placed database the call repeated in
  seven runs at 1, 4 and 12 threads. The port-skew miss of run top_20 was
  one such draw (41.6 ps in top_18, 44.67 ps in top_20).


## RTL freeze

The RTL is frozen at commit f023f91 (Godwit-FDD specification, section RTL
freeze, with the frozen die and core outlines of both levels). Since then an
RTL change needs a reason from a report, a review or a failing test, and CI
runs the coverage check of both levels with their benches and mutants. One
change has been made since: the reset bypass in scan mode (commit b2ee526),
for the structure check's unread scan_mode; the specification lists it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (fdd_kernel_rom.sv is generated by model/gen_kernel_rom.py) |
| tb/ | testbenches of both levels and the SRAM models |
| model/ | bit-exact reference model, kernel assembler, floating-point reference |
| tests/ | vectors in tests/cases/ (written by model/gen_cases.py and tests/gen_tile_cases.py), the scan shift simulation and the four-state check |
| constraints/ | SDC by level and mode (func, shift), in ps and fF |
| flow/ | synthesis script, ORFS settings and the OpenROAD stages from floorplan to views |
| scripts/ | scan, clock-tree report, floorplan, Vt share, read-port, hop and flat-timing scripts, the views' read-back check and manifest |
| signoff/ | sign-off configurations, the locked limits, the bump array and the pending list |
| doc/ | specification, interface, schedule, floorplan and constraints, verification, design review, hand-off views |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv), the manifest of the hand-off views (views_manifest.csv) and a record of each decisive run |

## Tools and commands

The project needs the `signoff` command of this machine: its verdict is the
project's sign-off, and only SIGNOFF PASS signs a level off. It also needs
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. Build products go to build/, which may be a link to a
cache folder.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs lock, design, bench, coverage and mutants at both levels, the
model's check against the floating-point reference, the four-state check,
synthesis and placement of both levels with the flow checks, `signoff run
--early` on each level, and the floorplan check of both levels.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from synthesis to GDS and views (the tile at 8 threads, the top at 12, as in the recorded runs), the scan-chain descriptions, `signoff run` whole on the tile beside the top's build and then on the top, and the own checks (scan shift, SLVT share, register-file read ports, hop, flat timing, floorplan, four-state); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make views RUN=NAME` | hand-off views of both levels (Godwit-FDD hand-off views): GDS, LEF, Liberty at SS, TT and FF (one session each), netlists with and without physical-only cells, SPEF, integration SDC by mode and the scan-chain description, then the read-back check and runs/views_manifest.csv (`TILE_RUN` and `TOP_RUN` when the levels come from different runs) |
| `make views-check` | reads every view back in OpenROAD and KLayout and fails on a load error, a warning or a missing file |
| `make views-check-damaged` | runs the read-back check on a tile abstract and GDS cut short, and passes only if it fails on both |
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make route-tile`, `make route-top` | each level through detailed routing |
| `make function-tile`, `make function-top` | the function checks of `signoff run` on one level |
| `make flat-timing` | the top with the tiles' netlists and SPEF expanded, in sta, at SS and FF in both modes |
| `make images-routed` | the routed pictures in doc/img |

`make ... ECO_REROUTE=no` keeps the routed database in the ECO stage
whatever its hold misses, and goes on to the patch stage and the threshold swaps.
