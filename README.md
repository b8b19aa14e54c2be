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

*Routed top after the ECO stages (run top_13), before fill: SRAM bank at the west edge, two rows of six tiles around the spine band, sequencer, kernel ROM and spine logic in the band, keep-out (red) between tile columns 4 and 5. Cells are coloured by unit; fill is left out so that they show.*

## Targets and results

Figures of the tile come from run tile_16 (flow at commit 342c912), run
whole through the `signoff` command. Figures of the top come from run
top_13 (flow at commit bbe2eca, `make THREADS=12 ECO_REROUTE=no`), whose
layout was checked with `signoff run --only lvs` and `--only drc` and the
own checks. A whole sign-off run on it was stopped at the end of the
session after lock, design, bench, coverage, size, equiv, gatesim, rtl,
mutants, LVS and power had passed and structure was open (scan_mode);
crossings, grid, placement, DRC, IR, slack and clocks had not reported, so
runs/signoff.csv has no top row yet. The RTL
is frozen at commit f023f91 and unchanged since.

| target (specification) | fdd_tile | godwit_fdd | run |
|---|---|---|---|
| setup at SS, core_clk 0.888 ns, 5% OCV, 27 ps uncertainty | -0.5 ps, 1 endpoint (missed) | +2.6 ps after the threshold swaps (ECO stage); flat timing -22.0 ps, 6 endpoints, spine to tile_5 broadcast_q (missed) | tile_16, top_13 |
| hold at FF, 8 ps uncertainty | -1.7 ps, 8 endpoints (missed) | -7.1 ps after the ECO stage; flat timing -7.7 ps, 8 endpoints (missed) | tile_16, top_13 |
| clock slew at most 60 ps (TT) | 70.3 ps on 13 pins (missed) | not judged yet (whole run unfinished) | tile_16, top_13 |
| routing, DRC, LVS | pass, 0 markers | 0 router markers, 0 antenna; LVS: every item passes (the short of run top_12 is gone); DRC PASS (`--only drc`, 337 of 1,682 windows) | tile_16, top_13 |
| IR drop, tile 0.4%, top 1.6% | 0.32% | not judged yet (whole run unfinished) | tile_16, top_13 |
| power from the workload activity | 9.41 mW (TT) | power check PASS in the unfinished whole run; figure not read | tile_16, top_13 |
| register file 16 to 32 entries, read in one cycle | 24 entries; read ports at SS +3.3, +8.5, +36.1, +66.0, +52.8 ps | - | tile_16 |
| SLVT at most 25% | 23.07% | 6.22% | tile_16, top_13 |
| utilization 54% (tile), 52% (top) at placement | 54.6% | 53.9% | tile_16, top_13 |
| keep-out, channels at most 12 um, pin sides, no supply rail over a macro | - | check_floorplan PASS on the placed database (the new rail check fails on a grid drawn with run top_12's settings: 80 pairs) | top_13 |
| tile-to-tile hop at most 5 cycles | - | 5 cycles, tile_5 to tile_6, 509 um (PASS) | top_13 |
| scan: chains stitched, shift simulation | 2 chains of 852, PASS | 8 chains (6 through the tiles, 3,408 flops each; 5,563; 81), PASS | tile_16, top_13 |
| flat timing across the hierarchy, SS and FF, both modes | - | FAIL: setup -22.0 ps (SS), hold -7.7 ps (FF), no slew miss, one unannotated driver (scan_mode) | top_13 |
| no control output unknown after reset (four-state) | - | XCHECK PASS (RTL, run beside top_13) | RTL at f023f91 |
| cells, planned 26,000 and 16,000 | 26,526 at synthesis | 31,352 placed (kernel ROM about 10,200 gates) | tile_16, top_13 |
| knot interval at 12 joints, at most 160 cycles | - | 19,317 cycles (missed) | top bench workload |
| bench, mutants (26/30, 14/20) | PASS, 30/30 and 20/20 | PASS (bench 14 runs; mutants, survivors 100, 107, 112) | tile_16, top_12 |
| coverage 90% lines and branches | 100% / 100% | PASS | tile_16, top_12 |
| sign-off verdict | SIGNOFF OPEN (slack, clocks) | whole run on run top_13 stopped unfinished: structure open (scan_mode unread), LVS and power PASS, IR, slack and clocks not reported | tile_16, top_12, top_13 |


## Status

Closed:

* fdd_tile is built from synthesis to GDS and views by the committed flow.
  Run tile_16 repeated run tile_15 exactly from an empty build folder. Its
  sign-off verdict is SIGNOFF OPEN with 25 checks passing (routing, DRC,
  LVS, IR, power, gatesim and equivalence among them), and its own checks
  pass: scan shift, SLVT share, register-file read ports.
* godwit_fdd is routed with 0 router markers and no antenna violation, and
  has GDS, LEF, Liberty at three corners (one session each), netlist, SPEF
  and its scan-chain description (run top_13). The VDD to VSS short that
  LVS found in run top_12 came from followpin rails drawn across every tile
  and SRAM, because the rows still ran under them when the grid was drawn;
  the rows are now cut first, and `signoff run --only lvs` passes every
  item on the new GDS. Its own checks for scan shift, SLVT share, hop,
  floorplan and the four-state simulation pass.
* The RTL is frozen at commit f023f91, and CI runs coverage at both levels.
  `.ci/run` last passed in a clean clone with an empty HOME at commit
  9cced02 (about 40 minutes on three cores).

Open (each miss stands in signoff/pending with its figure):

* fdd_tile: setup -0.5 ps (spine_in_valid to spine_in_q[29]), hold -1.7 ps
  at FF on 8 broadcast_q endpoints, and 70.3 ps of clock slew against 60 ps
  on 13 pins of one gated branch of lane A. Each needs the clock tree and
  routing again (run records tile_15 and tile_16).
* godwit_fdd: the whole sign-off run on run top_13 did not finish, so IR,
  slack, clocks and the electrical checks of the routed top have no
  verdict yet (power passed; its figure was not read). The ECO's reroute was skipped again (ECO_REROUTE=no):
  hold misses up to 7.1 ps at FF after the ECO stage (7.7 ps in the flat
  timing, kernel ROM, solver_out_ready and the register port's request
  synchronizer), and in the flat timing 22.0 ps of setup from the spine
  into tile_5 stay open (run top_13).
* scan_mode is an input that nothing reads, which sign-off's structure
  check fails. The port is in the interface, but no logic uses it.
* The knot interval is 19,317 cycles at 12 joints against 160 (Engine
  schedule, section Knot interval): links run one after another and the
  spine's one word a cycle binds. Reaching 160 needs a new architecture.
* The top holds about 31,000 cells against the planned 16,000, mostly the
  kernel ROM.
* `make signoff` from a clean checkout runs the ECO with its reroute by
  default, which takes about two hours more at the top than run top_13's
  path; a complete run of it in one session has not been done.

The project is not signed off: no level has given SIGNOFF PASS.


## RTL freeze

The RTL is frozen at commit f023f91 (Godwit-FDD specification, section RTL
freeze, with the frozen die and core outlines of both levels). Since then an
RTL change needs a reason from a report, a review or a failing test, and CI
runs the coverage check of both levels with their benches and mutants.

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
