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

*Routed top after the ECO stages (run top_15), before fill: SRAM bank at the west edge, two rows of six tiles around the spine band, sequencer, kernel ROM and spine logic in the band, keep-out (red) between tile columns 4 and 5. Cells are coloured by unit; fill is left out so that they show.*

## Targets and results

The tile's figures come from run tile_17 (commit 1aaf31e): run tile_16's
ECO database taken through the new patch stage and the threshold swaps,
then `signoff run` whole, which says **SIGNOFF PASS** for fdd_tile. The
top's sign-off figures still come from run top_15 (commit d6eeea6, built on
the tile of run tile_16), which says SIGNOFF OPEN. Run top_16 rebuilt the
top on the views of run tile_17 at commit 1aaf31e; its flow figures are in
the Status below and in its run record, and its whole sign-off run (`signoff run
signoff/godwit_fdd.toml -j 12 --record`, 62 min) says SIGNOFF FAIL: 27
checks pass, among them slack (42 of 42, both modes and all corners),
clocks, IR, LVS, DRC, routing, power and levels (on the tile's PASS);
electrical fails on slew, 10 pins over 320 ps at SS (worst place9067/A
335.6 ps; 16 at FF, 355.5 ps), and goals is open on the knot interval.

| target (specification) | fdd_tile | godwit_fdd | run |
|---|---|---|---|
| setup at SS, core_clk 0.888 ns, 5% OCV, 27 ps uncertainty | +2.2 ps | +2.1 ps in both modes by sign-off on the tile's Liberty; flat timing -24.5 ps, 11 endpoints, spine broadcast into tile_10 and tile_11 (missed) | tile_17, top_15 |
| hold at FF, 8 ps uncertainty | +1.2 ps | -3.6 ps, 1 scan path (missed); flat timing -4.2 ps at FF on the same path once the partition's port reference is used | tile_17, top_15 |
| clock slew at most 60 ps (TT) | 39.8 ps | 37.8 ps | tile_17, top_15 |
| port registers within 5% of the period (44.4 ps) of the mean clock arrival | 11.9 ps | 35.2 ps at SS, 30.8 ps at TT, 28.2 ps at FF | tile_17, top_15 |
| routing, DRC, LVS | pass, 0 markers | pass: 0 router markers, LVS and DRC PASS in the whole run | tile_17, top_15 |
| IR drop, tile 0.4%, top 1.6% | 0.32% | VDD 1.24% (8.67 mV), VSS 0.95% (6.64 mV) | tile_17, top_15 |
| power from the workload activity | 9.41 mW (TT) | 183.6 mW (power check PASS) | tile_17, top_15 |
| register file 16 to 32 entries, read in one cycle | 24 entries; read ports at SS +4.0, +9.5, +36.4, +64.7, +52.3 ps | - | tile_17 |
| SLVT at most 25% | 23.10% | 6.96% | tile_17, top_15 |
| utilization 54% (tile), 52% (top) at placement | 54.6% | 53.9% | tile_16, top_15 |
| keep-out, channels at most 12 um, pin sides, no supply shape over a macro | - | check_floorplan PASS, also in CI on the placed tile's abstract | top_15 |
| tile-to-tile hop at most 5 cycles | - | 5 cycles, tile_5 to tile_6, 509 um (PASS) | top_15 |
| scan: chains stitched, shift simulation | 2 chains of 852, PASS | 8 chains (6 through the tiles, 3,408 flops each; 5,563; 81), PASS | tile_17, top_15 |
| flat timing across the hierarchy, SS and FF, both modes | - | FAIL: setup -24.5 ps (SS), hold -14.9 ps (FF) with the old port reference, 1 unconstrained endpoint in shift | top_15 |
| no control output unknown after reset (four-state) | - | XCHECK PASS | RTL at b2ee526 |
| cells, planned 26,000 and 16,000 | 26,526 at synthesis | 31,446 placed (kernel ROM about 10,200 gates) | tile_17, top_15 |
| knot interval at 12 joints, at most 160 cycles | - | 19,317 cycles (missed) | top bench workload |
| bench, mutants (26/30, 14/20) | PASS, 30/30 and 20/20 | PASS (bench 15 runs; mutants) | tile_17, top_15 |
| coverage 90% lines and branches | 100% / 100% | PASS | tile_17, top_15 |
| sign-off verdict | **SIGNOFF PASS** | SIGNOFF OPEN (slack, and levels and goals on the listed misses) | tile_17, top_15 |


## Status

Closed:

* fdd_tile is signed off: SIGNOFF PASS in run tile_17, 26 checks passed.
  A new stage after the ECO splits clock nets whose far registers see a
  slow edge, buffers their scan inputs and takes out ECO hold buffers that
  cost setup; the threshold swaps then run on the final routing with SS, TT
  and FF loaded, with faster capture flops and leaves for hold, in passes
  (floorplan document, section Routing and ECO stages). Scan, SLVT share
  (23.10%) and the read ports pass.
* Top IR drop (run top_15): 1.24% on VDD and 0.95% on VSS against 1.6%.
* Top clocks (run top_15): port skew 35.2 ps at SS against 44.4 ps, clock
  slew 37.8 ps.
* Flat timing now counts the port budgets from the partition's reference
  registers, which the views stage writes; on top_15's views the hold at FF
  in func went from -14.9 ps to -4.2 ps, the hierarchical scan-path miss
  (probe with the views of top_15, not a committed run). The check fails on
  a reference register inside a tile, which was run once.
* `.ci/run` passed in a clean clone with an empty HOME at commit 6fedd34.

Open (each miss of sign-off stands in signoff/pending with its figure):

* Run top_16 (the top on run tile_17's views, with the flow-only 27 ps
  setup margin on the tiles' clock pins and the bypass buffers for late
  port registers) reached GDS and views with 0 router markers. Flow
  figures: port registers at most 40.6 ps from the mean at SS after the
  tree, setup +3.4 ps at global route, after the ECO's reroute setup
  -95.1 ps and hold -14.4 ps, after the patch stage and 178 setup swaps
  setup +2.2 ps at SS (with the margin), hold +1.1 ps at FF and +13.4 ps at
  TT. Sign-off on run top_16: SIGNOFF FAIL, slack passes in both modes
  (the two hold rows are gone from signoff/pending), electrical fails on
  10 to 16 pins of slew over 320 ps (listed in signoff/pending; no slew
  repair runs after the ECO's reroute). Own checks on top_16: scan PASS,
  SLVT 7.80% PASS, hop 5 cycles PASS; flat timing FAIL, though its slack
  passes: setup +2.2 ps at SS and hold +0.6 ps at FF in func (+9.1 ps at
  SS), but 13 to 16 slew misses, 5 drivers without parasitics (not read:
  likely the five unloaded BUFx4 below) and 1 unconstrained endpoint in
  shift. The floorplan check did not report before the session ended.
* The patch stage of run top_16 split five leaf nets whose slow pins were
  the tiles' clock pins, and so left five BUFx4 without a load
  (clkbuf_far_1 to 5). The stage now skips a net with no register to move;
  that fix is committed but not yet run, so `make` redoes both levels from
  the patch stage.
* Flat timing: the setup miss of -24.5 ps into tile_10 and tile_11 (run
  top_15) comes from the tile's Liberty view, whose setup arcs carry no OCV
  derate: on that path the view was 26.7 ps more generous than the expanded
  tile (probe at SS on the views' netlist and SPEF). Run top_16 carries a
  27 ps flow margin for it; flat timing on top_16 was started with the
  sign-off run and is not reported here. In shift, tile_rst_n[0]/D is
  listed as unconstrained (its only path, from core_rst_n, has a
  set_max_delay).
* The knot interval is 19,317 cycles at 12 joints against 160 (Engine
  schedule, section Knot interval): links run one after another and the
  spine's one word a cycle binds. Reaching 160 needs a new architecture.
* The top holds about 31,000 cells against the planned 16,000, mostly the
  kernel ROM.
* IR drop is judged by sign-off's ir check alone; the project has no IR
  script of its own, because the sign-off command makes that check.
* `make signoff` as one command has not been run in one session.

The project is not signed off as a whole: fdd_tile is (SIGNOFF PASS), the
top is not.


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
whatever its hold misses, and goes on to the patch stage and the threshold swaps.
