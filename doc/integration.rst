Godwit-FDD integration notes
============================

godwit_fdd is a hard block of 574.56 x 289.44 um on ASAP7 with one supply
pair (VDD and VSS). Setup is timed at SS (0.63 V, 100 C) and hold at SS, TT
and FF, all with 5% OCV. The solver feeds it knot records on a 128-bit
stream at its west edge and takes the acceleration Jacobians back on a
second stream beside the first, and core_rst_n enters among the two
streams' handshakes. The register port, both clocks, cfg_rst_n and the scan
ports enter through a 10.2 um stretch of the south edge. Inside, twelve
fdd_tile instances stand in two rows around a
horizontal spine band, and the eight SRAM macros sit at the west end. What
the block does, and what is seen at its ports and registers, is in the
Godwit-FDD specification and the Godwit-FDD interface description. The
floorplan is derived in the Godwit-FDD floorplan and constraints document.

Every table below names the run that it comes from. The tile figures are
from run tile_20, which ``make signoff`` built from a clean checkout at
commit 488a79d. Its DEF, LEF, Liberty views and netlist are byte-identical
to those of run tile_19, and its sign-off says SIGNOFF PASS. The top
figures are from run top_22, and top_22 is not a clean build. Its database
up to the patch stage is that of run top_20 (a clean checkout at commit
e5bb026), and only the threshold-swap stage, fill, views and GDS were run
again with the flow of commit 488a79d. Sign-off of top_22 says SIGNOFF OPEN.
Every check passes except goals, which stays open on the knot interval, so
the block is not signed off. The clean build at commit a578bdb (runs
tile_22 and top_27) signed off the tile again, but its top failed
sign-off's structure and slack checks (run record top_27), so its figures
do not replace top_22's here. Run top_29 reached SIGNOFF OPEN on the
knot-interval goal alone, but its build was resumed after a stop and
finished with stages added on the way (run record top_29), and
``make integration-figures`` was not run on it, so its figures appear only
where a table names it. The first single-commit clean build whose top
reaches sign-off will replace them, and ``make integration-figures``
writes every figure of this document from such a build.

Outline and views
-----------------

The block is placed as delivered, with its origin at the lower-left corner
of the die. The core is 570.24 x 285.12 um, 2.16 um inside the die on every
side. ``make views`` writes the hand-off views of both levels, and those
of godwit_fdd are:

=====================  ==============================================================
view                   godwit_fdd contents
=====================  ==============================================================
LEF                    outline, 363 signal pins, VDD and VSS straps on M9, and one
                       obstruction on M1 to M9 from the die's lower-left corner to
                       the core's upper-right corner (572.40, 287.30 um)
Liberty SS, TT, FF     one timing model per corner, each written in a session of its
                       own, with no driving cell on the ports
netlist, SPEF          the routed top with its twelve tile instances
GDS                    the top with the tiles' layout merged in
scan chains            every chain, stage by stage (see Scan test)
SDC                    func and shift, as sign-off reads them
=====================  ==============================================================

The obstruction also covers the keep-out, so the chip cannot place anything
there without opening it in the abstract (see Keep-out). The kit has no
layout for the two SRAM macros, so their cells are empty in the GDS, and
sign-off's DRC and LVS took them as their LEF pins.

Pins
----

All signal pins are 0.024 x 0.084 um, at least 0.096 um apart (two tracks).
Positions are pin centres in block coordinates from the LEF of run top_22.

===============================================  =====  ======  =====  =========================
ports                                            pins   edge    layer  span (um)
===============================================  =====  ======  =====  =========================
solver_in_valid, solver_in_ready,                131    west    M4     y = 141.756 to 154.236
solver_in_last, solver_in_data[127:0]
solver_out_valid, solver_out_ready,              131    west    M4     y = 129.180 to 141.660
solver_out_last, solver_out_data[127:0]
csr_req, csr_ack, csr_we, csr_addr[11:0],        79     south   M5     x = 335.964 to 344.508
csr_wdata[31:0], csr_rdata[31:0]
core_clk, cfg_clk, core_rst_n, cfg_rst_n         4      south   M5     x = 338.556 to 344.700
scan_mode, scan_en, scan_in[7:0], scan_out[7:0]  18     south   M5     x = 336.252 to 346.140
VDD                                              16     top     M9     x = 12.56 + 35k, k = 0 to 15
VSS                                              17     top     M9     x = 9.36 + 35k, k = 0 to 16
===============================================  =====  ======  =====  =========================

