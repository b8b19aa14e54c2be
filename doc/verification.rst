Verification
============

The unit is checked against the register-level model in ``model/`` at two
levels. The tile testbench (``tb/fdd_tile_tb.sv``, with the replay in
``tb/fdd_tile_replay.svh``) drives one fdd_tile with the ``tile_*`` vectors,
and the top-level testbench (``tb/godwit_fdd_tb.sv``)
drives godwit_fdd through its ports alone with the knot-point cases in
``tests/cases``. Both compare every output word with the model bit for bit.
The runs and what each one shows are listed in the Godwit-FDD specification,
section Verification. Sign-off builds the benches in Verilator and runs them,
with coverage and mutants on top. The four-state check described below is our
own.

Top-level testbench
-------------------

Besides the directed steps of each run, the bench watches the ports in every
cycle of every run:

* Every output beat, with solver_out_last, must equal the model's next beat.
* An output beat that is offered and not taken must stay unchanged.
* solver_in_ready and solver_out_valid must be low at every core_clk edge with
  core_rst_n low.
* csr_ack must be low from the second cfg_clk edge of a cfg reset on.
* csr_rdata may change only at the edge where csr_ack rises for a read, or
  during a cfg reset.

A run that finds no error ends with BENCH PASS. A watchdog at 2 ms ends a run
that hangs with BENCH FAIL.

The figures of this paragraph and its table were measured with the link
program in the ROM. The ten functional runs then simulated 748 us of core time
together (scan_reset adds 12 us) and took about 8.5 s when run one after
another on this machine. Most of that was chain12 knot points at about 17 us
each (about 10 us with the column program). Sign-off's bench check also builds
the bench, and on a busy machine it took anywhere from 22 s to 33 s, so we
compare the runs alone. Two waits used to add 193 us without checking
anything. In the registers run, after ENABLE is cleared, the bench used to
wait three knot intervals. It now polls STATUS until RUNNING falls, waits 200
cycles, and then checks that RUNNING is still low and that KNOT_COUNT equals
the knot points seen. In the core_reset and reset_min runs, a core reset aimed
at an offered input beat could wait 80,000 cycles after both records had
already been taken. It now fires as soon as nothing is left to offer, so it
falls in stream traffic rather than after it. The third fullrange knot point
(see Mutants) adds 18 us.

=================  ================  ===============
run                before (us)       now (us)
=================  ================  ===============
registers          209               158
core_reset         196               125
reset_min          193               122
fullrange          35                53
the other six      290               290
all ten            923               748
all ten, wall      10.0 to 10.3 s    8.4 to 8.9 s
=================  ================  ===============

The csr_rdata rule goes further than the Godwit-FDD interface description, which
only says that csr_rdata is valid while csr_ack is high after a read. The RTL
keeps the last read value on csr_rdata through writes and idle cycles, and a
cfg reset clears it to zero. We hold the port to that, because a host that
samples csr_rdata late or after a write would expect the last read value.

The fullrange case has two knot points. The first is a record of raw words
over the whole Q16.16 range, which saturates almost every sum. The second is a
real state of the same 12-joint chain with joint rates up to 1000 rad/s. Its
torque partials reach a few thousand, so operands near 8192.0 reach the
multipliers while many results stay below the clamp. For example, an operand
of 0x20000000 (8192.0) has the Booth digit -2 in position 14 (bits 29 to 27
are 100). In the model, a fault in that digit's decode in tile 9, lane B
changes no output of the first record, but 123 of the 144 result words of the
second.

Mutants
-------

The mutant check of godwit_fdd draws 30 mutants over all modules and 20 more
in control logic. Five survived the first bench. Two of them are now caught,
and the other three change nothing that the ports can show.

======  =======  ======================================  ====================================
mutant  draw     change                                  result
======  =======  ======================================  ====================================
28      all      fdd_mult32 line 68, '~window[1]'        caught by the fullrange run (second
                 inverted in tile_9.u_lane_b, Booth      knot point)
                 digit 14
93      control  fdd_csr_port line 73, csr_rdata loads   caught by the csr_rdata rule above,
                 after a write too                       in every run
97      control  fdd_sram_256x128 line 32, '~we' stuck   not visible at the ports
                 at 1 in u_fp3.read_pending
99      control  fdd_tile_regfile line 57, lane B never  not visible at the ports
                 writes entry 15 of tile_7
107     control  fdd_sequencer line 388, match for       not visible at the ports
                 PRODUCT stuck at 1 for column
======  =======  ======================================  ====================================

=========================  ===========  ===========  ====
draw                       first bench  now          bar
=========================  ===========  ===========  ====
all modules (30)           29           30           26
control logic (20)         16           17           14
=========================  ===========  ===========  ====

