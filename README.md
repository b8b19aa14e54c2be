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

*Routed top after the ECO stages (run top_14), before fill: SRAM bank at the west edge, two rows of six tiles around the spine band, sequencer, kernel ROM and spine logic in the band, keep-out (red) between tile columns 4 and 5. Cells are coloured by unit; fill is left out so that they show.*

## Targets and results

All figures come from one build of both levels from an empty build folder
(runs tile_16 and top_14, flow and RTL at commit d766e24, the tile with
`make THREADS=8 views-tile gds-tile`, the top with `make THREADS=12
ECO_REROUTE=no bumps gds-top` and views at 8 threads). The tile came out
exactly as run tile_16. Each level was then run whole through the `signoff`
command with `--record`: the tile says SIGNOFF OPEN. The top's first whole
run said SIGNOFF FAIL (a stale pending row, and shift-mode constraints that
the scan-mode reset bypass broke); after those fixes (commit 2e39e4e) the
second whole run says SIGNOFF OPEN: 24 checks pass, and IR, slack and clocks
are open on their pending rows.

| target (specification) | fdd_tile | godwit_fdd | run |
|---|---|---|---|
| setup at SS, core_clk 0.888 ns, 5% OCV, 27 ps uncertainty | -0.5 ps, 1 endpoint (missed) | met in both modes by sign-off on the tile's Liberty (+2.1 ps in the ECO log); flat timing -15.3 ps, 6 endpoints, spine to tile_5 broadcast_q (missed) | tile_16, top_14 |
| hold at FF, 8 ps uncertainty | -1.7 ps, 8 endpoints (missed) | -0.5 ps, 1 scan path (missed); flat timing -8.4 ps, 20 endpoints from the stream inputs | tile_16, top_14 |
| clock slew at most 60 ps (TT) | 70.3 ps on 13 pins (missed) | 138.8 ps on 1 pin (missed) | tile_16, top_14 |
| port registers within 30 ps of the mean clock arrival | pass | 65.6 ps at SS, 99 of 266 (missed) | tile_16, top_14 |
| routing, DRC, LVS | pass, 0 markers | pass: 0 router markers, 0 antenna, LVS and DRC PASS in the whole run | tile_16, top_14 |
| IR drop, tile 0.4%, top 1.6% | 0.32% | VDD 2.78%, VSS 4.57% (missed) | tile_16, top_14 |
| power from the workload activity | 9.41 mW (TT) | 183.6 mW (power check PASS) | tile_16, top_14 |
| register file 16 to 32 entries, read in one cycle | 24 entries; read ports at SS +3.3, +8.5, +36.1, +66.0, +52.8 ps | - | tile_16 |
| SLVT at most 25% | 23.07% | 7.58% | tile_16, top_14 |
| utilization 54% (tile), 52% (top) at placement | 54.6% | 53.9% | tile_16, top_14 |
| keep-out, channels at most 12 um, pin sides, no supply shape over a macro | - | check_floorplan PASS, also in CI on the placed tile's abstract | top_14 |
| tile-to-tile hop at most 5 cycles | - | 5 cycles, tile_5 to tile_6, 509 um (PASS) | top_14 |
| scan: chains stitched, shift simulation | 2 chains of 852, PASS | 8 chains (6 through the tiles, 3,408 flops each; 5,563; 81), PASS | tile_16, top_14 |
| flat timing across the hierarchy, SS and FF, both modes | - | FAIL: setup -15.3 ps (SS), hold -8.4 ps (FF) | top_14 |
| no control output unknown after reset (four-state) | - | XCHECK PASS | RTL at b2ee526 |
| cells, planned 26,000 and 16,000 | 26,526 at synthesis | 31,446 placed (kernel ROM about 10,200 gates) | tile_16, top_14 |
| knot interval at 12 joints, at most 160 cycles | - | 19,317 cycles (missed) | top bench workload |
| bench, mutants (26/30, 14/20) | PASS, 30/30 and 20/20 | PASS (bench 15 runs with scan_reset; mutants, survivors 100, 107, 112) | tile_16, top_14 |
| coverage 90% lines and branches | 100% / 100% | PASS | tile_16, top_14 |
| sign-off verdict | SIGNOFF OPEN (slack, clocks) | SIGNOFF OPEN (ir, slack, clocks, and levels and goals on the listed misses) | tile_16, top_14 |


