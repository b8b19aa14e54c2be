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

*Routed top after the slew-repair stage (run top_29, present RTL), before fill: SRAM bank at the west edge, two rows of six tiles around the spine band, sequencer, kernel ROM and spine logic in the band, keep-out (red) in the band between tile columns 4 and 5. Cells are coloured by unit; fill is left out so that they show.*

## Targets and results

The figures below come from the build of run top_29 (run record top_29):
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of 0e48afa that
was moved to 3bbd475 before the top's first stage, stopped by a session
stop in the top's patch stage, and resumed from that stage on the same
build folder with the patch stage of 490df28 and the new slew-repair stage
of 056a514 (run in a folder of its own at its pinned 6 threads and copied
in). The commits after 3bbd475 change no input of a stage before the top's
patch stage but for a comment in the top's clock-tree script. It is
therefore not a single-commit clean build, and a build of both levels
from a clean checkout of 056a514 or later has not run yet.

* fdd_tile, run tile_25: **SIGNOFF PASS**, 28 passed under the lock, the
  die-area goal among them, from a clean clone of 50aca56 with the tile
  bench's ten runs (the tile part of `make signoff`; figures as tile_24's,
  whose build the top_29 build used). Its LEF, Liberty, netlist, SDC and
  chain views are byte-identical to tile_24's.
* godwit_fdd, run top_29: **SIGNOFF OPEN**, 28 passed, open only on the
  knot-interval goal (11,229 cycles against 160), which stands in
  signoff/pending. Setup +2.1 ps at SS, hold +1.3 ps at FF. The own
  checks pass (scan shift, SLVT share, hop, reset timing on the routed
  top, floorplan, four-state) except flat timing, which misses setup by
  6.6 ps and hold by 5.6 ps and stands in signoff/pending.

