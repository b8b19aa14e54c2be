Godwit-FDD floorplan and constraints
====================================

Godwit-FDD is hardened in two levels. The link tile (fdd_tile) is placed and
routed once and instantiated twelve times in the top (godwit_fdd), which adds
the sequencer, spine, streams, register port and the eight SRAM macros. Both
levels are timed at SS (0.63 V, 100 C) on core_clk at 888 ps with 27 ps of
setup uncertainty, 8 ps of hold uncertainty and 5% OCV.

The flow runs ORFS for synthesis and our own OpenROAD stages after it, one
database per stage under ``build/LEVEL``:

=========================  ===============================================================
stage                      what it does
=========================  ===============================================================
``synth.v``                Yosys through ORFS with ``flow/synth.tcl`` (clock gates, no adder map; at the top ``-nordff``)
``2_1_floorplan.odb``      outline, rows and tracks
``2_2_macros_pins.odb``    tiles, SRAMs, keep-out and pins
``2_3_pdn.odb``            power grid
``2_4_taps.odb``           well taps and end caps
``2_5_scan.odb``           DFFHQN swapped to SDFH, clock-gate test enables on scan_en
``3_1_global_place.odb``   timing-driven global placement, scan stitching, flow checks, repair
``3_2_detail_place.odb``   legal placement and the placed timing report
=========================  ===============================================================

``make place-tile`` and ``make place-top`` build each level through detailed
placement, and ``make abstract-tile`` writes the tile's LEF and one Liberty
view per corner for the top.

Tile
----

Outline
~~~~~~~

The first synthesis of the tile (ENTRIES = 24) gave 25,620 cells and
3,045 um2 of cell area, 1,698 of them flops. The scan step swaps every flop
from DFFHQNx1 (0.292 um2) to SDFHx1 (0.365 um2), which adds 124 um2, so the
tile starts placement with about 3,169 um2. At the specification's 54% that
needs a core of 5,870 um2. We round to whole sites and rows:

* core 64.80 x 90.18 um (1,200 sites by 334 rows), 5,844 um2, 54.2% at the start
* die 66.96 x 92.34 um, with 1.08 um between core and die on every side

The tile is portrait because six tiles and their channels share a row with
the SRAM bank, which leaves about 78 um for each column, while the die's
height leaves about 95 um for each row once the spine band is taken out.
Repair removes more buffers than it adds at this size, so the placed tile
ends near 53%.

Placement
~~~~~~~~~

All 166 signal pins sit on the south edge on M5, which faces the spine band
when the tile is placed upright in the north row and mirrored (MX) in the
south row. The pins are spread evenly, 0.384 um apart, in a fixed order from
west to east: lane A and lane B operation fields, the remaining operation
fields, spine input, core_clk and core_rst_n in the middle, broadcast, spine
output, status and scan. Every tile has the same order, so the top can route
each spine bus straight into its column.

The register file is placed next to the port edge. Its write data and
addresses come from the spine input and write-back registers, and its five
read ports feed the operand registers of both lanes and the output register.
The timing-driven placer puts it in the south-west of the tile, from the
port edge up to about three quarters of the height, with lane A north of it
and lane B along the east side. Each lane's operand registers sit on its
boundary with the register file.

.. figure:: img/fdd_tile_placed.png

   Placed tile, port edge at the bottom: register file (blue), lane A
   (green), lane B (orange), tile control (grey).

We tried regions that put the register file in a full-width band along the port
edge and the lanes side by side beyond it, but global placement diverged
with them (GPL-0305), so the tile is placed without regions.

Power grid
~~~~~~~~~~

The tile grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um
pitch) and M6 straps (0.288 um, 5.4 um pitch). The M6 straps are the tile's
supply pins, so the top reaches them from M7 without any tile pin on a layer
above M6. Signals route on M2 to M6.

Port budgets
~~~~~~~~~~~~

Every tile input lands in a register and every output leaves from one, so a
spine transfer is one register-to-register path through the top. We give the
top 700 ps of the cycle and keep the rest for the tile:

=========================  =======================================================
item                       value
=========================  =======================================================
input and output delay     700 ps max, 0 ps min, against the mean clock arrival
left inside the tile       888 - 27 - 700 = 161 ps, for the port buffer, the wire
                           and setup (inputs) or clock-to-output (outputs)
top's share                700 ps, for clock-to-output of its register, about 450 ps
                           of repeated wire on the longest leg, and setup
driver and load            BUFx2_ASAP7_75t_L on every input but the clock, 5 fF
=========================  =======================================================

The clock port has no driving cell, because the tile's Liberty view would
otherwise count that cell into every arc. In shift mode every port has 2 ns
at 10 ns.

Top
---

Outline
~~~~~~~

The top's utilization counts standard cells, SRAMs and tiles over the core,
as the placer does:

