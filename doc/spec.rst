Godwit-FDD specification
========================

Godwit-FDD computes, for one knot point of the solver's horizon, the Jacobians
of joint acceleration with respect to joint position and joint velocity,
dqdd/dq and dqdd/dqd, for a kinematic tree of 1 to 12 revolute joints. It runs
on core_clk at 1.125 GHz (0.888 ns) in ASAP7. Twelve identical tiles, one per
link, hold all multiply-accumulate arithmetic. The top holds the tree
sequencer, the spine between tiles, the reciprocal unit, the two solver
streams, the register port and eight SRAM macros.

This document is the plan with its floorplan and clocking. What is seen at the
ports and registers is in the Godwit-FDD interface description, which the
testbenches are written from. What the chip needs in order to place the
block is in the Godwit-FDD integration notes.

Function
--------

For each knot point the unit takes the state of every link (joint transform,
joint rate, joint acceleration at the linearization point and the link's
constant inertia) and computes:

1. RNEA forward and backward sweeps with their derivatives, giving the torque
   partials dtau/dq and dtau/dqd (two NxN matrices).
2. The three-sweep recursion for the inverse joint-space inertia matrix Minv.
   Its backward sweep builds the articulated inertia of every link from the
   constant link inertias and needs 1/D at every joint, where D is the
   articulated inertia about the joint axis. The reciprocal unit at the top
   provides it.
3. The dense product dqdd/dq = -Minv dtau/dq and dqdd/dqd = -Minv dtau/dqd.

The linearization point is (q, qd, qdd) with qdd the forward-dynamics
acceleration at that point. The identity d(qdd)/dx = -Minv d(tau)/dx holds
only when RNEA is evaluated at that qdd, which is why the record carries qdd
for every joint.

Conventions follow Featherstone's spatial algebra. Link k has parent p(k)
(p(k) < k, or the base). Its joint turns about the link's own z axis, so the
motion subspace is S = (0, 0, 1, 0, 0, 0) with angular part first. The record
gives the parent-to-link transform as the rotation E (link coordinates from
parent coordinates) and the position r of the link origin in parent
coordinates, both for the current q. Gravity enters as a base acceleration of
(0, 0, 0, gx, gy, gz) taken from the BASE_ACCEL registers.

Arithmetic
----------

Every word is Q16.16 two's complement (range -32768.0 to +32767.99998, step
2^-16).

============================  =====================================================
step                          rule
============================  =====================================================
product                       exact signed 32 x 32 -> 64 bits (Q32.32)
negation                      the operation may negate the product (exact in 64 bits)
accumulate                    64-bit sum, saturated to [-2^63, 2^63 - 1] on every add;
                              a saturated add sets the lane's sticky flag
write-back                    shift right by 16 with round to nearest, ties to even,
                              then saturate to [-2^31, 2^31 - 1]; a clamped result
                              sets the same sticky flag
reciprocal                    R = round_to_nearest_even(2^32 / D) for D > 2;
                              D <= 2 (including zero and negative D) gives
                              0x7FFFFFFF and sets the reciprocal range flag
============================  =====================================================

Two full-scale products already overflow a 64-bit sum. For example
(-32768.0 x -32768.0) + (-32768.0 x -32768.0) is 2^63, which saturates to
2^63 - 1 and writes back as 0x7FFFFFFF (+32767.99998), not as a negative
number.

Input record
------------

One knot record is 6N beats of 128 bits on the solver input stream, six beats
per link in link order 0 to N-1, with solver_in_last on the final beat. Word w
of a link (0 to 23) is in beat w/4, bits 32*(w mod 4)+31 down to 32*(w mod 4).

=====  ========================================================================
word   contents (link k)
=====  ========================================================================
0-8    rotation E, row-major (E00 E01 E02 E10 ... E22)
9-11   translation r (rx ry rz)
12     joint rate qd
13     joint acceleration qdd at the linearization point
14     mass m
15-17  first moment h = m c (hx hy hz), c the centre of mass in link coordinates
18-23  rotational inertia about the link origin (Ixx Iyy Izz Ixy Ixz Iyz)
=====  ========================================================================