| target (specification) | fdd_tile | godwit_fdd | run |
|---|---|---|---|
| setup at SS, core_clk 0.888 ns, 5% OCV, 27 ps uncertainty | +2.2 ps | +2.1 ps in func, +188.6 ps in shift (sign-off on the tile's Liberty) | tile_20, top_29 |
| hold at FF, 8 ps uncertainty | +1.2 ps (+1.16 ps at TT) | +1.3 ps (+6.2 ps at TT) | tile_20, top_29 |
| slew at most 320 ps | electrical PASS | electrical PASS, worst 297.1 ps | tile_20, top_29 |
| clock slew at most 60 ps (TT) | 39.8 ps | 51.65 ps | tile_20, top_29 |
| port registers within 5% of the period (44.4 ps) of the mean clock arrival | 11.9 ps | 34.4 ps (SS), 30.3 ps (TT), 27.9 ps (FF) | tile_20, top_29 |
| routing, DRC, LVS | pass, 0 markers | pass, 0 router markers | tile_20, top_29 |
| IR drop, tile 0.4%, top 1.6% | 0.32% | 1.24% (8.7 mV) | tile_20, top_29 |
| power from the workload activity | 9.41 mW (TT) | 182.1 mW | tile_20, top_29 |
| register file 16 to 32 entries, read in one cycle | 24 entries; read ports at SS +4.0, +9.5, +36.4, +64.7, +52.3 ps | - | tile_20 |
| SLVT at most 25% | 23.10% | 5.50% | tile_20, top_29 |
| utilization 54% (tile), 52% (top) at placement | 54.6% | 53.7% | tile_16, top_29 |
| die area at the frozen outline | 6,183.1 um2 (goal PASS) | 166,300.6 um2 (goal PASS) | tile_20, top_29 |
| keep-out, channels at most 12 um, pin sides, no supply shape over a macro | - | check_floorplan PASS, also in CI | top_29 |
| tile-to-tile hop at most 5 cycles | - | 5 cycles, tile_5 to tile_6, 509.3 um (PASS) | top_29 |
| scan: chains stitched, shift simulation | 2 chains of 852, PASS | 8 chains, PASS | tile_25, top_29 |
| flat timing across the hierarchy, SS and FF, both modes | - | **FAIL**: setup -6.6 ps at SS, u_spine.broadcast_data[6] into tile_5; hold -5.6 ps at FF, tile_7's spine_out_data[29] into u_spine.res_data[253]; sign-off passes both paths through the tile's views | top_29 |
| reset pins timed from their own clocks through the synchronizers' clear | - | RESET TIMING PASS on the routed top: from core_rst_n setup +34.3 ps, hold +79.7 ps; from cfg_rst_n +1,983.4 ps and +60.7 ps; removal at the synchronizers' clears excepted by the func SDC (4 and 2 endpoints) | top_29 |
| no control output unknown after reset (four-state) | - | XCHECK PASS | top_29 |
| cells, planned 26,000 and 16,000 | 26,526 at synthesis | 26,335 at synthesis, 28,528 placed (flow count) | tile_20, top_29 |
| knot interval at 12 joints, at most 160 cycles | - | 11,229 cycles in the RTL's workload run (missed); 6,335 in the model with a three-context sequencer | RTL at fa1f345 |
| bench, mutants | PASS, 10 runs, 30/30 and 20/20; at 16 and 32 entries `make entries` PASS (10 runs) | PASS (bench 15 of 15, mutants 2 of 2; two control survivors noted) | bench_01, top_29 |
| coverage 90% lines and branches | 100% / 100% | 99.50% / 99.35% | bench_01, top_29 |
| sign-off verdict | **SIGNOFF PASS** | **SIGNOFF OPEN** (goals: knot interval only) | tile_25, top_29 |

## Status

Closed:

* fdd_tile is signed off: SIGNOFF PASS in runs tile_17 to tile_25, the
  last eight built from clean checkouts, tile_24 in the build of 3bbd475
  and tile_25 at 50aca56 with the ten-run bench, both under the lock with
  the die-area goal.
* Three attempts at the knot interval are recorded (Engine schedule,
  section Knot interval; runs/knot_02 to knot_05). The column-mapped
  program is in the RTL: 11,229 cycles at 12 joints against 19,317, every
  output beat equal to the model's. The staggered three-context sequencer
  gives 10,006 cycles alone and 6,335 with the column program, in the model
  only. Both changes were reviewed (design review, findings M1 to M9 and C1
  to C12).
* The register map is complete in the interface description, and the top
  bench checks every register's reset value and access against it. Its
  CLEAR check found a fault in the STATUS flags, fixed in the RTL (commit
  d117ed6).
* The tile bench reads each write port's bound at entries ENTRIES-1,
  ENTRIES and 31, in the write's edge and after (run tile_boundary), and
  `make entries` replays the tile at 16 and 32 entries, the ends of the
  specified range (commit 50aca56). Lane B's write-enable bound moved past
  the last entry, which passed every test before, now fails at 16 and at
  24 entries; at 32 entries no output can show it (run record bench_01).
* Top-flow corrections at their cause (commit c1c52c1 and after): one reset
  register per tile kept apart by synthesis, the top's flops shared over
  all seven core_clk scan chains, a clock buffer at each tile's clock pin
  (tile clock-pin slews 21 to 23 ps at SS in top_26, tile_11 had 115.5 ps),
  port registers balanced in the clock-tree stage, each tile derated at its
  own pin's measured slew, optimize_mirroring left out at the top so that
  the clock-tree stage repeats (two runs gave byte-identical databases),
  and the clock NDRs kept at default spacing on M1 to M3 (floorplan
  document).
* The patch stage routes the top from a fresh global route after its
  edits (commit 53a5327), and gives tie nets and port nets over the slew
  limit tie cells and buffers of their own (commit 490df28). What that
  fresh route leaves over a slew limit, stage 5.6 mends after the swaps
  and routes incrementally (commits 0506ef4 and 056a514): in top_29 it
  buffered two signal nets and split one clock net, and routed 8 nets to
  0 markers with no DRT-1231.
* The top reaches SIGNOFF OPEN on the knot-interval goal alone in run
  top_29, with the reset pins timed (28 passed; setup +2.1 ps at SS, hold
  +1.3 ps at FF). The corrections of top_27's structure and hold misses
  (commit 099603c) are in that build, and its scan shift simulation
  passes on 8 chains.
* The hold side of the port budgets is measured (`make
  port-reference-hold`): on top_27 the SS and FF reference registers lie
  0.1 ps apart at FF for core_clk, and every port path keeps at least
  +8.96 ps of hold at FF under either (run record top_27).
* `make views` writes every hand-off view of both levels, reads each back
  (seen to fail on a damaged view) and writes runs/views_manifest.csv,
  which lists the views of runs tile_24 and top_29. The
  integration notes and the hand-off views document are in doc/.
* The reset pins are timed inputs of their own clocks (commit 7ee7f53):
  the func SDC gives core_rst_n 100 ps on core_clk and cfg_rst_n 2.5 ns on
  cfg_clk and enables OpenSTA's preset and clear arcs, and `make
  reset-timing` fails on any path from a pin that is not timed from its
  clock (seen to fail on the pins read back as untimed).
* The reset paths meet timing in the routed top_29 (`make reset-timing`
  PASS on its routed database and SPEF, worst setup +34.3 ps and hold
  +79.7 ps from core_rst_n): synthesis keeps the synchronizers apart,
  core_rst_n enters on the west edge, the global-placement stage moves
  u_west_reset and its mux to the stream gates, the clock-tree stage
  balances the synchronizers as port registers, and the func SDC leaves
  out the removal checks at the synchronizers' clears, which the
  specification argues are not needed (section Clocks, resets and
  modes).
* CI runs the top's early check on its placed database, with the placed
  tile's abstract and Liberty given by `-D tile_views=build/fdd_tile`.
* `.ci/run` passed in a clean clone with an empty HOME at commit 50aca56
  (2,496 s on 7 cores, with a tile build on the other 8), which carries
  the tile's boundary case and the replay at 16 and 32 entries; after it
  only documents, run records and this README changed.
* The specification, interface description and integration notes give
  the port behaviour that a testbench needs where requests meet, with the
  RTL's latencies (commit 7ee7f53).

Open (each miss of sign-off stands in signoff/pending with its figure):

* The knot interval is 11,229 cycles at 12 joints against 160. Issue slots
  bind, and the busiest tile's own 1,410 operation slots a knot point rule
  out 160 for this formulation on 24 lanes. This keeps the top at SIGNOFF
  OPEN at best.
* The top build of top_29 was resumed after a session stop and finished
  with stages added during the build (patch-stage steps, stage 5.6), so no
  single-commit clean build of both levels has reached sign-off yet.
* Flat timing misses in top_29: setup at SS by 6.6 ps on the spine's
  broadcast into tile_5 (u_spine.broadcast_data[6] to broadcast_q[6]),
  and hold at FF by 5.6 ps from tile_7's spine_out_data[29] into
  u_spine.res_data[253]; sign-off, which times the tiles through their
  views, passes both paths. On top_27 (setup -4.2 ps into tile_11)
  `make tile-view-error` compared every tile input (1,488 pins): the
  view's setup slack exceeds the
  flat figure by a median of 18 ps and at most 26 ps where the pin's slew
  is under 40 ps, but by up to 42 ps at 80 to 100 ps and 72 ps at 300 ps.
  The flow's extra 27 ps of setup uncertainty on the tile clock pins
  (from run top_15) covers only the sharp pins, and top_27's missed bit reached
  its pin with 116 ps. No correction is in the flow yet; a slew limit at
  the tile inputs, or a margin that grows with the pin's slew, is the
  next change.
* The staggered three-context sequencer is not built in the RTL; its
  review findings M1 to M3 (op_out_sel select, issue-path timing, cell
  count) stand until it is.
* The top's build has been shown to repeat through the clock-tree stage
  only; global and detailed routing were not run twice. The tile's
  databases from global routing on differ from tile_20's by a few bytes
  while their logs, figures and views are the same; the cause was not
  traced.
* How the incremental route lost a pin's access (DRT-1231) at the top in
  earlier builds was not traced. The patch stage routes the top afresh;
  stage 5.6 routes incrementally and did not lose one in its two top_29
  sessions, which is no proof that it cannot.
* Stage 5.6 has run on one build only, in a folder of its own whose
  results were copied into the build; make has not yet run it in place.
* The top holds about 28,000 cells against the planned 16,000.
* IR drop is judged by sign-off's ir check alone.
* `.ci/run` failed twice at 488a79d and once at 0519219 in sign-off's
  fdd_tile mutants check ("Text file busy" starting a bench script), each
  time with the function checks running beside synthesis and placement. It
  is a race in how that check starts its scripts. Since the commit after
  0519219, `make ci` runs the function checks alone, one level at a time,
  at 8 jobs; this lowers the load and does not remove the race.

## RTL freeze

The RTL freeze has moved from commit f023f91 to commit fa1f345, which
carries the column-mapped kernel program, because the knot-interval goal is
missed (Godwit-FDD specification, section RTL freeze, with the frozen die
and core outlines of both levels). From the freeze on an RTL change needs a
reason from a report, a review or a failing test, and CI runs the coverage
check of both levels with their benches and mutants. The specification
lists the changes since the first freeze: the reset bypass in scan mode
(b2ee526), the column program (a665f7f) and the STATUS flag fix (d117ed6).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (fdd_kernel_rom.sv is generated by model/gen_kernel_rom.py) |
| tb/ | testbenches of both levels and the SRAM models |
| model/ | bit-exact reference model, kernel assembler, floating-point reference |
| tests/ | vectors in tests/cases/ (written by model/gen_cases.py and tests/gen_tile_cases.py), the tile replay at other register-file sizes, the scan shift simulation and the four-state check |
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
the tile vectors against their generator, the tile at 16 and 32 entries
with its bad case,
synthesis and placement of both levels with the flow checks, `signoff run
--early` on each level's placed database (the top's with the placed tile's
abstract and Liberty, `-D tile_views=build/fdd_tile`), the reset timing
check on the placed top with its bad case, and the floorplan check of both
levels.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from synthesis to GDS and views (the tile at 8 threads, the top at 12, as in the recorded runs), the scan-chain descriptions, `signoff run` whole on the tile beside the top's build and then on the top, and the own checks (scan shift, SLVT share, register-file read ports, hop, reset timing, flat timing, floorplan, four-state); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make views RUN=NAME` | hand-off views of both levels (Godwit-FDD hand-off views): GDS, LEF, Liberty at SS, TT and FF (one session each), netlists with and without physical-only cells, SPEF, integration SDC by mode and the scan-chain description, then the read-back check and runs/views_manifest.csv (`TILE_RUN` and `TOP_RUN` when the levels come from different runs) |
| `make views-check` | reads every view back in OpenROAD and KLayout and fails on a load error, a warning or a missing file |
| `make views-check-damaged` | runs the read-back check on a tile abstract and GDS cut short, and passes only if it fails on both |
| `make place-tile`, `make place-top` | each level through detailed placement |
| `make route-tile`, `make route-top` | each level through detailed routing |
| `make function-tile`, `make function-top` | the function checks of `signoff run` on one level |
| `make entries` | fdd_tile built in Verilator at 16 and at 32 entries, replaying the `tile_e16_*` and `tile_e32_*` vectors (verification notes, section Register-file sizes) |
| `make entries-bad` | the same replay at 16 entries on a copy of the RTL with lane B's write-enable bound moved past the last entry; passes only if the replay fails |
| `make tile-cases-current` | writes the tile vectors again and fails if a committed `tile_*` file differs, is missing or is extra |
| `make flat-timing` | the top with the tiles' netlists and SPEF expanded, in sta, at SS and FF in both modes |
| `make images-routed` | the routed pictures in doc/img |
| `make integration-figures` | every figure of the integration notes, one report a step under build/integration, read from the build and from what `make signoff` left (fails on a missing input) |
| `make tile-view-error` | setup slack at every tile input through the tile's view and in flat timing at SS, binned by the pin's slew (a report) |
| `make reset-timing` | every path from core_rst_n and cfg_rst_n, through the synchronizers' clear, timed from the pin's own clock for setup and hold, with no exception on a pin; on the routed top at SS a negative slack fails too (`make reset-timing-bad` must see it fail on untimed pins) |
| `make port-reference-hold` | port-path setup and hold at FF on the routed top, with the port budgets counted from the SS and from the FF reference register (a report) |

`make ... ECO_REROUTE=no` keeps the routed database in the ECO stage
whatever its hold misses, and goes on to the patch stage and the threshold swaps.
