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

The tile's figures come from run tile_16 (commit d766e24, `make THREADS=8
views-tile gds-tile` from an empty build folder). The top's come from run
top_15 at commit d6eeea6: the top built again from its grid stage on the
same tile with `make THREADS=12 bumps`, `make THREADS=12 route-top` and
`make THREADS=12 gds-top views-top` (the ECO stage with its reroute). Each
level was run whole through the `signoff` command with `--record`. The tile
says SIGNOFF OPEN (slack, clocks). The top says SIGNOFF OPEN: 26 checks
pass, slack is open on one hold path of -3.6 ps, levels on the tile's
verdict and goals on the knot interval.

| target (specification) | fdd_tile | godwit_fdd | run |
|---|---|---|---|
| setup at SS, core_clk 0.888 ns, 5% OCV, 27 ps uncertainty | -0.5 ps, 1 endpoint (missed) | +2.1 ps in both modes by sign-off on the tile's Liberty; flat timing -24.5 ps, 11 endpoints, spine broadcast into tile_10 and tile_11 (missed) | tile_16, top_15 |
| hold at FF, 8 ps uncertainty | -1.7 ps, 8 endpoints (missed) | -3.6 ps, 1 scan path (missed); flat timing -14.9 ps, 7 endpoints from solver_out_ready and the scan path | tile_16, top_15 |
| clock slew at most 60 ps (TT) | 70.3 ps on 13 pins (missed) | 37.8 ps | tile_16, top_15 |
| port registers within 5% of the period (44.4 ps) of the mean clock arrival | pass | 35.2 ps at SS, 30.8 ps at TT, 28.2 ps at FF | tile_16, top_15 |
| routing, DRC, LVS | pass, 0 markers | pass: 0 router markers, LVS and DRC PASS in the whole run | tile_16, top_15 |
| IR drop, tile 0.4%, top 1.6% | 0.32% | VDD 1.24% (8.67 mV), VSS 0.95% (6.64 mV) | tile_16, top_15 |
| power from the workload activity | 9.41 mW (TT) | 183.6 mW (power check PASS) | tile_16, top_15 |
| register file 16 to 32 entries, read in one cycle | 24 entries; read ports at SS +3.3, +8.5, +36.1, +66.0, +52.8 ps | - | tile_16 |
| SLVT at most 25% | 23.07% | 6.96% | tile_16, top_15 |
| utilization 54% (tile), 52% (top) at placement | 54.6% | 53.9% | tile_16, top_15 |
| keep-out, channels at most 12 um, pin sides, no supply shape over a macro | - | check_floorplan PASS, also in CI on the placed tile's abstract | top_15 |
| tile-to-tile hop at most 5 cycles | - | 5 cycles, tile_5 to tile_6, 509 um (PASS) | top_15 |
| scan: chains stitched, shift simulation | 2 chains of 852, PASS | 8 chains (6 through the tiles, 3,408 flops each; 5,563; 81), PASS | tile_16, top_15 |
| flat timing across the hierarchy, SS and FF, both modes | - | FAIL: setup -24.5 ps (SS), hold -14.9 ps (FF), 1 unconstrained endpoint in shift | top_15 |
| no control output unknown after reset (four-state) | - | XCHECK PASS | RTL at b2ee526 |
| cells, planned 26,000 and 16,000 | 26,526 at synthesis | 31,446 placed (kernel ROM about 10,200 gates) | tile_16, top_15 |
| knot interval at 12 joints, at most 160 cycles | - | 19,317 cycles (missed) | top bench workload |
| bench, mutants (26/30, 14/20) | PASS, 30/30 and 20/20 | PASS (bench 15 runs; mutants) | tile_16, top_15 |
| coverage 90% lines and branches | 100% / 100% | PASS | tile_16, top_15 |
| sign-off verdict | SIGNOFF OPEN (slack, clocks) | SIGNOFF OPEN (slack, and levels and goals on the listed misses) | tile_16, top_15 |


## Status

Closed:

* Top IR drop: M8 now carries each net every 8.75 um (2.0 um wide, from
  35 um), and each bump sits on an M8 strap of its own net. Sign-off gives
  1.24% on VDD and 0.95% on VSS against 1.6% (run top_15; 2.78% and 4.57%
  in top_14). The floorplan document gives the grid and the probe that
  chose it.
* Top clocks: after the tree, a register left on a trunk net moves to a
  leaf, and the port registers are brought near the mean arrival. Port skew
  is 35.2 ps at SS against 44.4 ps, clock slew 37.8 ps against 60 ps, and
  the clocks check passes.
* Both levels build to GDS and hand-off views with the committed flow, and
  both were run whole through `signoff` (runs tile_16 and top_15, records in
  runs/). LVS, DRC, routing, grid, IR, power, electrical, clocks, crossings,
  equivalence and gate-level simulation pass at the top.
* The own checks pass except flat timing: scan shift, SLVT share,
  register-file read ports, hop, floorplan and the four-state run.
* `.ci/run` passed in a clean clone with an empty HOME at commit 6fedd34
  (about 20 minutes on 12 cores).

Open (each miss of sign-off stands in signoff/pending with its figure):

* godwit_fdd hold: -3.6 ps on one scan path (u_spine.tile_in_data[128] to
  the scan input of u_spine.tile_in_valid[4], clocks 80 ps apart at FF).
  The ECO's reroute left -7.4 ps and the threshold swaps -3.6 ps; no stage
  adds hold buffers after the reroute.
* Flat timing fails. Setup misses by 24.5 ps on the broadcast bus into
  tile_10 and tile_11, which the hierarchical analysis passes. The tiles'
  Liberty comes from write_timing_model, which leaves the 5% OCV derate out
  of its arcs, and this is the likely gap (not measured path by path). Hold
  misses by 14.9 ps at the stream control registers from solver_out_ready.
  In the flat netlist the SDC's port reference is a register inside tile_3,
  42.8 ps ahead of the hierarchical mean at FF, so the flat port budgets
  are not yet those of the partition; the script still uses it.
  tile_rst_n[0]/D is listed as unconstrained in shift (its only path,
  from core_rst_n, has a set_max_delay). Run record top_15 has the detail.
* fdd_tile: setup -0.5 ps, hold -1.7 ps and 70.3 ps of clock slew, as in
  run tile_16. A trial on a copy of the tile (not committed, not routed to
  the end) found the causes: an ECO hold buffer that costs setup, the
  capture clock of broadcast_q on another branch than its reference, and a
  level-3 clock buffer 50 um from lane A's write-address registers.
* The knot interval is 19,317 cycles at 12 joints against 160 (Engine
  schedule, section Knot interval): links run one after another and the
  spine's one word a cycle binds. Reaching 160 needs a new architecture.
* The top holds about 31,000 cells against the planned 16,000, mostly the
  kernel ROM.
* IR drop is judged by sign-off's ir check alone. The project has no IR
  script of its own, because the sign-off command makes that check; the
  probe figures in the floorplan document are a design estimate only.
* `make signoff` as one command has not been run in one session. Its steps
  were run one by one; the tile's sign-off is from the previous session, on
  the same tile.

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