Mutant 97. After a write, the wrapper also loads its read-data register, and
the macro then returns the old word of the written row. With the link
program the spine took a force-partial word within two cycles of its read,
and the kernels never wrote the same macro early enough to overwrite it
first. The column program takes words from the register up to many cycles
after the read, with writes to other rows in between, so this argument no
longer holds and the mutant may now be visible. We replayed the extra load
after every write to the force-partial macros of buffer 1 in the model, for
the five cases and three random trees. The words that moved over the spine
were the same in every one. Sign-off proved the stronger mutant on u_fp2
(read_pending stuck at 1) equivalent.

Mutant 99. Only one kernel word writes entry 15 from lane B (ROM word 1214,
in the forward derivative pass, on the link's own tile). Lane A reads that
value five cycles later through the bypass, and a spine write replaces the
entry before its next read. The stored copy is therefore never read. The
model showed no read of it for the five cases and four random trees.

Mutant 107. The column counter is zero in every state except PRODUCT. Reset
clears it, and PRODUCT is left only through product_done, which clears it in
the same edge. With the match stuck at 1 the counter simply holds outside
PRODUCT, and it holds zero. The mutant is equivalent, but sign-off could not
prove it within its time limit.

The record-drop change in fdd_stream_in and fdd_sequencer moved the draw (commit
c1cc41a), and so did the four copies of the accumulate select in
fdd_mac_lane. On that RTL the benches caught 30 of 30 over all modules
and 17 of 20 in control logic, and sign-off proved 2 and 3 more equivalent.
The three control survivors are listed below with the one open survivor of
the c1cc41a draw. Mutants 100 and 107 are mutants 99 and 107 above, on moved
lines.

======  =======  ======================================  ====================================
mutant  draw     change                                  result
======  =======  ======================================  ====================================
100     control  fdd_tile_regfile line 57, lane B never  not visible at the ports (mutant 99
                 writes entry 15 of tile_7               above)
107     control  fdd_sequencer line 398, match for       not visible at the ports
                 PRODUCT stuck at 1 for column
112     control  fdd_tile line 87, tile_7.b_en_q stuck   not visible at the ports
                 at 1
111     control  fdd_recip line 72 (c1cc41a draw),       caught by the fullrange run (third
                 busy set instead of cleared at the      knot point)
                 last step
======  =======  ======================================  ====================================

Mutant 112. With its enable stuck at 1, lane B of tile 7 also issues in every
cycle in which it gets no operation. The lane fields it sees then have acc,
last and wr at 0, both in the all-zero word of a tile that the sequencer does
not select and in every ROM word with b_en at 0 (we checked all 1,484 words
of the link program and all 837 of the column program).
Such an issue starts a sum from an addend of 0, so it cannot overflow, and it
never finishes or writes. All it leaves behind is a new accumulator value,
and only an issue with acc at 1 reads that. In the ROM, every issue with acc
at 1 comes in the slot right after an issue of the same lane to the same role
and link (the word before it has no wait), and a product row issues its
columns back to back. Both hold for the 837 words of the column program as
well. An extra issue therefore never lands inside a sum, and
the mutant is equivalent. Sign-off could not prove it within its time limit.
In the model, the five cases and two random trees give the same output words
and flags with the mutant, after 3,000 to 75,000 extra issues a case. The
bench also passes with b_en_q stuck at 1 in all twelve tiles.

Mutant 111 turns the clear of busy at the last step of fdd_recip into a set.
The divider then runs on after its result and finishes again every 32 cycles.
The spine reads the result 20 slots after the start, which is before the first
extra finish, and the next start reloads everything. The mutant can only show
at a start with a divisor of 2 or less. Such a start writes 0x7FFFFFFF at
once, and if it comes 17 cycles (mod 32) after the previous start, the extra
finish in the next cycle overwrites the result with zero. None of the cases
met that phase. The fullrange run now sends the raw record again as a third
knot point, after the real one, and holds back its last beat so that the first
reciprocal of the raw record lands on that phase. All twelve divisors of the
raw record are out of range (0x80000000). Because the phase depends on the
kernel schedule and on the loader latency, it has to be measured again
whenever either of them changes. With the link program and the mutant in a
scratch copy of fdd_recip, the run failed from the first beat of that knot
point when the beat was held to phase 23, and passed at 21, 22 and 24.
Sign-off's own mutant run on the c1cc41a RTL with this bench caught mutant
111 in the fullrange run, which took that draw to 17 of 20 in control
logic.

The column program moved the phase. With the mutant in a scratch copy of
fdd_recip and the column program's vectors, the fullrange run at phases 0
to 31 fails only at phase 20, from output beat 144 on, so the bench now
holds the beat to phase 20 (RANGE_PHASE). At 23 the run passes but no
longer reaches the hazard. We repeated the sweep on commit 156fad4 with a
scratch copy of the RTL and the bench outside the repository (the bench
reading the phase from a plusarg), built in Verilator 5.046. With the
mutant, output beats from 144 on differ at phase 20 and at no other phase.
Without it, phases 20 and 23 give no output error. Every fullrange run of
this RTL, with or without the mutant and at every phase, also reports three
errors of the CLEAR test (SATURATED reads 0 after rows that saturated after
a CLEAR). That is the fault of the RTL that the register-map checks found,
and it is independent of the phase.

Sign-off's mutant check on the column RTL (commit a665f7f, before the bench
gained the register-map checks of commit e558c57), run as ``signoff run
signoff/godwit_fdd.toml --only bench,coverage,mutants``, gave 30 of 30 over
all modules and 18 of 20 in control logic, with line coverage at 99.5% and
branch coverage at 99.35%. Those are that command's figures. The run has not
been repeated on the bench with the register-map checks or with
RANGE_PHASE at 20, and which two control mutants survived is not recorded
here.