Words 18 to 23 are elements of the inertia matrix about the link origin, so
the off-diagonal words carry its sign (Ixy = -sum m x y), not products of
inertia of the opposite sign. Words 14 to 23 are constant for a robot, but
the solver sends them with every record so that a record is complete on its
own.

A record whose solver_in_last comes before beat 6N-1 is short, and one whose
beat 6N-1 has no solver_in_last is long. Both set RECORD_ERROR in STATUS. A
short record is dropped at its last beat. A long record is dropped, and beats
are discarded up to and including the next beat with solver_in_last, also
while ENABLE is 0. The buffer being loaded is not handed to the sequencer in
either case.

The N of a record is the value of JOINTS at its first beat. If JOINTS has
been changed (with ENABLE at 0) by the time a held record would start its knot
point, the record is dropped without a result and RECORD_ERROR is set.

Output format
-------------

For each knot point the unit sends N rows, each of six beats: beats 0 to 2 hold
dqdd/dq row i (columns 0 to 11, four words a beat, column 4b+w in word w of
beat b), beats 3 to 5 hold dqdd/dqd row i. Columns N to 11 are zero.
solver_out_last marks beat 5 of row N-1.

Tile (fdd_tile)
---------------

A tile holds the register file, two MAC lanes and tile control. It is driven
only by decoded operations on its op_* inputs, one operation word a cycle,
which the sequencer computes for every tile separately. Every input is
registered at the tile's edge and every output comes straight from a register.

Operation word
~~~~~~~~~~~~~~

The fields below are all inputs of the tile, registered into the operation
register. ENTRY_BITS is 5. Lane B has the same fields as lane A with the
prefix op_b_.

==================  =====  ===============================================================
field               bits   meaning
==================  =====  ===============================================================
op_a_en             1      issue one product on lane A
op_a_src            1      operand 0: 0 register-file entry op_a_rd0, 1 broadcast register
op_a_rd0            5      register-file entry of operand 0
op_a_one            1      operand 1 is the constant 1.0 (0x00010000) instead of op_a_rd1
op_a_rd1            5      register-file entry of operand 1
op_a_acc            1      add the product to the accumulator; 0 starts a new sum
op_a_neg            1      negate the product
op_a_last           1      this product ends the sum: round it into the write-back register
op_a_wr             1      with op_a_last: write the result into entry op_a_wr_addr
op_a_wr_addr        5      destination entry
op_out_sel          2      load the output register: 0 no, 1 entry op_out_addr, 2 lane A
                           write-back register, 3 lane B write-back register
op_out_addr         5      entry read through the spine read port
op_in_wr            1      write the spine input register into entry op_in_addr
op_in_addr          5      destination entry of the spine input
op_clear_status     1      clear the sticky status flags
==================  =====  ===============================================================

Fields of a lane are ignored while its op_X_en is low. Entries at or above
ENTRIES read as zero and are never written.

Pipeline
~~~~~~~~

An operation registered at edge t moves as follows.

=====  ===========================  ==============================================
edge   register                     content
=====  ===========================  ==============================================
t      operation register (OP)      operation fields; broadcast and spine input
                                    registers load in the same edge
t+1    operand registers (RD)       register-file read through decode, entry
                                    select and bypass, or the broadcast register
t+2    multiplier stage 1 (M1)      partial products
t+3    product register (M2)        exact 64-bit product, negated if asked
t+4    accumulator (AC)             64-bit saturating sum
t+5    write-back register (WB)     rounded and saturated result (op_a_last)
t+6    register-file entry          lane write; output register if selected
=====  ===========================  ==============================================

A result written back at t+5 is read, through the bypass, by an operation
registered at t+5, so a dependent operation issues five cycles after the last
product of its sum. The write-back register keeps its value until the lane's
next last product reaches it, so op_out_sel 2 or 3 may pick it up in any
later cycle until then.

The spine input register loads spine_in_data whenever spine_in_valid is high,
and the broadcast register loads broadcast_data whenever broadcast_valid is
high. Both hold their value otherwise.
op_in_wr in the operation registered at edge t writes the spine input register
that was loaded at the same edge into the register file at edge t+1. The
output register loads at edge t+1 for op_out_sel in the operation registered
at t, and spine_out_valid is high for that one cycle.

Register file
~~~~~~~~~~~~~