The south pins sit in the channel between tile_8 and tile_9, and the order
within each edge is the pin placer's, which the LEF gives bit by bit. The
supply straps are 1.6 um wide and run from y = 2.151 to 287.289 um.

Signals route on M1 to M7 inside the block. M8 and M9 carry only power
(run top_22 has 4,379 um of signal wire on M7 and none above).

Clocks
------

=========  =========  =========  =======  ===========================================
clock      port       func       shift    domain
=========  =========  =========  =======  ===========================================
core_clk   core_clk   0.888 ns   10 ns    everything except the cfg side of the
                                          register port
cfg_clk    cfg_clk    5.0 ns     10 ns    the cfg side of the register port
=========  =========  =========  =======  ===========================================

The clocks are asynchronous to each other. Neither is divided or generated
inside the block, and the only crossing is the register port (Godwit-FDD
specification, section Clocks, resets and modes). The SDC drives both clock
pins from a BUFx2_ASAP7_75t_L, like every other input, so the chip's clock
should reach the pins with an edge no slower than that cell gives. The pins
load the clock with 6.2 fF (core_clk) and 3.6 fF (cfg_clk) in the SS view.

The register port is a four-phase handshake with held data and two-stage
synchronizers, so the block works with either clock at its rated period or
slower, in any ratio. Timing is signed off only at 0.888 ns and 5.0 ns in
func and at 10 ns in shift. The streams and the engine need only core_clk,
so the chip may stop cfg_clk while no register access is in progress (from
csr_req rising until csr_ack has fallen) and cfg_rst_n is high.

Insertion delay in run top_22, counted from the clock edge at the input of
the SDC's BUFx2 driver on the pin, so it includes that driver and the pin's
wire. Each sink is taken midway between its early and late arrival, as
sign-off measures it. The tile registers are the tile's clock pin plus the
tile's own mean insertion from its Liberty view, not a register-by-register
figure.

=========================  =====  ======================  ======================  ======================
sinks                      count  SS mean (range), ps     TT mean (range), ps     FF mean (range), ps
=========================  =====  ======================  ======================  ======================
core_clk, top registers    5,565  563.1 (486.3 to 650.8)  426.4 (370.8 to 501.8)  349.2 (305.6 to 417.8)
core_clk, tile clock pins  12     292.9 (268.2 to 315.6)  229.9 (212.6 to 243.2)  195.0 (181.7 to 211.2)
core_clk, tile registers   12     502.1 (477.4 to 524.8)  386.0 (368.7 to 399.3)  320.9 (307.7 to 337.1)
core_clk, fakeram_256x64   4      682.6 (679.5 to 685.3)  527.6 (524.7 to 530.1)  440.0 (437.3 to 442.5)
core_clk, fakeram_256x128  4      658.8 (652.6 to 665.0)  507.0 (502.7 to 511.4)  421.5 (418.2 to 424.8)
cfg_clk, registers         83     137.9 (134.6 to 140.6)  101.1 (99.7 to 102.3)   80.3 (79.3 to 81.9)
=========================  =====  ======================  ======================  ======================

The means of the top's registers on both clocks are sign-off's figures.
The rest come from
``scripts/report_clock_tree.tcl`` run on top_22's final database and SPEF
with the func SDC. The SRAM clock pins arrive later than the registers
because each SRAM has a buffer of its own at its pin, clocked with its
wrapper's registers. The port registers are within 38.2 ps of the core_clk
mean at SS (32.2 ps at TT, 30.2 ps at FF) against sign-off's 44.4 ps, and
within 3.2 ps of the cfg_clk mean.

The top's Liberty views give core_clk a clock-tree path of 243.0 ps (min)
to 670.4 ps (max) at SS, 196.0 to 521.8 ps at TT and 170.0 to 437.6 ps at
FF, and cfg_clk 116.3 to 127.3 ps at SS, 87.2 to 93.2 ps at TT and 69.7 to
74.7 ps at FF (rising edge). That range is wider than the top registers'.
The chip's tree should be balanced against the registers' mean, because the
port budgets count from it.