Register-file sizes
-------------------

The Godwit-FDD specification, section Register file, makes ENTRIES a
parameter of 16 to 32, and godwit_fdd places the tile at 24. Sign-off's
bench builds the design as it stands and may not override a parameter, so it
sees 24 entries only. ``make entries`` builds fdd_tile in Verilator at 16 and
at 32 entries, from ``tb/fdd_tile_entries_tb.sv``: the same replay as the
tile bench, with ENTRIES set by ``-GENTRIES=N``. It replays five cases
written for that size by ``tests/gen_tile_cases.py --entries N`` (bypass,
clash, boundary, reset and random_1, as ``tile_eN_*``), and the bench fails
on vectors written for another size. Products, saturation and rounding do
not depend on the size and are left out. CI runs the target.

The boundary case is also the tile bench's tenth run (tile_boundary, at 24
entries). Each write port (spine input, lane A, lane B) writes entry
ENTRIES-1, entry ENTRIES and entry 31 in turn (at 32 entries only 31), and
each of the five read ports reads that entry in the edge of the write,
through the bypass, and in the edge after. The entry below ENTRIES holds
another value before each write. A lane read multiplies the entry by one,
so the word reaches the output unchanged. Two and three ports then write one
of these entries in one edge, and at the end the spine read port reads all
32 entries, so a write that reached another entry shows.

With the bound of a write port's enable moved from ``< ENTRIES`` to ``<=
ENTRIES`` (fdd_tile_regfile lines 39 to 41), these runs fail (run record
bench_01):

=============  ==============================  ===========================
bound changed  24 entries, tile bench          16 entries, make entries
=============  ==============================  ===========================
spine input    tile_bypass, tile_boundary      tile_e16_boundary,
                                               tile_e16_bypass
lane A         tile_boundary, tile_random_3    tile_e16_boundary
lane B         tile_boundary                   tile_e16_boundary,
                                               tile_e16_bypass
=============  ==============================  ===========================

At 32 entries no output can show these faults: a write address has five
bits, so it is always below 32, and ``<`` and ``<=`` give the same enable.
``make entries-bad`` repeats the lane B fault at 16 entries in a copy of the
RTL and passes only when the replay fails. ``make tile-cases-current``
writes the tile vectors again and fails when a committed file differs from
them or is missing, or when an extra one is committed.

Four-state check
----------------

``make xcheck`` (``tests/xcheck/xcheck.mk``) builds godwit_fdd from the file
list in ``designs/godwit_fdd.json`` with the SRAM models in ``tb/models`` and
runs ``tests/xcheck/godwit_fdd_xcheck_tb.sv`` in Icarus Verilog
(``iverilog -g2012``). Icarus is four-state and starts every flop at X with no
random values, so an X on a control output after reset points at a missing
reset or at logic that reads an unreset register.

The bench starts with both resets high, so every flop is X, then asserts both
resets for the minimum lengths given in the Godwit-FDD specification (section
Clocks, resets and modes) and releases them. From then on it checks at every
edge of both clocks that solver_in_ready, solver_out_valid, solver_out_last,
csr_ack and scan_out are 0 or 1. It reads ID and STATUS, writes and reads back BASE_ACCEL_X, and runs
400 more core_clk cycles. It prints XCHECK PASS, or XCHECK FAIL with exit
status 1. The make target also fails when iverilog or vvp is missing, when
the design does not compile, or when the last line is not XCHECK PASS.