ENTRIES 32-bit entries, a parameter of 16 to 32 (24 as synthesised, see Sizes).
Five read ports: lane A operands 0 and 1, lane B operands 0 and 1, and the spine
read port. Three write ports: lane A write-back, lane B write-back and the
spine input. Write data always comes from a register.

A read in the cycle of a write to the same entry returns the new data. When
two or three write ports name one entry in one cycle, the spine input wins
over lane A, and lane A wins over lane B, and STATUS_WRITE_CLASH is set.
Two write ports that name one entry at or above ENTRIES also set it, and
their writes are dropped.

Status outputs
~~~~~~~~~~~~~~

===================  =================================================================
output               meaning (sticky, cleared by reset or op_clear_status)
===================  =================================================================
status_sat[1:0]      lane B, lane A: an accumulate or write-back saturated
status_write_clash   two write ports named one entry in one cycle
===================  =================================================================

A flag rises at the edge at which the saturated sum loads the accumulator,
the clamped result loads the write-back register, or the clashing writes
reach the register file. op_clear_status in an operation registered at edge
t clears the flags at edge t+1, and an event at that same edge keeps its
flag set.

Reset
~~~~~

A core reset clears the operation register's enables (op_a_en, op_b_en,
op_out_sel, op_in_wr and op_clear_status), the pipeline's valid bits,
spine_out_valid and the status flags. The register file and the operand,
multiplier, accumulator, write-back, broadcast, spine input and output data
registers have no reset, and neither have the other operation fields. They
keep their values through a reset and are unknown after power-up until
written.

Product mapping
~~~~~~~~~~~~~~~

During the dense product tile j holds column j of dtau/dq in entries 0 to 11
and column j of dtau/dqd in entries 12 to 23. Row i takes N cycles: in cycle k
the broadcast carries Minv[i][k] and every tile issues lane A with operand 0
from the broadcast and operand 1 from entry k, and lane B likewise with entry
12 + k, both negated, with op_X_acc low at k = 0 and op_X_last high at
k = N - 1. The two write-back registers then go to the output register in two
consecutive cycles, lane A first. The product therefore uses exactly the 24
column entries (DR3), and entries 24 and up (when ENTRIES is larger) are free
for the next knot point's sweeps.

Top (godwit_fdd)
----------------

==================  ========================================================================
module              contents
==================  ========================================================================
godwit_fdd          the top: twelve fdd_tile instances (tile_0 to tile_11) and the units below
fdd_sequencer       sweep order from the parent table, kernel issue to every tile, product
                    rows, knot-buffer and row-credit bookkeeping
fdd_kernel_rom      the sweep kernels (generated from model/kernels.py by
                    model/gen_kernel_rom.py)
fdd_spine           spine registers between tiles, SRAMs, the reciprocal unit and stream
                    out, and the broadcast register
fdd_recip           reciprocal unit
fdd_stream_in       input skid buffer and knot-record loader
fdd_stream_out      result gather (two row slots) and output skid buffer
fdd_csr_port        cfg_clk side of the register-port handshake
fdd_csr_block       control, status and parent-table registers (core_clk)
fdd_sram_256x64     wrapper of fakeram_256x64 with its read-data register
fdd_sram_256x128    wrapper of fakeram_256x128 with its read-data register
fdd_sync2           two-stage synchronizer
fdd_reset_sync      reset synchronizer, asserted asynchronously and released in two stages
==================  ========================================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All of these are in the core_clk domain and registered on the sending side.

Knot buffers. fdd_stream_in keeps buf_full[1:0]. It fills buffer 0, then 1,
then 0 again, each only while its flag is low, writing link k's words 2w and
2w+1 (w = 0 to 11) into row 16k + w of that buffer's link-transform macro
(ld_we, ld_buf, ld_addr[7:0], ld_wdata[63:0], word 2w in bits 31:0). It sets
the flag at the end of a good record. fdd_sequencer takes buffers in the same
order, reads them only while their flag is high, and pulses buf_release[b] when
the sweeps no longer need link-transform buffer b, which clears the flag. The
link-transform macros' ports are given to the loader while a buffer's flag is
low and to the spine while it is high.