Resets
------

Each domain has an active-low reset. fdd_reset_sync asserts it at once,
through the asynchronous clear of its two DFFASRHQNx1 stages, and releases it
two or three edges of the domain's clock after the pin rises. The removal
checks at the synchronizers are left out of the func SDC, so which edge
takes the release is not timed. Functional flops then take it
synchronously. The tiles get core_rst_n through one more register stage at
the top, so a core reset reaches every tile register at the second edge
after the pin falls. A copy of the core synchronizer at the west edge also
pulls solver_in_ready and solver_out_valid low in the cycle in which
core_rst_n falls, so no beat moves on either stream at the next edge.

===========  ====================  ================================================
reset        minimum low time      what must clear in that time
===========  ====================  ================================================
core_rst_n   8 core_clk cycles     two synchronizer edges, the tile reset
                                   register, and the sequencer, spine and tile
                                   pipelines under synchronous reset, with margin
cfg_rst_n    4 cfg_clk cycles      two synchronizer edges and the cfg side of
                                   the handshake
===========  ====================  ================================================

At power-up both resets must be asserted, and cfg_rst_n must be low for at
least its minimum length before core_rst_n is released. The core side of
the register port takes its idle state from the cfg side's request, and it
would perform a request left high by power-up. After that the resets may be
asserted alone or together, in either order, and released in either order.
After a core reset CONTROL.ENABLE is 0, and no knot record is taken until
software sets it.

The reset pins are timed inputs of their own clocks. The chip must drive
core_rst_n from a register on core_clk and cfg_rst_n from a register on
cfg_clk, or otherwise change each within its budget in the table under Port
budgets, at its fall and at its rise. A reset source that is not timed to
the clock, such as a power-on detector, has to be synchronized on the chip
first. Because assertion passes the synchronizers' clear at once, static
timing follows each pin through that clear:

* to solver_in_ready and solver_out_valid, against their output budget
* to the enables of the registers without reset (cross_rdata and cross_ack
  in the core, cross_we, cross_addr and cross_wdata on the cfg side)
* to the tile reset registers and every register under the domain's
  synchronous reset, cross_req among them
* to the clear pins of the synchronizers, for recovery

Timing through a clear pin needs the timer's preset and clear arcs, which
OpenSTA leaves off by default. The func SDC and its integration copy
therefore set ``sta_preset_clear_arcs_enabled``, and another timer needs
its own equivalent setting.

A reset of one domain alone, in the Godwit-FDD interface description,
section Where requests meet:

* core_rst_n alone returns every register of the map to its reset value,
  and the sequencer, both streams and the tiles to idle. SRAM contents and
  the data registers of the tiles and the top have no reset and keep their
  values. Stream beats in flight are lost. A register-port access is not
  acknowledged until the reset has ended and is then performed on the
  reset values. A read that was acknowledged across the reset returns the
  value read before it, because the core side's read-data register has no
  reset. The cfg side is not reset.
* cfg_rst_n alone returns the handshake to idle, holds csr_ack low and
  clears csr_rdata to zero. An access that the core side has already
  started completes there, and its acknowledge is dropped. Core state and
  the streams are untouched.

With scan_mode high each reset synchronizer passes its pin straight through,
so the resets act at once (see Scan test).

Port budgets
------------

Every port delay counts from the mean clock arrival at the top's own
registers at the corner being timed. The tiles' and SRAMs' registers are
not counted. In run top_22 that mean is 563.1 ps after the core_clk edge at
SS (table above). The SDC takes the register nearest the mean as the
reference pin of its input and output delays (``at_mean_arrival`` from the
sign-off package), and the views stage writes that register for each corner
(u_sequencer.tile_op[303] for core_clk at SS). For the chip this means that
the solver's registers should be clocked at the latency of our registers'
mean, and the 400 ps outside cover the solver's clock-to-output and the
wire (inputs), or the wire and the solver's setup (outputs). Setup
uncertainty is 27 ps and hold uncertainty 8 ps on every path, port paths
included.

Budgets in func mode, with the worst slack of each group from OpenSTA on
run top_22's final database and SPEF, one corner a session, with the SDC as
sign-off reads it:

.. list-table::
   :header-rows: 1
   :widths: 27 9 13 11 20 20

   * - ports
     - clock
     - outside (max, min)
     - driver or load
     - setup at SS (ps)
     - hold at FF (ps)
   * - solver_in_valid, solver_in_data, solver_in_last, solver_out_ready
     - core_clk
     - 400 ps, 0 ps
     - BUFx2
     - +24.1, solver_out_ready to u_stream_out.knot_done
     - +13.6, solver_in_valid to u_stream_in.beat_first_row
   * - solver_in_ready, solver_out_valid, solver_out_data, solver_out_last
     - core_clk
     - 400 ps, 0 ps
     - 5 fF
     - +57.3, u_west_reset.sync_n to solver_out_valid
     - +95.5, solver_out_data[87]
   * - csr_req, csr_we, csr_addr, csr_wdata
     - cfg_clk
     - 2.5 ns, 0 ns
     - BUFx2
     - +2,201.8
     - +18.0, csr_addr[1] to u_csr_port.cross_addr[1]
   * - csr_ack, csr_rdata
     - cfg_clk
     - 2.5 ns, 0 ns
     - 10 fF
     - +2,279.2
     - +68.5, csr_rdata[24]
   * - scan_in, scan_out
     - core_clk (chains 0 to 6), cfg_clk (chain 7)
     - 100 ps (core_clk) or 2.5 ns (cfg_clk), 0 ps
     - BUFx2, 5 fF
     - +307.6 in (scan_in[0] to tile_0), +350.1 out
     - +16.0 in (scan_in[7]), +43.0 out (scan_out[6])
   * - core_rst_n
     - core_clk
     - 100 ps, 0 ps
     - BUFx2
     - not timed in run top_22
     - not timed in run top_22
   * - cfg_rst_n
     - cfg_clk
     - 2.5 ns, 0 ns
     - BUFx2
     - not timed in run top_22
     - not timed in run top_22

The scan ports do not toggle in func, so the SDC leaves them only 100 ps
outside (on core_clk) and gives the rest of the cycle to chain 0, which
runs about 420 um from the south pins to tile_0. The solver inputs keep only 13.6 ps of hold at FF against a minimum
input delay of 0 ps, so the solver's data must not change before our
reference register's clock edge. In shift mode every data and scan port has
2 ns outside at 10 ns.

The tiles' own ports are registered on both sides and give the top 700 ps
of each cycle (Godwit-FDD floorplan and constraints, section Port budgets).
They concern the top only.

Power
-----

The grid of run top_22, drawn by ``flow/godwit_fdd/pdn.tcl``:

=======  ===========  ===========  ==============================================
layer    width (um)   pitch (um)   role
=======  ===========  ===========  ==============================================
M1, M2   0.018        0.54         rails of the standard-cell rows
M5       0.12         5.4          cell straps (2.16 over the SRAMs, so every
                                   M4 supply stripe of a macro gets a via stack)
M6       0.288        5.4          cell straps and the tiles' supply pins
M7       0.544        10.8         over the whole core, joins the tiles' M6 pins
M8       2.0          8.75         each net, VDD and VSS 4.375 um apart
M9       1.6          35           each net, the block's supply pins
=======  ===========  ===========  ==============================================

Bumps. The IR analysis takes the supply as ideal at 264 points on M9, which
``signoff/godwit_fdd.bumps.toml`` lists: 128 VDD points at the centre of
every VDD strap at y = 12.41 + 35j um, and 136 VSS points at the centre of
every VSS strap at y = 25.535 + 35j um (j = 0 to 7). Each rail therefore
has a bump every 35 um in both directions. The chip's bump array must feed
the block at these points, or at least as densely. With other bump
positions the IR analysis must be run again with the chip's points.

IR drop. The specification's 2% of the supply (0.7 V in the analysis)
counts from the bumps and is shared between the levels, because their
drops add: 0.4% inside a tile and 1.6% at the top. The drop in the package
and bumps is the chip's.