## Status

Closed:

* Both levels build from an empty build folder to GDS and hand-off views
  with the committed flow, and both were run whole through `signoff`
  (runs tile_16 and top_14, records in runs/). Both are SIGNOFF OPEN with
  24 checks passing each; at the top LVS, DRC, routing, grid, power,
  electrical, crossings, equivalence and gate-level simulation among them.
* scan_mode now bypasses the reset synchronizers, so a tester controls the
  functional reset from the ports. Sign-off's structure check no longer
  finds an unread input, and the bench's scan_reset run checks the bypass.
* The own checks pass at both levels except flat timing: scan shift, SLVT
  share, register-file read ports, hop, floorplan and the four-state run.
* `.ci/run` passed in a clean clone with an empty HOME at commit d766e24
  (about 30 minutes on three cores), after CI had failed at e247e54 in the
  floorplan check (cell straps ending 8 nm inside six tiles on the placed
  tile's abstract, now kept out by the grid stage).

Open (each miss stands in signoff/pending with its figure):

* godwit_fdd IR drop: VDD 2.78% and VSS 4.57% against 1.6%. The M8 and M9
  straps are 35 um apart per net and current runs up to 17.5 um along the
  narrow M7 straps. A probe with M8 every 8.75 um cut the SRAMs' drop by
  about two thirds (run record top_14); the grid change needs the top again
  from its grid stage.
* godwit_fdd clocks: the register port's access_wdata registers sit 66 ps
  early at SS (port skew), and one spine register hangs on a level-4 clock
  net with 138.8 ps of slew.
* godwit_fdd hold: -0.5 ps on one scan path after the ECO stage, which ran
  without its reroute (ECO_REROUTE=no); flat timing also shows -8.4 ps from
  the stream inputs and -15.3 ps of setup from the spine into tile_5.
* Shift mode: with the bypass, core_rst_n reaches solver_in_ready and
  solver_out_valid without a register, which the old shift constraints
  could not meet (-1,495 ps in the first whole run). shift.sdc now gives
  those two paths one shift cycle, and the second whole run passes them.
* fdd_tile: setup -0.5 ps, hold -1.7 ps and 70.3 ps of clock slew, as in
  run tile_16; each needs the clock tree and routing again.
* The knot interval is 19,317 cycles at 12 joints against 160 (Engine
  schedule, section Knot interval): links run one after another and the
  spine's one word a cycle binds. Reaching 160 needs a new architecture.
* The top holds about 31,000 cells against the planned 16,000, mostly the
  kernel ROM.
* IR drop is judged by sign-off's ir check alone. The project has no IR
  script of its own, because the sign-off command makes that check; the IR
  figures of the probe in run record top_14 are a design estimate only.
* `make signoff` as one command has not been run in one session; this
  session ran its steps one by one from an empty build folder, the top with
  ECO_REROUTE=no, where `make signoff` would run the ECO's reroute.

The project is not signed off: no level has given SIGNOFF PASS.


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
| `make signoff` | both levels from synthesis to GDS and views, the scan-chain descriptions, `signoff run` whole on the tile and then on the top, and the own checks (scan shift, SLVT share, register-file read ports, hop, flat timing, floorplan, four-state) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, SDC by mode and the scan-chain description |
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make route-tile`, `make route-top` | each level through detailed routing |
| `make function-tile`, `make function-top` | the function checks of `signoff run` on one level |
| `make flat-timing` | the top with the tiles' netlists and SPEF expanded, in sta, at SS and FF in both modes |
| `make images-routed` | the routed pictures in doc/img |

`make ... ECO_REROUTE=no` keeps the routed database in the ECO stage
whatever its hold misses, and goes on to the threshold swaps.