=========================  ===============
content                    area (um2)
=========================  ===============
12 tiles (66.96 x 92.34)   74,197
4 fakeram_256x64           2,809
4 fakeram_256x128          5,618
top cells after scan       about 1,800
total                      about 84,400
=========================  ===============

At 52% that is a core of 162,300 um2. At 2:1 we take 570.24 x 285.12 um
(10,560 sites by 1,056 rows), with a 2.16 um margin to a die of
574.56 x 289.44 um. The first top synthesis gave 10,116 cells (1,542 um2),
because the sweep kernels were not in the ROM yet. With the kernels the
netlist has 29,236 cells, and the placed top (5,091 um2 of cells after
repair) is at 53.9%. That is inside the 4-point band that the
floorplan check allows, so the outline was kept at RTL freeze (commit
f023f91).

The kernel ROM is a case on the sequencer's program counter. Left to
itself, Yosys merges the pc register into the ROM and into its pass table
as registered read ports. The netlist then holds word registers that have
no partner in the RTL, and sign-off's RTL check failed on the field
registers behind them (run top_26). The top is therefore synthesized with
``-nordff``, which keeps the ROM as logic between pc and the field
registers, as the RTL has it. The placed top did not get slower: +11.1 ps
on placement parasitics, against +10.8 ps with the merge (run record
top_26).

Tiles and spine band
~~~~~~~~~~~~~~~~~~~~

The tiles stand in two rows of six. The north row (tile_0 to tile_5, west to
east) is upright at y = 191.70 um and the south row (tile_6 to tile_11) is
mirrored at y = 5.40 um, so both pin edges face the band between them. The
band is 93.96 um high. Columns start at x = 113.184 um with a pitch of
77.76 um, which leaves 10.8 um channels between tiles. Both numbers are
multiples of 0.432 um, the common multiple of the site width (0.054 um) and
the M5 pitch (0.048 um), so every tile pin lands on a top M5 track.

The sequencer, spine and register block are left to the timing-driven placer,
which puts them in the band where their wires to the twelve tiles meet.

.. figure:: img/godwit_fdd_placed.png

   Placed top: SRAM bank (dark blue) at the west, tiles (light grey), keep-out
   (red outline), sequencer (red), spine (purple), stream in (green), stream
   out (orange), register port (teal), reciprocal unit (yellow) and other
   logic (grey).

SRAM bank
~~~~~~~~~

The eight macros sit west of the tiles in two columns of four, with a 25 um
channel between the columns for the wrappers' address, data and read-data
registers. fakeram pins are all on the macro's left edge (M4), so the west
column is mirrored (MY) and the east column upright, and both pin edges face
the channel. Buffer 0 (u_fp0, u_fp1, u_lt0, u_ii0, bottom to top) is in the
west column at x = 22.14 um and buffer 1 in the east column at x = 63.936 um.
The 20 um strip between the west column and the die edge holds the solver
ports' registers.

Keep-out
~~~~~~~~

The process monitor and thermal sensor need 25 x 25 um with no cells and no
wires below M8. It is placed at x = 406.32 to 431.32 um and
y = 132.22 to 157.22 um, in the band east of the centre and over the channel
between tile columns 4 and 5. A placement blockage keeps cells out, and
routing blockages on M1 to M7 keep wires and straps out. The band is 94 um
high there, so signals pass on either side.

Pins
~~~~

=================================================  =======================  =========
ports                                              edge                     layer
=================================================  =======================  =========
solver_in_*, solver_out_*                          west                     M4
core_rst_n                                         west, y = 135 to 138 um  M4
csr_*, core_clk, cfg_clk, cfg_rst_n, scan_mode,    south, x = 335.9 to      M5
scan_en, scan_in, scan_out                         346.2 um (channel
                                                   between tile_8 and
                                                   tile_9)
=================================================  =======================  =========

core_rst_n enters among the stream handshakes. Its timed path runs from the
pin through the clear of u_west_reset to solver_in_ready and
solver_out_valid, and it has 388 ps at SS (888 ps less 100 ps outside at
the input and 400 ps at the outputs). From the south channel that path
crossed about 440 um of the die and missed by 34.4 ps at global route (run
top_28).

The pin alone does not bring u_west_reset west. The global placer put the
pair beside u_core_reset near x = 205 um, pulled by the pin net that both
pairs share and by scan_mode, and the path missed by 40.9 ps after
placement with the stream gates at x = 54 um (probe of commit fe2f106 at 7
threads). The global-placement stage therefore moves the pair and its
scan-mode mux to the mean position of the two gates that drive
solver_in_ready and solver_out_valid, and removes the buffers that the
timing-driven placer had put on those nets, so that repair buffers them
from there (``flow/godwit_fdd/global_place.tcl``). With that step the
placed top met setup at SS with +10.6 ps and no failing endpoint (probe of
commit 0e48afa).

Power grid
~~~~~~~~~~