============  =====  ======================================  ====================  ========
level         share  VDD                                     VSS                   run
============  =====  ======================================  ====================  ========
fdd_tile      0.4%   0.32% (2.24 mV)                         0.32% (2.21 mV)       tile_20
godwit_fdd    1.6%   1.23% (8.64 mV, at the clock buffer     0.95% (6.64 mV, at    top_22
                     of u_ii1's macro, 61.45, 282.69 um)     u_lt0's macro)
============  =====  ======================================  ====================  ========

The tile's figure takes its 17 M6 supply pins of each net as ideal. Added to
the top's worst VDD drop, it gives at most 1.55%. Both figures are static
and rest on the stated SRAM powers, so they are estimates.

Power at the workload. Sign-off's power check on run top_22 at TT in func
mode, with the activity of the top testbench's workload run (a 12-joint
chain, 69.8 us of core time, 12,836 nJ):

=================================================  ===========
part                                               power (mW)
=================================================  ===========
top cells (clock 4.6, sequential 2.6,              13.6
combinational 6.5)
twelve tiles, each at the 9.41 mW of the tile's    113.0
own bench run
eight SRAMs, the remainder of the macro power      57.3
total                                              183.9
=================================================  ===========

The activity comes from a simulation without cell delays, so glitch power
is left out. The tiles count with the activity of the tile bench, not with
their activity in the workload. The SRAM share rests on the macros' Liberty
and on the 3 mW and 5 mW stated for IR analysis, so it is an estimate, and
so is the total. The workload runs at the measured knot interval of 19,317
cycles (see Open items), not at the target of 160.

Keep-out
--------

The chip's process monitor and thermal sensor get a 25 x 25 um area at
x = 406.32 to 431.32 um and y = 132.22 to 157.22 um, in the spine band
over the channel between the fourth and fifth tile columns. A placement
blockage keeps cells out, and routing obstructions keep wires and supply
straps out on M1 to M7. In run top_22's final DEF no cell and no signal
shape lies there. Three M8 straps of each net, one M9 VSS strap
(x = 429.36 to 430.96 um) and that strap's three M8 to M9 via arrays cross
it.

The block's LEF obstruction covers the keep-out on every layer, so the chip
has to cut it out of the abstract, or treat the monitor as an overlapping
cell, before placing it.

How the tile views build the top
--------------------------------

The tile is hardened once and the top reads it as a macro. CI builds the
top through placement on the placed tile's abstract (LEF, and one Liberty
view per corner with placement parasitics), which has the same outline and
pins as the routed one. ``make signoff`` builds the top on the routed
tile's views of run tile_20:

=====================  ================================================================
tile view              use at the top
=====================  ================================================================
LEF                    placement, routing and the grid. M1 to M6 obstructed, 166
                       signal pins on M5 along the south edge, supply pins on M6
Liberty SS, TT, FF     setup repair at SS, hold repair at SS and FF, threshold
                       swaps at all three corners, and sign-off's timing, which
                       times the top on these views rather than flat
netlist, SPEF          flat timing of the top with every tile expanded, at SS and
                       FF in both modes
GDS                    merged into the top's GDS when it is streamed
sign-off report        sign-off's levels check requires the tile's own PASS
=====================  ================================================================

The tile's pins are 0.384 um apart on the edge that faces the band. The
north row is placed upright and the south row mirrored (MX), so every tile
meets the band with the same order from west to east:

=============================================  ==================
ports                                          x in the tile (um)
=============================================  ==================
``op_a_*`` (22 pins)                           1.596 to 9.660
``op_b_*`` (22 pins)                           10.044 to 18.108
op_out_addr, op_out_sel, op_in_addr,           18.492 to 23.484
op_in_wr, op_clear_status
spine_in_data, spine_in_valid                  23.868 to 36.156
core_clk, core_rst_n                           36.540, 36.924
broadcast_data, broadcast_valid                37.308 to 49.596
spine_out_data, spine_out_valid                49.980 to 62.268
status_sat, status_write_clash                 62.652 to 63.420
scan_en, scan_in, scan_out                     63.804 to 65.340
=============================================  ==================

The views are written by ``write_timing_model``, and two of their limits
matter. The setup arcs carry no OCV derate inside the tile, and the
clock-to-output arcs are tables of output load only, as if the tile's clock
pin saw a sharp edge. The flow covers the first with 27 ps of extra setup
uncertainty on the tiles' clock pins, and the second with a late derate on
each tile in the top's swap stage, scaled from the one tile that was
measured (tile_11, 18.7 ps at 115.5 ps of clock slew). Neither margin is in
the SDC, so sign-off and the hand-off views do not see them. Flat timing is
the check of both, and on run top_22 it passes in all four sessions:

=========  ==========  =========
session    setup (ps)  hold (ps)
=========  ==========  =========
func, SS   +2.0        +0.6
func, FF   +173.4      +0.7
shift, SS  +78.3       +0.6
shift, FF  +391.6      +0.7
=========  ==========  =========

The top's own views are made the same way and have the same limits. We
therefore recommend that the chip be timed with godwit_fdd expanded from
its netlist and SPEF, and its tiles from theirs, as our flat timing does.

Scan test
---------

In shift, scan_mode and scan_en are high and both clocks run at 100 MHz
from their own pins. Every scan flop is an SDFH with only a QN output, so
each stage inverts. The clock gates take their test enable from scan_en, so
every gated clock runs while the chains shift. The reset synchronizers use
flops with an asynchronous clear, have no scan twin and stay out of the
chains. With scan_mode high they pass core_rst_n and cfg_rst_n straight
through, so the tester can set the functional resets. It holds both resets
high while the chains shift. In shift, core_rst_n also reaches
solver_in_ready and solver_out_valid without a register, so the tester
changes a reset in one shift cycle and strobes those outputs in a later one.
The shift SDC is the only test-mode SDC. Capture has no mode of its own.

Chains of run top_22 (the top's chain description) and tile_20:

=======  ==========================  ========  ======  ============  =================
chain    contents                    clock     stages  scan_out      ports
                                                       polarity
=======  ==========================  ========  ======  ============  =================
0 to 5   chain c: chains 0 and 1 of  core_clk  3,408   as shifted    scan_in[c],
         tile 2c, then of tile 2c+1                    in            scan_out[c]
6        top flops on core_clk       core_clk  5,563   inverted      scan_in[6],
                                                                     scan_out[6]
7        top flops on cfg_clk        cfg_clk   81      inverted      scan_in[7],
                                                                     scan_out[7]
=======  ==========================  ========  ======  ============  =================

Each tile has two chains of 852 stages (west and east halves). The eight
chains hold 26,092 flops. The scan shift simulation shifted a pattern
through every chain of run top_22 and of tile_20 with no mismatch.

Chain 6 sets the shift length. Loading one pattern takes 5,563 shift
cycles, 55.6 us at 100 MHz, and the unload of one pattern overlaps the load
of the next. A test of P patterns therefore takes (P + 1) x 5,563 shift
cycles plus the capture cycles, because the last unload has no load to
overlap. The tile chains need only 3,408 of those cycles and chain 7 only
81.

Shift timing at SS in run top_22 (sign-off): setup +78.3 ps (core_rst_n to
u_csr_block.cfg_base_accel_x[18] under the 888 ps reset bound), output
setup +7,562 ps, hold +1.3 ps.

Register-file read ports
------------------------

Each of the tile's five read ports runs in one cycle, with no multicycle or
false path, from its address register through decode, entry select and
bypass to the register it loads. Worst setup slack of each port at SS in
run tile_20, from ``scripts/rf_read_ports.tcl`` on the routed database and
its SPEF, func mode, propagated clocks, 27 ps uncertainty and 5% OCV:

====  =================  =========================  ===========================================  ==========
port  serves             start point                end point                                    slack (ps)
====  =================  =========================  ===========================================  ==========
0     lane A, operand 0  ``a_rd0_q[1]$_DFF_P_``     ``u_lane_a/operand0_q[26]$_DFFE_PP_/D``      +4.0
1     lane A, operand 1  ``a_rd1_q[0]$_DFF_P_``     ``u_lane_a/operand1_q[31]$_SDFFCE_PP0P_/D``  +9.5
2     lane B, operand 0  ``b_rd0_q[1]$_DFF_P_``     ``u_lane_b/operand0_q[9]$_DFFE_PP_/D``       +36.4
3     lane B, operand 1  ``b_rd1_q[0]$_DFF_P_``     ``u_lane_b/operand1_q[17]$_SDFFCE_PP0P_/D``  +64.7
4     spine output       ``out_addr_q[0]$_DFF_P_``  ``spine_out_data[12]$_DFFE_PP_/D``           +52.3
====  =================  =========================  ===========================================  ==========

Each port has 32 timed endpoints. These figures touch neither an SRAM nor an
abstract, so they are not estimates. They are the same as in run tile_19.

Estimates
---------

These figures rest on the SRAMs' typical-only models or on an abstract:

* Every timing path that touches an SRAM. The macros' Liberty views are
  typical only, so their cells carry a 10% derate in place of 5%. This
  covers the SRAM clock-pin arrivals above, the wrappers' paths and the
  SRAM's minimum period (0.731 ns of slack at every corner).
* The top's sign-off slack (setup +2.14 ps at SS, hold +1.28 ps at FF),
  which is timed on the tiles' Liberty views. Flat timing checks it with the
  tiles expanded (+2.0 ps and +0.6 ps), with the SRAM paths still estimates.
* The tile-register insertion in the clock table, taken from the tile's
  view.
* IR drop at the top and the power at the workload, which rest on the
  SRAMs' stated and Liberty power and on the tile's power from its own
  bench.
* DRC and LVS of the SRAMs, which were checked as their LEF pins only.

Open items
----------

The pending list holds every miss with its figure, and the README (section
Status) lists the other open points. The items below stand as of run
top_29 (make signoff from a clean clone moved to 3bbd475, resumed from
the patch stage with the stages of 056a514), whose sign-off says SIGNOFF
OPEN on the knot-interval goal alone. Figures elsewhere in these notes name the run they come from, and
runs before top_27 predate the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - figure
     - where it stands
   * - Knot interval at 12 joints
     - 11,229 cycles against 160 in the RTL's workload run.
     - Three attempts are recorded (Engine schedule, section Knot
       interval). Keeps the top at SIGNOFF OPEN at best.
   * - Reset pins timed through the synchronizers' clear
     - top_29, routed, with its SPEF: worst setup +34.3 ps and hold
       +79.7 ps on paths from core_rst_n, +1,983.4 ps and +60.7 ps from
       cfg_rst_n; removal at the synchronizers' clears is not timed (func
       SDC).
     - ``make reset-timing`` passes on the routed top; sign-off's slack
       check passes.
   * - Top sign-off
     - top_29: SIGNOFF OPEN, 28 passed, open on the knot interval alone;
       setup +2.1 ps at SS, hold +1.3 ps at FF.
     - The build was resumed after a stop and finished with stages added
       on the way; no single-commit clean build of both levels has reached
       sign-off yet.
   * - Flat timing
     - top_29: setup -6.6 ps at SS into tile_5 and hold -5.6 ps at FF
       into u_spine.res_data from tile_7. On top_27 the tile's view
       flattered a path by up to 26 ps under 40 ps of slew at the pin and
       by up to 72 ps at 300 ps.
     - The flow's 27 ps margin on the tiles' clock pins covers only sharp
       pins.
   * - Top cell count
     - 26,335 cells at synthesis in top_29 against 16,000 planned, mostly
       the kernel ROM.
     - Sign-off's size check passes.
   * - Patch-stage routing
     - The incremental route lost a pin's access (DRT-1231) at the top in
       top_19 and top_24. Since commit 53a5327 the top routes afresh after
       the patch edits; stage 5.6 routes its few changed nets
       incrementally, and did so in top_29 to 0 markers with no
       DRT-1231.
     - How the incremental route loses the access was not traced.
   * - CI in sign-off's mutants check
     - Failed on a loaded machine ("Text file busy") at 488a79d and
       0519219. ``make ci`` runs the function checks alone, at 8 jobs.
     - A fault in how the check starts its scripts, not in the design.

Sign-off of run top_22 also leaves some things unchecked, as its notes say.
DRC ran on 337 of the die's 1,682 windows (36 of 70 in tile_20), and
231,075 markers in 18 rules that stock blocks also break were not judged.
ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins and
extracted no device. The tiles were traced to their pins only, and they
have their own LVS in run tile_20. The
equivalence checks compared the netlists with scan_mode and scan_en at 0
and left out the scan outputs, and the check of the final netlist against
the RTL rests 78 of its 20,010 compare points on 20,000 random cycles
rather than a proof. The kit has no antenna rules.