Icarus reports a "sorry" for every constant select inside an always_comb.
These only widen the block's sensitivity, so make keeps them in
``compile.log`` and off the console.

=============================================  ==============================================
input                                          result
=============================================  ==============================================
RTL as committed                               XCHECK PASS, 596 core_clk and 105 cfg_clk
                                               edges checked, about 1.5 s
scratch copy with the reset of in_record       XCHECK FAIL, solver_in_ready is X from
removed from fdd_stream_in                     34.188 ns on (701 errors)
iverilog and vvp not on the path               XCHECK FAIL: iverilog or vvp not found
=============================================  ==============================================

Reset timing
------------

A reset pin asserts through the asynchronous clear of its synchronizers,
and the clear's output reaches solver_in_ready, solver_out_valid, the
enables of the register port's unreset registers and every register under
the domain's synchronous reset. ``make reset-timing``
(``scripts/reset_timing.tcl``) reads a database of the top with the func SDC
and searches every path from core_rst_n and cfg_rst_n, setup and hold. It
fails when a path is not timed from the pin's own clock (no input delay, a
false path or a max-delay bound), when an exception names a reset pin, when
no path reaches solver_in_ready and solver_out_valid, or, on the routed top,
when a slack is negative. The removal checks at the synchronizers' clears,
which the func SDC leaves out (Godwit-FDD specification, section Clocks,
resets and modes), are the one exception: the hold search lists them as
excepted. CI runs it on the placed top with ideal clocks and
placement parasitics, where slack is only reported, and ``make signoff`` on
the routed top at SS with its SPEF.
``make reset-timing-bad`` reads the reset pins back as untimed inputs, as
``tests/cases/reset_timing/untimed_resets.sdc`` writes them, and must see
the check fail.

The bench changes the reset pins at any point of a core_clk cycle. In its
zero-delay simulation that is the same as just after the edge, so it tests
what a reset does, and static timing alone tests when the reset may change.

What the benches leave out
--------------------------

The top bench runs in Verilator, which is two-state and starts from random
values. Unknown values are therefore looked for only by the four-state check,
only on the control outputs above and only with idle streams. scan_en is
held low in both benches, so neither shifts a chain (the scan shift
simulation does). The top bench raises scan_mode in one run only
(scan_reset), which compares the release of each reset with scan_mode high
and low: with it high the input beat is taken at the fourth core_clk edge
after core_rst_n rises (sixth with it low), and csr_ack rises at the fifth
cfg_clk edge after cfg_rst_n (seventh). The run checks the difference of two
edges, not the figures themselves. The bypass of the west-edge reset copy
cannot be seen at the ports in this sequence, because solver_in_ready is
still held low by ENABLE when the copy releases, so a fault on that copy's
scan_mode input alone would go unnoticed. The gate-level
runs and coverage are part of sign-off and are not repeated here.

The tile model leaves STATUS_WRITE_CLASH open (not compared) after two write
ports name one entry at or above ENTRIES, although the specification says
that such a clash sets the flag. The boundary case's clashes on those
entries therefore check the data only, and no bench checks the flag there.
Register-file sizes other than 16, 24 and 32 are not simulated.

A model probe that loaded a record into one knot buffer and ran the other
returned all-zero rows, which first looked like a dependence of knot buffer 1
on state left by buffer 0. Run correctly, a fresh model gives identical rows
on both buffers. With every SRAM row that the record does not supply, and
every tile register, filled with random bits before the knot point, the rows
and flags of chain12, tree12, joints1 and joints7 equal a clean run on both
buffers (the same test with one damaged record row differs). No knot point
depends on an earlier one.

The same probe found a hazard at the ports, which is now fixed. A record is
framed by JOINTS at its first beat, but the sequencer takes JOINTS at knot
start. With ENABLE at 0 and a record held in a buffer, a write of a different
JOINTS is accepted, and after ENABLE was set again the knot point ran with the
new N on links that the record did not load (in the model: rows up to 115 in
magnitude and no flag, or RECIP_RANGE from fresh macros). The loader now
stores the N of each buffer's record when it commits, and the sequencer drops
a held record whose N differs from JOINTS at knot start and sets RECORD_ERROR.
The registers run covers the case in both directions. After a core reset it
holds a joints7 record while a first one runs, clears ENABLE, configures
chain12 and checks that the held record gives no output beats, that
RECORD_ERROR is set and that a following chain12 record matches the model.
It then does the same from chain12 to joints7. On the previous RTL this run
fails in both directions, on RECORD_ERROR and on the output beats.

The knot interval is far from its target (Engine schedule, section Knot
interval), so the workload run measures 11,229 cycles a knot point with the
column program (19,317 with the link program), not 160.