=======  ===========================  ===========  ==================================
layer    width (um)                   pitch (um)   role
=======  ===========================  ===========  ==================================
M1, M2   0.018                        0.54         rails
M5       0.12                         5.4          cell straps (2.16 over SRAMs)
M6       0.288                        5.4          cell straps, tiles' own pins
M7       0.544                        10.8         over everything, joins tile M6 pins
M8       2.0                          8.75         spreads the bumps' current
M9       1.6                          35           bump distribution, supply pins
=======  ===========================  ===========  ==================================

The 35 um rail pitch is the bump pitch over the SRAM bank, whose 3 mW and
5 mW macros give about 4 W/mm2. We keep it over the whole die. The bumps
(``signoff/godwit_fdd.bumps.toml``, written by ``scripts/bump_sources.tcl``
and compared by ``make bumps``) sit every 35 um along each M9 strap, each on
the centre of an M8 strap of its own net, where the M8/M9 via array is; the
VDD rows are at 10.25 um above the core and every 35 um, the VSS rows at
23.375 um.

M8 carries each net every 8.75 um, 2.0 um wide (the layer's widest), VDD
1.5 um above the core and VSS 4.375 um above each VDD strap, so both ends of
the core have a strap within 4 um. In run top_14 M8 had one strap per net
every 35 um and the VSS bumps sat 17.5 um of M9 away from the nearest VSS
M8 strap; sign-off's static drop was 2.78% on VDD and 4.57% on VSS against
1.6%, worst at the SRAM bank, with current running up to 17.5 um along the
0.544 um M7 straps. With the cell powers of sign-off's power check on
top_14, the kit's layer resistances and the bump points as sources, a probe
of ours (psm on top_14's routed database with its M8 straps
redrawn; not a sign-off figure) gave 8.85 mV (1.26%) on VDD and 6.69 mV
(0.96%) on VSS for this grid, against 32.0 mV for top_14's grid, which it
reproduced. Sign-off's ir check on run top_15, built with this grid, gives
1.24% (8.67 mV) on VDD and 0.95% (6.64 mV) on VSS. The worst VDD point is
the SRAM clock buffer of u_ii1 at the top edge of the channel between the
SRAM columns.

The V6 arrays between M6 and M7 use a cut pitch of 0.34 x 0.08 um and the V8 arrays
between M8 and M9 0.114 um, because pdngen's default arrays break the deck's
via spacing. M8 and M9 get the extraction rules' sheet resistance
(8.4 and 8.9 mohm) for the grid analysis. Each SRAM gets M5 straps at
2.16 um, so every one of its M4 supply stripes has a via stack of eight cuts.

The rows are cut around the tiles and SRAMs (2 um halo) before the grid is
drawn, so the M1 and M2 rails stop at the macros. In run top_12 the rows
still ran under the macros when pdngen drew the rails, and the rails crossed
every tile and SRAM; the tiles' own rails and wires lie under them, and
sign-off's LVS found VDD shorted to VSS through tile_0 and tile_1. The
floorplan check now fails any supply shape on M1 or M2 over a macro, or on
M1 to M6 over a tile.

The M5 and M6 cell straps stop where a tile's obstruction begins, and the
obstruction leaves a margin of the outline open (0.75 um at the left edge in
the routed tile's abstract, 1.08 um in the placed one). On the placed
abstract, which CI uses, the M6 VDD straps ended 8 nm inside six tiles, with
V6 vias on their ends, and the floorplan check failed. The grid stage now
blocks each tile's outline on M5 and M6 while pdngen runs and removes the
blockages afterwards. On the routed abstract the grid comes out with the same
number of shapes and vias as before (1,224 VDD and 1,190 VSS V6 arrays on
the tile pins).

Constraints
-----------

The SDC files are in ps and fF, one per level and mode
(``constraints/LEVEL/func.sdc`` and ``shift.sdc``).

=================  ==========  ==========  ==========================================
clock or group     func        shift       constraint
=================  ==========  ==========  ==========================================
core_clk           888 ps      10 ns       from its port
cfg_clk (top)      5 ns        10 ns       from its port, asynchronous to core_clk
solver_*           400 ps      2 ns        input and output delay on core_clk
csr_*              2.5 ns      2 ns        input and output delay on cfg_clk
scan_in/scan_out   100 ps or   2 ns        chain 7 on cfg_clk, the rest on core_clk;
                   2.5 ns                  static in func, where chain 0 crosses
                                           about 420 um to tile_0
core_rst_n         100 ps      888 ps      func: input delay on core_clk; shift:
                                           set_max_delay -ignore_clock_latency, no hold
cfg_rst_n          2.5 ns      888 ps      func: input delay on cfg_clk; shift: as
                                           core_rst_n
core_rst_n to      -           10 ns       through the scan-mode reset bypass, one
solver_in_ready,                           shift cycle
solver_out_valid
crossings          888 ps      888 ps      set_max_delay -ignore_clock_latency both
                                           ways between the clocks, no hold
scan_mode,         0           1           set_case_analysis
scan_en
=================  ==========  ==========  ==========================================

Every port delay counts from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off package), so the files must be sourced
again after the clock tree is built, with ``::clock_tree_built`` set. Inputs
are driven by BUFx2_ASAP7_75t_L (clocks too at the top), and outputs carry
5 fF (10 fF on the register port). The SRAMs' Liberty views are typical only,
so their cells carry a 10% derate in place of 5%, and every figure that
depends on them is an estimate.

At the top the mean is taken over the top's own registers: the tiles are
macros there, and their registers are not counted. Flat timing, which
expands the tiles, would take the mean over about 20,000 tile registers as
well, so it sets ``::port_reference`` and the SDC then counts from the
partition's reference registers, which the views stage writes for each
corner (``godwit_fdd_port_reference_CORNER.txt``). Sign-off and the flow
leave the variable unset.

Flat timing fails on any endpoint that OpenSTA's ``check_setup`` lists as
unconstrained, except one that a path search finds a timed path to: in
shift, ``tile_rst_n[0]/D`` has as its only start the port core_rst_n, which
has no input delay, and ``check_setup`` lists it although the SDC's
``set_max_delay 888 -from core_rst_n`` times it (675.6 ps of slack at SS in
a probe on run top_16's views without parasitics). Such endpoints are
listed apart in the session's ``check_setup.rpt``. The same probe, with the
tiles read as their Liberty views and no parasitics, kept 7,414 endpoints
unconstrained, so the count still fails where endpoints are untimed.

One margin is the flow's own and not in the SDC: at the top,
``flow/godwit_fdd/margins.tcl`` sets 54 ps of setup uncertainty (27 ps
more than the specification's) on the tiles' clock pins, which only the
flow's stages read. The tile's Liberty view from write_timing_model has
no OCV derate inside its setup arcs. On run top_15 the spine broadcast into
tile_11 passed by 2.3 ps against the view and missed by 24.5 ps in flat
timing; the view's setup arc was 26.7 ps more generous than the expanded
tile's clock tree, input logic and setup time, and 54 ps on the tile's clock
pin gave -24.7 ps on that path against the view (OpenSTA probe at SS on the
views' netlist and SPEF, not a sign-off figure). Sign-off times the top with
the SDC alone.

That uncertainty acts where a tile captures, not where it launches. The
view's clock-to-output arcs are tables of output load only, as for a sharp
clock edge, while a slow edge at a tile's clock pin makes the tile's first
clock buffer slower. In run top_20 tile_11's clock pin saw 115.5 ps at SS
(the other tiles 21 to 79 ps), its spine output came 18.7 ps later in flat
timing than in the view, and flat setup missed by 5.9 ps on a path that
had +16.2 ps against the view. The top's swap stage therefore gives each
tile a late derate for its setup repair from the slew that its own clock
pin sees. The tile's views stage measures the routed tile's worst
clock-to-output at SS against the slew at its clock pin
(``scripts/tile_clock_slew.tcl``, which writes
``fdd_tile_clock_slew_SS.txt``), and each tile at the top gets the added
delay at its own pin's slew, as a late derate on its arcs. On run tile_20
the worst clock-to-output is 379.4 ps for a sharp edge, 7.9 ps more at
25 ps of slew, 23.6 ps more at 100 ps and 27.3 ps more at 125 ps, so
tile_11's 115.5 ps cost about 17.9 ps more than 25 ps would, close to the
18.7 ps that flat timing showed. Sign-off and the hand-off views do not see
the derate.

The only exceptions are the register-port crossing and, in shift mode, the
two reset ports. They are bounded to one core cycle and have their hold
check removed, with the reason written above each. In func mode the reset
ports are timed inputs of their own clocks, and only the removal checks at
the synchronizers' clears are left out (Godwit-FDD specification, section
Clocks, resets and modes). In shift mode scan_mode bypasses the
reset synchronizers, and core_rst_n then reaches solver_in_ready and
solver_out_valid without a register. Those two outputs carry a 2 ns output
delay, which a one-cycle bound from the reset can't meet (-1,495 ps in run
top_14), so in shift they get one shift cycle: the tester changes a reset
and strobes the outputs in a later cycle. There is no false path between the
clocks as a whole, no multicycle path, and the register-file read is timed
as a plain one-cycle path.

Scan
----

The scan step runs after the taps. It replaces each DFFHQN flop by the SDFH
flop of the same drive and Vt, ties SE to scan_en and moves each clock gate's
test enable from its tie cell to scan_en. SDFHx1 has only QN, so the chains
invert at every flop. After global placement the flops are stitched by
location, up the west half of the chain's area and back down the east half,
so each chain starts and ends near its pins on the south edge.

=======  ======================================  ==========================
chain    contents                                clock
=======  ======================================  ==========================
0, 1     tile: west and east halves               core_clk
0 to 5   top: tile 2c and tile 2c+1, both        core_clk
         chains of each (RTL), then a run of
         top flops
6        the other top flops on core_clk         core_clk
7        top flops on cfg_clk                    cfg_clk
=======  ======================================  ==========================

The longest chain sets the shift time, so the top's core_clk flops are
shared out over the seven core_clk chains. A tile chain holds 852 flops, so
chains 0 to 5 pass 3,408 tile flops each, and each takes the run of top
flops that brings it to the length of chain 6. The runs are cut from the
placement order without splitting a synchronizer's stages, and each goes
behind the chain whose last tile output (tile 2c+1's scan_out[1]) is
nearest to it. Every tile input stays as the RTL wires it. From commit
c1c52c1 to 53a5327 the runs went in front of the first tile; a sign-off
run on run top_25's database then failed its equivalence and RTL checks on
scan_in[0] of tile_0, tile_2, ... tile_10, which a top flop fed instead of
scan_in. ``check_floorplan`` now requires each scan_in to enter its tile
directly and the run to follow the last tile.

Where a run goes behind a tile, the port scan_out[c] leaves its net for the
run's last flop, and the old net carries the tile's output to the run. That
net is renamed scan_chainC_tile_out (commit 099603c). In the clean build at
a578bdb (run top_27) it kept the port's name, so the netlist written from
the database drove scan_out[0] to [5] twice, and sign-off's structure check
and the scan shift simulation both failed on it.

A synchronizer's second stage always follows its first stage in the chain,
so no first stage drives anything else and no chain ends on one. The reset
synchronizers use DFFASRHQN, which has no scan twin, and stay out of the
chains.

Clock tree
----------

The tree is built after placement with BUFx4 to BUFx12 buffers, sink
clustering and balanced levels. At the top the tiles' Liberty views give
their own insertion delay, which the builder balances against the top's
registers. The SRAM clock pins are taken off the tree while it is built and
each gets a buffer of its own at its pin, fed from the input of the nearest
leaf that clocks registers, so an SRAM is clocked with the registers of its
wrapper rather than with the tiles.

Four steps at the top follow the tree (``flow/godwit_fdd/cts.tcl``), before
setup and hold repair.

* The tree builder's non-default rules (twice the minimum spacing on the
  upper nets of each tree) keep the default spacing on M1 to M3, where
  these nets have only their pin stacks. Section Routing and ECO
  stages gives the reason.
* Each tile's clock pin gets a buffer of its own at the pin, of its leaf's
  size and fed where that leaf is fed, and a leaf left without load is
  removed. The builder hangs up to three tiles on a leaf, and in run top_20
  tile_11's pin was 92 um of wire from its leaf and saw 115.5 ps of slew at
  SS. The builder's own one-tile clusters (``-macro_clustering_size 1``)
  crashed while it wrote the tree. The stage lists every tile pin's slew at
  SS with its buffer's distance: 16.4 to 27.0 ps on placement parasitics in
  run top_24, with each buffer 2.4 to 2.6 um from its pin.
* A register left on a trunk net moves to the nearest leaf of its tree. In
  run top_14 u_spine.tile_in_valid[5] hung on a level-4 net about 150 um of
  wire from its BUFx12, and its clock slew at TT was 138.8 ps against 60 ps.
* The port registers are brought near the mean clock arrival of all
  registers, from which the port delays count. Sign-off allows 5% of the
  period (44.4 ps) either side. The stream and scan ports' registers count,
  and so do the reset synchronizers, whose clear pins are the endpoints of
  the reset ports' paths. A clock gate whose registers are mostly port
  registers gets BUFx2 buffers in front of its clock pin until they arrive
  within 6 ps of the mean at SS, and any other early port register gets a
  chain of its own. A late gate of the same kind hangs on a buffer of its
  own, fed one to three levels above its driver. A late port register
  moves to the leaf within 60 um whose registers come nearest the mean.
  One still more than 12 ps late hangs, with the late registers of its
  leaf, on a buffer of its own, fed one to three levels above the leaf. In
  both cases the feed and drive (BUFx2 to BUFx8) are the pair that brings
  the moved registers nearest the mean without taking any port register
  further from it.

In run top_15, whose placement is top_14's, the second step gave the
stream input gate two buffers (its 129 registers from 562 to 601 ps against a mean of 607 ps at
SS with placement parasitics), gave the chain end
u_csr_block.access_wdata[3] two (564 to 605 ps) and moved five stream
control registers to other leaves (642 to 652 ps down to 629 to 638 ps).
After it no port register was more than 34.9 ps from the mean. On the
routed block sign-off's clocks check gives 35.2 ps at SS (u_stream_out
.solver_out_last at 600 ps against 564 ps), 30.8 ps at TT and 28.2 ps at FF,
and 37.8 ps of clock slew at TT.

The balance is made on placement parasitics, and routing moves it. In run
top_20 the mean at SS fell from 602.2 ps at the clock-tree stage to 563.1 ps
on the routed block, while u_stream_out.skid_valid only went from 626.6 to
607.7 ps, and sign-off's clocks check failed at 44.67 ps. skid_valid had
been left 24.4 ps late at this stage, because a BUFx4 one level above its
leaf brought it too early and its leaf's own feed too late. The balance
therefore now aims at 12 ps with a choice of drives and feeds, so that the
shift that routing brings stays inside the limit. The swap stage (5.5
below) only lists port registers more than 80% of the limit from the mean
on the routed block, and changes none.

In run top_24 the 128 solver_out_data registers behind one gate came
20.7 ps late. A first trial hung buffers for some of them on the gate's own
output, which loaded the gate and left the whole group up to 54.9 ps late
after repair; the late-gate step instead fed the gate from one level up (a
BUFx2, 9.2 ps). Five more groups went on buffers of their own, and the
stage ended with every port register within 17.9 ps of the mean at SS
(-20.9 to +9.4 ps after the stage's repair, which moves the mean).

Inside the clock-tree stage's session ``optimize_mirroring`` does not
repeat at the top. Two runs of the stage on one placement wrote
byte-identical DEF just before the call and then mirrored 19,313 and 19,315
cells. On a freshly read database the call repeats (seven runs on run
top_19's placement at 1, 4 and 12 threads), and on the tile it has given the
same database in every build, so only the top leaves it out, at 1.1% more
HPWL after the stage. Without it, two runs of the top's clock-tree stage
from run top_24's placement at 12 threads wrote byte-identical databases
(run record top_24).

Routing and ECO stages
----------------------

After detailed routing four stages work on the routed block, and at the
top a fifth, each saved as a database:

=====  ==========  ==========================================================
stage  script      what it does
=====  ==========  ==========================================================
5.3    eco.tcl     extracts, and where hold misses by more than 5 ps or a
                   slew limit is broken, repairs them and reroutes the block
5.4    eco_patch   splits a clock net whose far registers see more than
                   56 ps of slew at SS (a BUFx4 at their centre, with a
                   BUFx2 at the scan input of each moved register that has
                   100 ps of setup room), takes out an ECO hold buffer that
                   drives a setup miss where the endpoint keeps 2 ps of hold
                   without it, gives a signal net whose loads pass 300 ps a
                   BUFx8 at the centre of the slow loads (or, where the
                   driver's own output passes 240 ps, the driver two sizes
                   up), gives each slow load of a tie net a tie cell of its
                   own beside it, repairs a net driven from a port alone
                   with repair_design (the func SDC's case analysis on the
                   port lifted, since repair leaves a constant net),
                   legalizes the new cells only and routes the changed
                   nets (the tile incrementally, the top from a fresh
                   global route); with nothing changed it keeps the routing
5.5    eco_vt      threshold swaps on the patched routing's parasitics, with
                   SS, TT and FF in one session: clock buffers whose sinks see
                   more than 64 ps to SLVT, the driver of a signal net whose
                   loads pass 310 ps to SLVT, setup paths to SLVT (where a
                   path has no cell left, its launch register's clock buffer
                   one flavour faster), then passes of three hold steps (a
                   faster capture flop, a faster capture leaf buffer, an
                   SRAM's too, one flavour slower near the endpoint) while
                   hold is under 1 ps and a pass changes a cell, then, for a
                   miss the passes leave, a clock buffer or clock gate above
                   the capture leaf one flavour or two faster; a hold swap
                   may not take setup under 2 ps. At the top the port
                   budgets count from the register nearest the SS mean
                   clock arrival, as sign-off's SS check does, the port
                   registers more than 35.5 ps (80% of the limit) from the
                   mean clock arrival are listed first, and the tiles get
                   the late derate above
5.6    eco_slew    top only: a signal net whose loads still pass 310 ps at
                   any corner gets a BUFx8 at the centre of the slow loads
                   (halfway there beyond 100 um), as in 5.4, and a clock
                   net whose registers pass 60 ps at SS a BUFx4 halfway
                   between its driver and them, which takes the registers
                   nearer to it (with a BUFx2 at the scan input of each
                   moved register that has 100 ps of setup room); only the
                   changed nets are routed again, from an incremental global
                   route, so that every other net keeps the wires that the
                   swaps were timed on; with nothing to mend it keeps 5.5's
                   database. It runs at 6 threads whatever THREADS is.
6      finish      filler cells and the final database
=====  ==========  ==========================================================

The build of commit 53a5327 (run top_26) showed three gaps between this
stage and sign-off, each mended here since: the fresh patch-stage route
left one net at 323.1 ps of slew; the port budgets of a session with SS,
TT and FF count from the register nearest the mean at every corner, 6.3 ps
away from the one nearest the SS mean that sign-off's SS check takes, so
u_west_reset.sync_n to solver_out_valid passed here at +1.6 ps and failed
sign-off at -4.7 ps; and that path had every cell in SLVT already. On that
build's patched database the changed stage takes five drivers to SLVT,
moves the reference, takes the sync register's BUFx2 clock buffer to SLVT
and ends at setup +2.8 ps at SS and hold +1.0 ps at FF (probe, figures of
the stage's own session).

The clean build at a578bdb (run top_27) left two hold misses at FF, the
scan inputs of u_spine.tile_in_data[159] and [154] at -1.75 and -0.78 ps.
Both had more than 3 ps before the patch stage's fresh route. The data
path was five RVT hold buffers, the capture flop's SLVT view has the
longer hold time there, and the capture leaf was SLVT already, so none of
the three hold steps had a move left. Faster cells above the leaf take the
capture edge earlier: the spine's clock gate _44353_ in LVT alone gave
+2.15 and +3.11 ps in a probe. The step added for this (commit 099603c)
took clkbuf_0__23766_, _44353_ and delaybuf_43_core_clk to SLVT on that
build's patched database, and sign-off's slack check then passed at hold
+1.163 ps and setup +2.868 ps (run top_27_vt_probe).

Swaps keep a cell's footprint, so stage 5.5 needs no routing and times the
final wires. Its margins come from a trial of run tile_17, in which the
session's incremental timing read up to 0.9 ps better than a fresh session
on the written database. In run tile_17 the patch split three lane A clock
nets (14 registers, 14 scan-input buffers), removed three hold buffers and
changed 37 nets, which routed with no marker; the swaps then gave setup
+2.18 ps at SS and hold +1.19 ps at FF and +1.18 ps at TT in a fresh
OpenSTA session (not sign-off's figures; the run record has those).

In run top_18 the patch stage's slew step gave net9070 (28 loads at up to
355 ps behind a BUFx16f) a BUFx8 for 20 of its loads, put a BUFx8 halfway
along a 260 um line to four tiles' op_in_addr[0] pins, and took three
drivers two sizes up; the stage then reported no slew violator, and
sign-off's electrical check passed in every mode and corner. In run top_17,
with the buffer on the long line at the far loads' centre, that buffer's
own input saw 377.6 ps, which is why a buffer for loads more than 100 um
away goes halfway.

In run top_19 the patch stage's router stopped in its third pass with
DRT-1231 on u_sequencer.ancestors[62]/D, a pin whose net the stage had not
changed. Taking up that net's wires and routing again stopped at the same
pass on another register pin (run record top_19). A replay of the stage's
edits on that build put the register 88 um from the nearest new or moved
cell, so the cells that the stage legalizes do not take its access. From
the first pass on, that route showed about 360 spacing markers at the input
pins of clock-tree BUFx12s and beside clock gates, which the router in
runs tile_17 and top_18 cleared only in its fourth pass. A route of every
net from the incremental global route's guides, in the same session as the
stopped route, kept 363 of them through all 64 passes. A fresh global route
and detailed route of the same database, in a session of its own, ended
with none (run record top_20).

The markers come from the clock tree's non-default rules. The tree builder
gives the upper nets of every tree (141 nets at the top, 79 in the tile,
and for a gated tree the gate's output and its root buffer's output) a rule
with twice the minimum spacing on every layer, 0.036 um on M1 and M2. The clock routes on M4 to M7, so below M4 these nets
have only their pin stacks, and the router routes those at default spacing
(it tapers the rule near a pin) and writes them to the database without the
rule. A later session reads them back as plain shapes of a net with the rule
and checks them at 0.036 um. The input pin of a BUFx12 has its stubs 0.018
um from the M1 rails, and a stack on a stub puts its M2 pad 0.027 um from
the M2 rail, so nearly every stack on these nets is a marker. On a block
that already has wires the router's first three passes only route the nets
that have none, and they may not rip up the others, so the markers stand
until the fourth pass rips up around them. The tile's patch route keeps
94 M1 and 154 M2 spacing markers through the same three passes, which fits
the same cause, but where they lie was not looked at. The fresh route clears them because every wire was taken up first, not because
of its guides. The guides of run top_20's patch stage are those of its ECO
stage for every net that the stage did not change.

=========================================  ========  ========
markers left by the 64-pass route (363)      M1        M2
=========================================  ========  ========
BUFx12 input pin (A)                          81       159
BUFx12 output pin (Y)                         24        44
ICG clock output (GCLK)                       26        26
BUFx12f, input and output                      0         3
of which against VDD or VSS                  116       193
=========================================  ========  ========

Every one of them is metal spacing on a net with the rule, at 224 pins.
Both register pins that lost their access point sit next to such a marker:
u_sequencer.ancestors[62] is 0.55 um from the M2 marker of
clknet_0__26937_, and u_stream_out.slot_a[0][5] is 3.4 um from that of
clknet_0__26944_, and both stops came in the third pass, which works
around the markers that still stand. How the router lost the access there
was not traced, and run top_19's ECO-stage database, which would repeat the
stop, is no longer kept.

The top's clock-tree stage now sets the spacing of M1 to M3 in these rules
to the layers' default, and M4 to M7 keep twice the spacing. The tile keeps
its rules, so that its signed-off build does not change. Its route clears
its set in the fourth pass and has not lost an access point in any build
that we have logs for. We replayed the patch stage on run top_20's
ECO-stage database at three threads. Its edits came
out as in top_20, and its first pass matched top_20's route until we
stopped it (69 and 121 markers at 10% and 20%). With only the rules
changed, the first pass ended as follows:

===========================  ==============  ==================
first pass of the route      run top_20      rules changed
===========================  ==============  ==================
markers                      429             46
M1 spacing                   135             0
M2 spacing                   247             3
all other markers            47              43
===========================  ==============  ==================

The fix has not yet run in a build from the clock-tree stage on, so its
effect on the later passes, on timing and on DRT-1231 is still to be seen.

From commit e5bb026 to commit 5a7ada1 the stage caught DRT-1231 and then
took up every signal wire and routed the block again in the same session.
In run top_24 (clock-rule fix not yet in its tree) the incremental route
stopped 6.5 minutes into its first pass with DRT-1231 on
u_spine.res_data[281]/SE, again a pin of a net that the stage had not
changed, and the same-session route stuck at 546 markers. A probe on
top_24's ECO-stage database with the clock-rule fix applied lost the same
pin and stuck at 232 markers (93 shorts, 85 end-of-line keep-out, 16
end-of-line, 13 cut spacing, 9 cut short and 16 metal spacing, on M2 to
M7). The clock-rule fix therefore does not cure DRT-1231, and a second
detailed route in one session does not converge, while every route that
was the first of its session and started from a fresh global route ended
with no marker (the ECO stage of top_24, the separate route of top_20's
ECO database).

The top's patch stage therefore no longer routes incrementally. After its
edits it takes up every signal wire, routes the block globally afresh and
routes it in detail once, as the ECO stage does; this costs about as much
as the ECO stage's route (37 minutes at 12 threads in top_24). The tile
keeps its incremental route, which has not lost an access point in any
tile build that we have logs for; its fallback is gone, and any router
error ends the stage. In top_24 the stage's edits (two drivers sized up,
two BUFx8 added, two hold buffers taken out) left the register and its
row neighbours where they were; the nearest change was a removed hold
buffer 29.4 um away (instance lists of the ECO and patch databases of the
probe, compared). How the incremental route loses the access point of a
pin whose cell and neighbours did not move has not been traced.

Checks
------

``scripts/check_flow.tcl`` runs inside the global placement stage and stops
the flow on an unconstrained endpoint, a macro that is unplaced, turned,
off the manufacturing grid, outside the core or overlapping another, and a
supply pin that is not on its supply net. ``scripts/read_constraints.tcl``
reads the SDC in every stage that times and stops on any warning it raises,
such as a port or pin that matches nothing.

For CI, ``make flow-ci`` builds the tile through global placement with
these checks, ``make check-floorplan-tile`` holds the placed tile to its
targets, and ``make early-tile`` and ``make early-top`` run the sign-off
command's early checks on the placed tile and on the top's synthesized
netlist.

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each placed
database. It checks utilization within 4 points of the target, the pin edges
and layers, the routing layer limit in the flow's settings and on the pins,
the tile rows, orientations, channel widths and band height, the SRAM
columns and orientations, the keep-out's size, place, routing blockages and
emptiness, that no supply rail or strap below M7 crosses a macro, and that every scan flop is in exactly one chain from its scan_in
to its scan_out pin with synchronizer stages kept together.

Placed results
--------------

Figures after detailed placement at SS with scan flops, clock gates, 5% OCV
and 27 ps of uncertainty, with ideal clocks. The top's figures rest on the
tile's abstract and the SRAMs' typical-only views and are estimates. Each run
has its record under runs/.

======================================  ===============  ===============
figure                                  fdd_tile         godwit_fdd
======================================  ===============  ===============
core (um)                               64.80 x 90.18    570.24 x 285.12
utilization                             52.9%            53.9%
cells (no macros)                       24,089           32,278
SLVT share                              23.5%            3.9%
WNS (ps)                                11.3             -33.8
TNS (ps)                                0.0              -438.7
read ports 0 to 4 (ps)                  98.3, 79.5,      -
                                        95.5, 105.7,
                                        29.0
global-route overflow                   0                0
======================================  ===============  ===============

Read port n runs from its address field in the operation register
(a_rd0_q, a_rd1_q, b_rd0_q, b_rd1_q, out_addr_q) to the register group that
it loads (operand 0 and 1 of lane A, of lane B, and spine_out_data). The
target for placed WNS is -44 ps at each level. The top's worst paths are
inside the reciprocal unit's remainder step, about 28 gates deep. Hold, the
clock tree and routing are not part of these figures.