Result rows. The spine presents product results as res_valid, res_lane (0:
dqdd/dq from lane A, 1: dqdd/dqd from lane B), res_data[383:0] (column j in
bits 32j+31:32j, columns N and up already zero) and res_last (the knot's last
row). Lane A's words come in one cycle and lane B's in the next. fdd_stream_out
holds two row slots of 24 words and pulses row_free when a row's six beats
have left. fdd_sequencer starts a product row only after it has reserved a row
slot, counting from two and adding one at each row_free. Other lane operations
are issued only between product rows, so a stalled output never splits a sum.

Registers. fdd_csr_block gives cfg_enable, cfg_joints[3:0], cfg_parent
(twelve 4-bit fields), cfg_base_accel_x, _y, _z and a cfg_clear pulse, and
takes the sticky events that STATUS collects.

Memories
~~~~~~~~

=====================  =======================  ==============================================
instance               macro                    contents
=====================  =======================  ==============================================
u_lt0, u_lt1           fakeram_256x64           knot records of buffers 0 and 1 (12 rows a link)
u_ii0, u_ii1           fakeram_256x64           Minv rows, subtree inertia rates and W = U/D
                                                of the knot points that use buffers 0 and 1
u_fp0 to u_fp3         fakeram_256x128          per-link sweep and derivative terms, U and
                                                1/D, and the dtau columns; 0 and 1 for
                                                buffer 0, 2 and 3 for buffer 1
=====================  =======================  ==============================================

The row-by-row map is in the Engine schedule document, section Memory map.
The kernel program in the ROM maps the Minv sweeps by column, so it forms no
articulated inertias and keeps the Minv carries in the tiles. fp1 rows 10
to 15 of a link therefore hold only the dtau columns, fp0 rows 0xC0 to 0xD7
are not used, and link k's ii rows 5 to 7 hold W_k.

Each wrapper drives the macro from registers and registers rd_out in the
cycle after the macro's edge, so read data is ready two edges after the
request register. The read-data register loads only in the cycle after a
read and holds its value through writes and idle cycles. A kernel may
therefore take several words of one row from it, some cycles after the
read. The assembler allows such a reuse only when no write to that row and
no other read of the macro comes between the read and the last use, and it
refuses the program otherwise. The macros are single-port: the
knot-interval derivation counts each macro's read and write cycles per knot
point.

Clocks, resets and modes
------------------------

=========  ==============  ==========  =======  ==========================================
clock      port            func        shift    domain
=========  ==============  ==========  =======  ==========================================
core_clk   core_clk        0.888 ns    10 ns    everything except the cfg side of the
                                                register port
cfg_clk    cfg_clk         5.0 ns      10 ns    fdd_csr_port
=========  ==============  ==========  =======  ==========================================

The clocks are asynchronous. The only crossing is the register port: the
request and the acknowledge each pass a two-stage synchronizer, and address,
write data and read data cross as held data, stable while they are sampled.
Because the port is a four-phase handshake with held data and two-stage
synchronizers, the RTL works with either clock at its rated period or slower,
in any ratio. Timing is signed off only at the periods in the table. The
streams and the engine need only core_clk, so cfg_clk may stop while no
register access is in progress (from csr_req rising until csr_ack has fallen)
and cfg_rst_n is high.

Each domain has an active-low reset port. fdd_reset_sync asserts the domain's
reset at once (asynchronously) and releases it two or three edges of its
clock after the port rises.
Functional flops take the released reset synchronously, since ASAP7 scan
flops have no asynchronous reset. Only the reset synchronizers use flops with
an asynchronous clear (DFFASRHQNx1), and they are kept out of the scan chains.
solver_in_ready and solver_out_valid are also gated by a copy of the core
reset synchronizer at the west edge (u_west_reset), so neither stream
transfers in the cycle in which core_rst_n falls (DR8). Synthesis keeps the
copy apart from u_core_reset, and core_rst_n enters on the west edge beside
the stream handshakes, so that the path from the pin through the copy's
clear to both outputs stays short.

