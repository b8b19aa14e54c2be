Both levels by `make signoff` at commit a578bdb (runs tile_22 and top_27)
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit
a578bdb, started 01:45 UTC on 26 December 2026, tile at 8 threads, top at
12. The commit carries every correction found on run top_26 (scan stitch
behind each chain's last tile, slew and port-reference steps in the swap
stage, the SRAM leaf in the hold step, top synthesis with -nordff). The
build folder is outside the repository.

fdd_tile (run tile_22)
----------------------

Synthesis to views in 1 h 11 min. Every stage log from clock tree to
detailed route equals tile_21's but for run times, and the LEF, the three
Liberty views and the netlist are byte-identical to tile_21's.
``signoff run signoff/fdd_tile.toml --record`` whole: **SIGNOFF PASS**, 27
passed (goals included), and runs/signoff.csv kept every tile figure. The
own checks beside it passed (VT_SHARE PASS, RF_READ_PORTS PASS).

godwit_fdd (run top_27)
-----------------------

=====================================  ==========================================
stage (12 threads)                     result
=====================================  ==========================================
synthesis to placement (02:57-03:06)   28,427 cells placed, 53.7% utilization,
                                       setup +11.1 ps on placement parasitics;
                                       placement identical to the placed top
                                       of 5cdf983 (same logs at 8 threads)
clock tree (13 min)                    setup -33.9 ps, hold +14.0 ps (SS),
                                       +8.3 ps (FF); tile clock pins 19.3 to
                                       29.2 ps at SS
global route (22 min)                  setup +2.0 ps (SS), hold +10.3 ps (FF)
detailed route (29 min)                0 markers
ECO (30 min)                           hold -29.1 ps on first extraction,
                                       126 hold buffers, full reroute to 0
                                       markers; setup -35.6 ps, hold -11.4 ps
                                       (FF)
patch (32 min)                         two clock nets split, 8 scan inputs
                                       buffered, 7 hold buffers taken out, one
                                       slew buffer and six drivers sized up;
                                       routed afresh to 0 markers, no
                                       DRT-1231; setup -35.5 ps, hold -12.3 ps
swap stage (1 min)                     setup +2.9 ps (SS), hold -1.7 ps (FF),
                                       +4.2 ps (SS)
fill, GDS, views                       done at 05:18
=====================================  ==========================================

Figures in this table are the flow's own.

``signoff run signoff/godwit_fdd.toml -j 12 --record``, 05:18 to
06:09 UTC: **SIGNOFF FAIL**, 26 passed, failed structure and slack, goals
OPEN.

* FAIL structure: "6 nets with drivers that can fight ... scan_out[0],
  scan_out[1], ... and 1 more". The scan stitch of e66560d takes the port
  scan_out[c] off its net and hangs the top's run on that net, behind the
  tile. The net keeps the name scan_out[c], while the port gets the last
  flop's net, so a netlist written from the database drives scan_out[c]
  from both (``assign scan_out[0] = \scan_out[0]10619`` beside
  ``BUFx2_ASAP7_75t_R wire5994 (.A(net10400), .Y(scan_out[0]))``). The
  database itself has one driver on each net. The rtl, equiv and floorplan
  checks do not look at it, and the rtl,equiv trial on the placed top of
  5cdf983 ran without structure.
* FAIL slack: hold/func/FF and hold/shift/FF -1.746 ps,
  tile_rst_n[4] to the scan input of u_spine.tile_in_data[159], 2 of 13,653
  endpoints (the other is u_spine.tile_in_data[154]/SI at -0.78 ps). The
  swap stage had seen the same two and left them: the data path is five
  RVT hold buffers, the capture flop's SLVT view has the longer hold time
  here, and its leaf clock buffer was already SLVT. Before the patch
  stage's fresh route neither endpoint was under 3 ps.
* OPEN goals: the knot interval, 11,229 cycles against 160.
* PASS: lock, design, bench (15 of 15), size, coverage, equiv (6 of 6),
  gatesim (22 of 22), rtl (7 of 7; 78 of 20,007 compare points rest on
  20,000 random cycles, as the check notes), mutants, grid, power, crossings,
  lvs, drc (337 of 1,682 windows), parasitics, electrical (13 of 13),
  corners, macros, placement, clocks (16 of 16), constrained, exceptions,
  sdc, ir, routing and levels.

Figures it wrote to runs/signoff.csv: setup_slack_ns 0.002868,
hold_slack_ns -0.001746, power 182.3 mW, 26,227 cells at synthesis, cell
area 5,402.8 um2, wire length 561,931 um, 27,754 timed endpoints.

Corrections, each at its cause (commit 099603c)
-----------------------------------------------

* Scan stitch: the port's old net is renamed scan_chainC_tile_out when the
  port leaves it. On a copy of this build's final database with those six
  nets renamed by hand, ``signoff run --only structure`` passed 6 of 6.
