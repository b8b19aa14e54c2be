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

*Routed top after the threshold swaps (run top_18), before fill: SRAM bank at the west edge, two rows of six tiles around the spine band, sequencer, kernel ROM and spine logic in the band, keep-out (red) in the band between tile columns 4 and 5. Cells are coloured by unit; fill is left out so that they show.*

## Targets and results

All figures come from the tree at commit 68d5447. fdd_tile: run tile_17,
rebuilt from its patch stage with identical DEF, views and GDS content, and
again from clean checkouts by `make signoff` at commits 2e85c71 (run
tile_18) and e5bb026 (run tile_19) with identical DEF, LEF, Liberty and
netlist, and `signoff run` whole says **SIGNOFF PASS** on each. godwit_fdd: run top_18, built on
those views, and `signoff run` whole says **SIGNOFF OPEN**: 28 checks pass
and nothing fails, and goals stays open on the knot interval, a miss of the
architecture listed in signoff/pending. The tile is signed off; the design
as a whole is not.

| target (specification) | fdd_tile | godwit_fdd | run |
|---|---|---|---|
| setup at SS, core_clk 0.888 ns, 5% OCV, 27 ps uncertainty | +2.2 ps | +2.0 ps in func (+93.0 ps in shift) by sign-off on the tile's Liberty; flat timing +0.1 ps | tile_17, top_18 |
| hold at FF, 8 ps uncertainty | +1.2 ps | +1.6 ps (sign-off); flat timing +1.0 ps | tile_17, top_18 |
| slew at most 320 ps | electrical PASS | electrical PASS, all modes and corners | tile_17, top_18 |
| clock slew at most 60 ps (TT) | 39.8 ps | 39.0 ps | tile_17, top_18 |
| port registers within 5% of the period (44.4 ps) of the mean clock arrival | 11.9 ps | 41.6 ps | tile_17, top_18 |
| routing, DRC, LVS | pass, 0 markers | pass, 0 router markers | tile_17, top_18 |
| IR drop, tile 0.4%, top 1.6% | 0.32% | 1.24% (8.6 mV) | tile_17, top_18 |
| power from the workload activity | 9.41 mW (TT) | 183.9 mW, of which the SRAMs and tiles 170.3 mW | tile_17, top_18 |
| register file 16 to 32 entries, read in one cycle | 24 entries; read ports at SS +4.0, +9.5, +36.4, +64.7, +52.3 ps | - | tile_17 |
| SLVT at most 25% | 23.10% | 7.74% | tile_17, top_18 |
| utilization 54% (tile), 52% (top) at placement | 54.6% | 53.9% | tile_16, top_16 |
| keep-out, channels at most 12 um, pin sides, no supply shape over a macro | - | check_floorplan PASS, also in CI on the placed tile's abstract | top_18 |
| tile-to-tile hop at most 5 cycles | - | 5 cycles, tile_5 to tile_6, 509 um (PASS) | top_18 |
| scan: chains stitched, shift simulation | 2 chains of 852, PASS | 8 chains (6 through the tiles, 3,408 flops each; 5,563; 81), PASS | tile_17, top_18 |
| flat timing across the hierarchy, SS and FF, both modes | - | PASS: setup +0.1 ps (SS), hold +1.0 ps (FF), no slew miss, every driver annotated | top_18 |
| no control output unknown after reset (four-state) | - | XCHECK PASS | RTL at b2ee526 |
| cells, planned 26,000 and 16,000 | 26,526 at synthesis | 29,364 at synthesis, 43,755 placed in sign-off's count (kernel ROM about 10,200 gates) | tile_17, top_18 |
| knot interval at 12 joints, at most 160 cycles | - | 19,317 cycles (missed) | top_18 |
| bench, mutants | PASS, 30/30 and 20/20 | PASS (bench 15 runs; mutants 100%, control 85%) | tile_17, top_18 |
| coverage 90% lines and branches | 100% / 100% | 99.83% / 99.73% | tile_17, top_18 |
| sign-off verdict | **SIGNOFF PASS** | SIGNOFF OPEN (goals only) | tile_17, top_18 |


## Status

Closed:

* fdd_tile is signed off: SIGNOFF PASS in run tile_17, 26 checks passed,
  run again on the rebuilt files with the same figures.
* Top timing, electrical, clocks, IR, LVS, DRC, routing and levels pass in
  sign-off on run top_18. The patch stage now buffers or upsizes a signal
  net whose loads pass 300 ps after the ECO's reroute (floorplan document,
  section Routing and ECO stages), which removed top_16's slew misses.
* The own checks pass on run top_18: flat timing, scan shift, SLVT share,
  hop and floorplan.
* `.ci/run` passed in a clean clone with an empty HOME at commit 97b414c
  (21 min on 15 cores).

Open (each miss of sign-off stands in signoff/pending with its figure):

* The knot interval is 19,317 cycles at 12 joints against 160 (Engine
  schedule, section Knot interval): links run one after another and the
  spine's one word a cycle binds. Reaching 160 needs a new architecture.
  This keeps the top at SIGNOFF OPEN.
* Margins are thin: flat setup at SS is +0.1 ps, and the top's port skew
  is 41.6 ps against 44.4 ps. The tile's Liberty view has no OCV in its
  setup arcs, and the flow carries 27 ps of its own setup margin on the
  tiles' clock pins for it (floorplan document, section Constraints).
* tile_11's clock pin sees 114.3 ps of slew at SS after the ECO's reroute;
  sign-off's clock figures count only the top's own registers.
* Synthesis merged the twelve tile reset registers of the RTL into one,
  tile_rst_n[0], which drives all twelve tiles. Timing passes; the RTL's
  intent of one register near each tile is not met, and changing it would
  need a new build of the top.
* The top holds 29,364 cells at synthesis against the planned 16,000,
  mostly the kernel ROM.
* IR drop is judged by sign-off's ir check alone; the project has no IR
  script of its own, because the sign-off command makes that check.
* `make signoff` has not yet run to its end from a clean checkout. Run
  top_19 (commit 2e85c71) stopped in the top's patch stage with DRT-1231,
  a pin without access point. Since commit e5bb026 the patch stage answers
  DRT-1231 with a fresh global and detailed route of the block, as the ECO
  stage does; replayed on top_19's database, that route ended with 0
  markers, and the threshold swaps after it gave +2.0 ps setup and +1.0 ps
  hold (flow figures, run record top_20). Why the router loses the pin's
  access, and why the patch stage's routes start with about 360 spacing
  markers at clock-tree buffer pins, is not found.
* The second clean build, at commit e5bb026 (runs tile_19 and top_20),
  rebuilt the tile identical to run tile_17 and signed it off again,
  SIGNOFF PASS with lock run. The top's build reached the end of its ECO
  stage (0 router markers, setup -42.8 ps, hold -15.2 ps before the patch
  stage and the swaps) and was stopped there after 3 h 35 min; make
  resumes it from the patch stage.
* The top's build does not repeat exactly: from the same placement the
  clock-tree stage's `optimize_mirroring` mirrored 19,314 cells in top_16,
  19,312 in top_19 and 19,315 in top_20, and the stage figures then differ
  by tens of picoseconds. On the placed database the call repeated in
  seven runs at 1, 4 and 12 threads. Run top_18's +2.0 ps of setup is one
  draw of that spread, not a figure that a new build is sure to repeat.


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
| scripts/ | scan, clock-tree report, floorplan, Vt share, read-port, hop and flat-timing scripts |
| signoff/ | sign-off configurations, the locked limits, the bump array and the pending list |
| doc/ | specification, interface, schedule, floorplan and constraints, verification, design review |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv) and a record of each decisive run |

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
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, SDC by mode and the scan-chain description |
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make route-tile`, `make route-top` | each level through detailed routing |
| `make function-tile`, `make function-top` | the function checks of `signoff run` on one level |
| `make flat-timing` | the top with the tiles' netlists and SPEF expanded, in sta, at SS and FF in both modes |
| `make images-routed` | the routed pictures in doc/img |

`make ... ECO_REROUTE=no` keeps the routed database in the ECO stage
whatever its hold misses, and goes on to the patch stage and the threshold swaps.