Each reset port is a timed input of its own clock, and the chip must drive
it from a register on that clock. Static timing covers every path from a
reset port through the synchronizers' clear: to solver_in_ready and
solver_out_valid, to the enables of the registers that have no reset, to the
tile reset registers and to every register under the domain's synchronous
reset. Recovery at the clear pins is timed as well, and removal is not. A
release just after an edge can leave a synchronizer's first stage
metastable. The second stage samples the cleared first stage at that edge
and its settled value one edge later, so the synchronizer's output rises
cleanly, two or three edges after the port. u_core_reset and u_west_reset
can therefore release one cycle apart, which the streams tolerate:
solver_in_ready is ready_q gated by u_west_reset, and ready_q, held low by
the core reset, first rises one edge after u_core_reset releases, when
u_west_reset has released too. solver_out_valid stays low for longer, until
a result is ready. Removal would have needed about 80 ps more on the pin's
path at u_west_reset (SS), which is also the path to both stream outputs.
The input budgets of both ports are given in the Godwit-FDD integration
notes, section Port budgets.

The tiles take core_rst_n as a synchronous input through a register stage at
the top, so a core reset reaches every tile register at the second edge after
the port falls. The stage is twelve registers (tile_rst_n), one for each
tile and placed near it, so that no single register drives all twelve tiles
across the die. Synthesis keeps them apart, although they hold the same
value.

Minimum reset lengths, which the testbench uses:

==============  ====================  ==============================================
reset           minimum low time      what must clear
==============  ====================  ==============================================
core_rst_n      8 core_clk cycles     2 synchronizer edges, 1 tile reset register, the
                                      sequencer, spine and tile pipelines (one edge
                                      each under synchronous reset), with margin
cfg_rst_n       4 cfg_clk cycles      2 synchronizer edges and the cfg-side handshake
==============  ====================  ==============================================

Both resets may be asserted together, in either order, and released in
either order. At power-up both must be asserted, and cfg_rst_n must be low
for at least its minimum length before core_rst_n is released. The core side
of the register port takes its idle state from the cfg side's request, and
it cannot tell a request left high by power-up from one raised during a core
reset, which it must perform.

In func mode scan_mode and scan_en are low. In shift mode both are high and
each clock runs at 100 MHz from its own port. Each tile has two scan chains.
The top stitches them with its own flops into eight chains, chains 0 to 6 in
the core_clk domain and chain 7 in the cfg_clk domain. Clock gates are ASAP7
ICG cells inserted in synthesis on register enables, with their test enable
on scan_en.

With scan_mode high each fdd_reset_sync passes its reset port straight to its
output: core_rst_n and cfg_rst_n then assert and release the resets of their
domains at once, without the two synchronizer edges. The synchronizer flops
have an asynchronous clear, have no scan twin and stay out of the chains, so
without the bypass a tester could not set the functional reset. The west-edge
copy is bypassed the same way. With scan_mode low the bypass is off and the
resets behave as above.


Schedule and knot interval
--------------------------

The sequencer runs a fixed list of kernel passes for each knot point, link by
link in tree order, and then the dense product. The kernels, the
microinstruction format, the SRAM row map and the per-tile counts of lane
slots, spine words, broadcast words, free entries and SRAM port cycles are in
the Engine schedule document, for a 12-joint chain and a branched
12-joint tree.

The interval is 11,229 cycles at 12 joints for the chain and the tree alike,
measured by the top testbench's workload run with the column-mapped kernel
program, against the required 160 (19,317 with the earlier link-mapped
program, run top_22). Issue slots bind: the sequencer issues one word a cycle
for one link, and the program has 11,006 issue slots a knot point, 11,150
with the product rows. The spine's one move a cycle comes next (6,677 moves
a knot point). Even with unlimited issue, spine and lanes, the chain's
dependent path is 3,054 cycles. Below all of these the busiest tile needs
1,410 operation slots a knot point on the chain, ahead of the fp0 macro
(1,219 port cycles), so this formulation on 24 lanes cannot meet 160 cycles
whatever the sequencer. The miss is listed in the pending list with its
figure.

Sizes
-----

The register file is the size driver. The first synthesis of the tile with
the flow's settings gave these counts (runs/sizing_rf_entries.rst):

=======  =======================
ENTRIES  cells at synthesis
=======  =======================
23       25,545
24       25,620
25       27,064
26       28,308
=======  =======================

24 entries come nearest the planned 26,000 cells and hold exactly the
product's 24 column words, so ENTRIES is 24. The kernel program needs 24
entries or more, because it keeps column j of Minv in entries 12 to 23 of
tile j. Entry code 31 is reserved for entry 12 + link, which the sequencer
substitutes at fetch, so with 32 entries no value may be placed in entry 31.
``model/gen_kernel_rom.py`` refuses to build the ROM for anything else. The
top's count, its outline and the tile's outline are derived in the
Godwit-FDD floorplan and constraints document.