* Swap stage: where the hold passes leave a miss, a clock buffer or clock
  gate above the capture leaf gets a faster flavour, under the capture
  leaf's keep rules and, at the top, the port-register limit. The tile
  ends its passes with no miss, so the step does not reach it. Probes on
  this build's patched database, one cell at a time:

  ==================================  =========  ============  ============
  swap                                setup, ps  d159 SI, ps   d154 SI, ps
  ==================================  =========  ============  ============
  none (as built)                     +2.87      -1.75         -0.78
  capture flop d159 LVT to SLVT       +2.87      -3.27         -0.79
  clkbuf_0__23766_ LVT to SLVT        +2.87      -0.62         +0.34
  spine clock gate _44353_ RVT to LVT +2.87      +2.15         +3.11
  launch leaf 122 LVT to RVT          +2.87      +1.83         +2.80
  ==================================  =========  ============  ============

  The changed swap stage, run on this build's patched database, took
  clkbuf_0__23766_, _44353_ and delaybuf_43_core_clk to SLVT and ended at
  setup +2.9 ps (SS), hold +1.2 ps (FF). With fill from the same commit and
  the six nets renamed as above, ``signoff run --only
  slack,clocks,electrical,structure,corners,parasitics -j 4`` passed
  6 of 6: slack 42 of 42 with setup +2.868 ps and hold +1.163 ps, clocks 16
  of 16, electrical 13 of 13, structure 6 of 6. We then streamed its GDS
  again and ran ``signoff run signoff/godwit_fdd.toml -j 10 --record``
  whole in a checkout of 099603c, with its own output folder and figures
  file (06:10 to 07:05 UTC): **SIGNOFF OPEN**, 28 passed, goals open on
  the knot interval alone. Its figures equal top_27's but for hold
  (+1.163 ps). This database is not a clean build, and flat timing on it
  would still miss the broadcast path below, since the three swaps are on
  the spine's capture clock and not on that path (not run).

Neither correction has run in a build from placement on. The stitch change
alters net names from placement, so the next build is a new draw from
there, and the next `make signoff` at one commit is that build.

Own checks
----------

The make stopped after the failed sign-off, so we ran its last line by
hand in the same checkout (``make -k THREADS=4 FLAT_THREADS=4 scan-top
vt-top hop-top flat-timing check-floorplan xcheck``):

==================  =========  ==============================================
check               result     figure
==================  =========  ==============================================
SLVT share          PASS       6.12% (at most 25%)
hop                 PASS       5 cycles, tile_5 to tile_6, 509.3 um
floorplan           PASS       both levels
four-state          PASS       XCHECK PASS
scan shift          FAIL       Verilator stops on MULTIDRIVEN scan_out[0]
                               to [5], the structure fault
flat timing         FAIL       func SS setup -4.2 ps, FF hold -1.7 ps (the two
                               scan inputs); shift SS +36.0 ps, FF -1.7 ps
==================  =========  ==============================================

The flat setup miss is u_spine.broadcast_data[23] to
tile_11/broadcast_q[23]. The spine drives the broadcast bus through four
placement buffers and a BUFx16f, and the bit reaches tile_11's pin with
116 ps of slew. Timed through the tile's SS view, as sign-off does, the
same path has +38.45 ps, and +11.45 ps with the flow's extra 27 ps of
setup uncertainty on the tile clock pins (flow/godwit_fdd/margins.tcl).
The view is 42.7 ps more generous than the expanded tile here, where run
top_15 measured 26.7 ps and set the margin from it. Each of the 12 output
buffers of the scan_out ports also shows as partly unannotated, since the
written netlist merges the port with the internal net of the same name.
No correction for the flat miss is in the flow yet.

``make tile-view-error`` on this build compared the setup slack at all
1,488 tile inputs, timed through the tile's SS view and in flat timing at
SS (func mode). The view's error grows with the slew at the tile pin:

=================  =====  =================  ================
slew at pin, ps    pins   median error, ps   worst error, ps
=================  =====  =================  ================
0 to 40            881    18.2               26.0
40 to 60           169    23.1               31.2
60 to 80           129    30.9               37.8
80 to 100          108    28.5               41.9
100 to 200         167    32.9               56.3
200 to 400         34     58.1               71.7
=================  =====  =================  ================

The flow's 27 ps covers the sharp pins only. The ten tightest pins in flat
timing are all on tile_11, nine of them broadcast_data bits that arrive
with 77 to 129 ps of slew at the far end of the broadcast bus
(broadcast_data[13]: +49.3 ps by the view, +6.8 ps flat). The report
stops on a table line it cannot read or on a pin that only one session
lists; both were tried on a cut copy of the view table.

Port-path slack at FF
---------------------

``make port-reference-hold`` on this build (func mode): the register
nearest the SS mean, u_sequencer.tile_op[632], and the one nearest the FF
mean, u_sequencer.tile_op[602], lie 0.1 ps apart at FF (369.3 against
369.2 ps); for cfg_clk 0.4 ps. Worst port-path hold at FF is +9.09 ps from
the SS reference and +8.96 ps from the FF one (solver_in_valid into
u_stream_in.beat_first_row), output hold +43.45 and +43.13 ps.

What went unchecked
-------------------

* ``make views`` was not run on this build: its top netlist has the
  structure fault, so no view of it goes to integration.
* Routing was not run twice, so whether the top's routing repeats is still
  open.
