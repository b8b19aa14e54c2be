Denser M8 grid and port-register clocks at the top (run top_15)
===============================================================

Why
---

Run top_14 left three groups of misses at the top: static IR drop (VDD
2.78%, VSS 4.57% against 1.6%), clock port skew (65.6 ps at SS against
44.4 ps) and clock slew on one pin (138.8 ps against 60 ps), and 0.5 ps of
hold on one scan path after an ECO stage without its reroute.

IR drop. Sign-off's voltage files for top_14 showed the whole VSS net some
6 mV worse than VDD. The bump script had put each VSS bump 17.5 um along its
M9 strap from the nearest VSS M8 strap, while the VDD bumps sat next to
theirs, so every VSS bump fed its M8 over 17.5 um of 1.6 um M9. On top of
that each net had one M8 strap every 35 um, and current ran up to 17.5 um
along the 0.544 um M7 straps, which is worst over the SRAM bank at about
4 W/mm2. We redrew M8 at 2.0 um (the layer's widest) every 8.75 um per net,
VDD 1.5 um above the core and VSS 4.375 um above each VDD strap, and the
bump script now puts each bump on the centre of the nearest M8 strap of its
own net (commit a6755f0).

Before building, we checked the grid with a probe of our own, not a
sign-off figure: OpenROAD's analyze_power_grid on copies of top_14's routed
database, with the cell powers of sign-off's power check on top_14, the
kit's layer resistances and the bump points as sources. On the database as
built it gave exactly sign-off's 32.0 mV (4.57%) on VSS.

==========================================  =========  =========
grid (probe on top_14's database)           VDD        VSS
==========================================  =========  =========
as built, M8 every 35 um (sign-off)         19.5 mV    32.0 mV
as built, bumps on same-net M8 centres      -          17.7 mV
M8 1.6 um every 8.75 um, bumps on M8        9.58 mV    7.35 mV
M8 2.0 um every 8.75 um, VDD 1.5 um up      8.85 mV    6.69 mV
==========================================  =========  =========

Clocks. The tree builder left u_spine.tile_in_valid[5] on the level-4 net
clknet_4_15_0_core_clk_regs, about 150 um of wire from its BUFx12, and
balanced each clock gate as one sink, so the port registers spread from
501 ps to 618 ps around a mean of 567 ps at SS. A new step after the tree
(flow/godwit_fdd/cts.tcl) moves registers on trunk nets to their nearest
leaf, puts BUFx2 chains in front of early port registers (by gate where the
gate clocks mostly port registers) and moves late port registers to a leaf
nearby whose registers come nearest the mean. The floorplan document
describes the step.

Hold. The ECO stage ran with its reroute this time (ECO_REROUTE not set).

Build
-----

The tile was not rebuilt: its inputs did not change, and the clock tree
stage, whose script gained a hook for the level's own steps, gave a
byte-identical tile database when run again from the tile's placement. The
top was built from its grid stage with ``make THREADS=12 bumps``, which
wrote the new bump array (committed), then ``make THREADS=12 route-top`` and
``make THREADS=12 gds-top views-top``. Placement came out as in run top_14
(31,446 cells, 53.9%, WNS +11.4 ps), since no M8 shape touches it.

=======================  ===========  ===========  ===================================
stage                    setup SS     hold FF      note
=======================  ===========  ===========  ===================================
detailed placement       +11.4 ps     -            31,446 cells, 53.9%
clock tree               +8.2 ps      +8.4 ps      port registers within 34.9 ps of
                                                   the mean at SS (placement RC)
global route (estimate)  -7.4 ps      +2.8 ps      no overflow (top_14: -32.3, -2.9)
extracted, after route   -42.5 ps     -11.1 ps     0 slew misses
ECO with reroute         -40.0 ps     -7.4 ps      98 nets changed, 0 markers
threshold swaps          +2.1 ps      -3.6 ps      144 setup and 36 hold swaps
=======================  ===========  ===========  ===================================

After the tree the step moved u_spine.tile_in_valid[5] 28.6 um to
clkbuf_leaf_118_core_clk_regs, put two BUFx2 in front of the stream input
gate _50685_ (129 port registers from 562 to 601 ps against a mean of
607 ps at SS with placement parasitics) and two in front of
u_csr_block.access_wdata[3] (564 to 605 ps), and moved five stream control
registers to other leaves (642-652 ps down to 629-638 ps). u_west_reset
.sync_n stayed at 642 ps with no nearer leaf within 60 um. The global route
stage took 1,546 hold leftover buffers and 471 at the SRAM inputs. Detailed
routing took 36 minutes (16,963 markers after the first pass, then 4,099,
3,360, 149 and 0). The ECO found -11.1 ps of hold at FF and rerouted the
block (another 40 minutes). The hold miss that is left after the swaps is
one scan input, u_spine.tile_in_data[128] to u_spine.tile_in_valid[4], whose
clocks are 80 ps apart at FF (the capture leaf clkbuf_leaf_115 alone takes
49 ps); no stage adds hold buffers after the ECO's reroute.

On the routed database the probe above gave 8.66 mV (1.24%) on VDD and
6.63 mV (0.95%) on VSS. A timing probe on the views' SPEF put the port
registers at 540 to 600 ps at SS.

Sign-off
--------

``signoff run signoff/godwit_fdd.toml -j 12 --record`` (about 60 min)::

    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  slack        40 of 42 items passed
          fail hold/func/FF: -0.003565 ns, u_spine.tile_in_data[128] to
               u_spine.tile_in_valid[4] SI; 1 of 13673 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN godwit_fdd (not signed off): 26 passed; open: slack,
          levels, goals

=================================  ==================  ==================
figure                             top_14              top_15
=================================  ==================  ==================
IR drop VDD                        2.78% (19.5 mV)     1.24% (8.67 mV)
IR drop VSS                        4.57% (32.0 mV)     0.95% (6.64 mV)
port skew core_clk, SS             65.6 ps, 99 over    35.2 ps, 0 over
port skew core_clk, TT             48.8 ps, 1 over     30.8 ps, 0 over
clock slew, TT                     138.8 ps            37.8 ps
setup SS                           +2.1 ps             +2.1 ps
hold FF                            -0.5 ps             -3.6 ps
power (workload, TT)               183.6 mW            183.6 mW
=================================  ==================  ==================

The worst VDD point is the clock buffer of u_ii1's SRAM clock at the top
edge of the channel between the SRAM columns, as the probe had it. The
worst port register is now u_stream_out.solver_out_last at 600 ps against
a mean of 564 ps at SS. levels is open on the tile's own OPEN verdict (run
tile_16, not run again) and goals on the knot interval. runs/signoff.csv
holds this run's figures.

Own checks
----------

Scan shift PASS on all 8 chains, SLVT share 6.96% PASS, hop 5 cycles PASS
(tile_5 to tile_6, 509 um), floorplan PASS. Flat timing FAIL:

=======  ==========  ===========  ===============================================
session  setup WNS   hold WNS     worst paths
=======  ==========  ===========  ===============================================
func SS  -24.5 ps    -6.6 ps      u_spine.broadcast_data[16] to
                                  tile_11/broadcast_q[16]; solver_out_ready to
                                  u_stream_out.out_valid
func FF  +162.8 ps   -14.9 ps     solver_out_ready to u_stream_out.out_valid,
                                  skid_valid and solver_out_last; the scan path
                                  above (-4.2 ps)
shift    +60.5 ps    -6.6/-14.9   as in func, and tile_rst_n[0]/D unconstrained
=======  ==========  ===========  ===============================================

The flat setup miss on the broadcast bus was -15.3 ps in top_14. The
tiles' Liberty views come from write_timing_model, which leaves
set_timing_derate out of the arcs it writes (OpenROAD bug 4359,
"write_timing_model doesn't consider set_timing_derate"), so a tile's internal
input paths and clock carry no OCV in the hierarchical analysis. About 5% of
the tile's internal delay and clock latency is the size of the gap between
the two analyses, but we have not measured it path by path. The flat hold
misses are at the three stream control registers that the tree step moved
to other leaves. The port delays count from the register nearest the
mean arrival of all registers, and in the flat netlist that mean includes
the tiles' registers. The flat session at FF takes
tile_3/spine_out_data[4] as the reference (306.8 ps), while sign-off's mean
at FF is 349.6 ps, so the flat input budgets start 42.8 ps earlier than in
the hierarchical analysis. The flat check needs the hierarchical reference
before its port figures mean anything; it has not been changed.
The unconstrained endpoint in shift is tile_rst_n[0]/D, whose only path in
shift starts at core_rst_n, a port with no input delay and a 888 ps
set_max_delay (+699 ps on top_14 in our own report of that path), which
check_setup still lists.

Not done
--------

No stage adds hold buffers after the ECO's reroute, so the last -3.6 ps
stays. A timing probe on the ECO database (OpenSTA at FF and SS with the
ECO's SPEF, not sign-off) shows a fix without rerouting: with the capture
leaf clkbuf_leaf_115_core_clk_regs swapped to SLVT the path comes to
-0.11 ps, and with the capture flop u_spine.tile_in_valid[4] swapped to LVT
as well to +2.14 ps, the worst hold at FF to +1.02 ps, and setup at SS stays
+2.12 ps. Both are swaps of the same footprint. They are not in the flow
yet; TT hold was not looked at. The tile was not rebuilt, and its three misses stand. `make signoff`
was not run as one command; its steps were run one by one on the build
folder, the tile's from the previous session.