RTL freeze
----------

The RTL was first frozen at commit f023f91. The freeze moved to commit
fa1f345, which carries the column-mapped kernel program, because the
knot-interval goal is missed (19,317 cycles against 160 before, 11,229
after). From the freeze on an RTL change needs a reason from a report, a
review or a failing test, and CI runs the coverage check of both levels with
their benches and mutants.

RTL changes since the first freeze:

* fdd_reset_sync.sv and godwit_fdd.sv: scan_mode bypasses the reset
  synchronizers (see Clocks, resets and modes). Reason: sign-off's structure
  check on the routed top of run top_12 reported scan_mode as an input that
  no logic reads, and the synchronizer flops are outside the scan chains.
* fdd_sequencer.sv, fdd_spine.sv, godwit_fdd.sv and the generated
  fdd_kernel_rom.sv (commit a665f7f): the ROM holds the column-mapped kernel
  program (837 words instead of 1,484), and the sequencer decodes its three
  new codes: entry code 31 (entry 12 + link, replaced at fetch), move source
  5 (the output register of tile mcol) and SRAM write data 5 to 7 (words 2
  and 3 of a gathered third, for the 64-bit macros, with a third bit of the
  write select). The tiles are unchanged. Reason: the knot-interval goal is
  missed, at 19,317 cycles against 160 in run top_22, and the column program
  takes it to 11,229 cycles. The top has not been built with this change.
* fdd_csr_block.sv and godwit_fdd.sv (commit d117ed6): STATUS.SATURATED and
  WRITE_CLASH take the tiles' flags as levels, ignored while a CLEAR is on
  its way to the tiles, in place of rising edges. Reason: the top bench's
  register-map checks found that a CLEAR meeting a lane saturation left the
  tiles' flags high, so no later saturation reached STATUS.

The outlines are frozen with the RTL. They follow from the utilization
targets, as the Godwit-FDD floorplan and constraints document derives them.

==========  =================  ==================  ===========
level       die (um)           core (um)           utilization
==========  =================  ==================  ===========
fdd_tile    66.96 x 92.34      64.80 x 90.18       54%
godwit_fdd  574.56 x 289.44    570.24 x 285.12     52%
==========  =================  ==================  ===========

Verification
------------

The reference model in model/ is bit-exact at the operation level and runs
the same kernel program as the sequencer. It is checked against a
floating-point computation of the same quantities, with the tolerance derived
in the Engine schedule document. The testbenches are written from
this specification and the interface description and read the model's
vectors from tests/cases.

===================================  ==========================================================
bench run                            what it shows
===================================  ==========================================================
tile: operations and bypass          every operand source, sums of every length, dependent
                                     issue at five cycles, write-back to entry and output
tile: saturation                     DR6 and write-back clamps, sticky flags and their clear
tile: clashes and reset              write priority, WRITE_CLASH, reset in mid-operation
tile: product rows                   the Product mapping at 24 entries (DR3)
tile: register-file boundary         each write port at entries ENTRIES-1, ENTRIES and 31, read
                                     by every read port in the write's edge and after
tile: other sizes (make entries)     the tile at 16 and 32 entries: bypass, clashes, boundary,
                                     reset and a random stream written for that size
top: workload                        12-joint chain over several knot points, FIGURE
                                     knot_cycles, activity for power (DR1, DR5)
top: trees                           branched 12-joint tree, 1 and 7 joints (R1, R2)
top: full range                      saturating operands through the whole unit (DR6)
top: back-pressure                   valid and ready toggling, stalls of 40 cycles and more
                                     during a product (R3)
top: register port                   every register with cfg_clk at 5 ns during operation
top: resets                          each reset alone in mid-traffic (DR7, DR8), access in the
                                     first cycle after each reset, minimum-length resets alone
                                     and together in each cycle of a register-port transfer
top: scan reset                      with scan_mode high, each reset releases two edges sooner
                                     than with it low, clears the registers and holds the
                                     streams and the register port, also in mid-traffic
===================================  ==========================================================
