godwit_fdd: staggered multi-issue sequencer (model)
===================================================

The knot interval is 19,317 cycles at 12 joints in the RTL (run top_22's
workload) against 160. The bound table of the Engine schedule document
(section Knot interval) shows why: 19,241 of those cycles are issue slots,
because one sequencer context issues one ROM word a cycle for one link, and
the spine's single source select comes next with 14,392 moves. Twenty-two of
the twenty-four lanes wait while a link runs.

We gave the sequencer three issue contexts and let the links of a pass start
a fixed stagger apart, link k always in context k mod 3, so each context
serves four fixed tiles through its own move path, stage register and SRAM
request register. The kernel ROM is folded so that one row read a cycle
holds the words of all three links in flight. Nothing stalls and nothing
arbitrates. The assembler picks each pass's stagger so that two links never
share a macro, the broadcast or gather register, the reciprocal unit or, in
the pairs pass, a tile's lane in the same cycle, and so that every SRAM row
sees its reads and writes in link order for any tree. To keep the staggers
short it places each kernel with the macros booked modulo the stagger. The
tiles are unchanged. The design is in the model only
(``machine.Machine(..., contexts=3, staggers=...)``), and the RTL was not
touched.

Commands, each at one thread::

    python3 model/check_model.py
    python3 model/check_model.py --contexts 3
    python3 model/check_model.py --contexts 3 --corrupt
    python3 model/check_model.py --contexts 2
    python3 model/check_review_cases.py
    python3 model/schedule_report.py --bounds
    python3 model/schedule_report.py --bounds --contexts 3

From ``check_model.py --contexts 3``::

    3 issue contexts, staggers 53 52 76 49 160 163 149 48 24
    chain12: 0 output words differ from the one-context model
    chain12     0   10006     33.306  1.95e-02  1.50e-01      2.769  4.15e-03  1.88e-02
    tree12: 0 output words differ from the one-context model
    tree12      0   10006     90.618  2.25e-01  1.91e+00      2.920  8.31e-03  2.90e-02
    random trees: 0 output words differ from the one-context model
    CHECK PASS

==========  ======  ==========  ============  ==================  ==================
case        joints  RTL today   model today   model, 2 contexts   model, 3 contexts
==========  ======  ==========  ============  ==================  ==================
chain12     12      19,317      19,319        11,571              10,006
tree12      12      19,317      19,319        11,571              10,006
joints7     7       11,286      11,288        7,100               6,305
joints1     1       1,678       1,680         1,764               1,893
==========  ======  ==========  ============  ==================  ==================

The RTL figures are those of run top_22's bench, from one solver_out_last
to the next. The model counts a knot point from its start to the end of its
product, two cycles more. With three contexts every output word of the four
robots and of eight random trees is the one-context model's. A separate
comparison over the five vector cases (full range included) found the same
rows, SATURATED, RECIP_RANGE and SRAM contents, apart from the never-read
words 1 to 3 of each link's torque row. With ``--corrupt`` the check fails
(CHECK FAIL (11), 864 words differ on chain12).

Each part of the stagger rule was seen to matter in scratch runs of the same
model. With the stagger of any one of the eight passes that run every link
cut by one or by eight cycles, the model stops with a conflict on chain12
and tree12 (for example ``edge 4977: two contexts on macro 1`` in the Minv
forward pass). The forward kernel booked modulo 37 meets no port at a
stagger of 37, but its row distance is 59, and with four contexts all 288
output words of both 12-joint trees came out wrong. Today's ROM words
without the booking need staggers of up to 311 cycles (derivative pass) and
give 13,918 cycles on both 12-joint trees.

What binds afterwards is the SRAM port that every link of a pass uses: ii in
the Minv forward pass (162 accesses a link) and fp1 in the derivative pass
(147), together 3,432 cycles of staggers, then the three contexts in the
inertia and Minv backward passes. The folded ROM gave 10,562 cells with
yosys 0.69 (``synth`` and ``stat`` on the ROM alone, written to a scratch
file), today's ROM 10,198 by the same script, and three copies of the
unfolded ROM would take 31,344. With the rest counted, the change adds about
10,100 cells, which would bring the placed top to about 59,000 cells against
the ceiling of 60,000.

Not checked: no RTL, synthesis of the sequencer or timing of the change, so
the cost apart from the ROM and all timing figures are estimates. The
staggers are derived for any tree with parents numbered below their
children, and were simulated on the four test robots, eight random trees in
the check and twelve more in a scratch run. The loader, the output stream's
back-pressure and the overlap of knot points are not modelled, and a single
joint is 213 cycles slower than today.
