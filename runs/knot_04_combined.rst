Knot interval: column mapping on the staggered sequencer (model)
================================================================

Two model designs for the knot interval were built apart: the staggered
sequencer with three issue contexts (run record knot_02, 10,006 cycles at 12
joints) and the column-mapped Minv sweeps with kept operands (run record
knot_03, 11,231 cycles on today's sequencer). We merged them so that both
stay selectable (``--contexts`` and ``--mapping``) and ran the column program
on three contexts. The Engine schedule document describes the result in its
section Knot interval, subsection Column mapping on the staggered sequencer.

They compose with one new path in the top. Source code 5 of the column
program reads the output register of any tile, and a context's own source
select reaches only its four tiles, so the combined top needs one select
over all twelve output registers in front of the broadcast register. The
model now stops with an error if a context sends a column word anywhere
else. The output fields of the operation registers need the context select
that the lane fields have. The other needs are assembler rules. The
read-data register of a macro is shared by the contexts, and a load of the
column program may take its word from it several cycles after the read. In
a scratch run with that rule taken out of the assembler the staggers were
shorter (derivative 76 against 103), and 288 output words of each 12-joint
tree were wrong, with no conflict reported by the model. The assembler books each reuse window of a read-data register modulo the
stagger, holds the lanes and output registers of every tile while a link
uses them in other tiles, holds the broadcast bus until a word's last use
and keeps each column pass's entry hop.

Commands, each pinned to one core::

    make model-check
    python3 model/check_model.py --contexts 3 --mapping column --corrupt
    python3 model/check_model.py --contexts 2 --mapping column
    python3 model/check_model.py --contexts 4 --mapping column
    python3 model/schedule_report.py --bounds
    python3 model/schedule_report.py --bounds --contexts 3
    python3 model/schedule_report.py --mapping column
    python3 model/schedule_report.py --bounds --contexts 3 --mapping column
    python3 model/gen_kernel_rom.py --out <scratch>/fdd_kernel_rom.sv
    python3 model/gen_cases.py --out <scratch>/cases

``make model-check`` now also runs both mappings on three contexts. From
``check_model.py --contexts 3 --mapping column``::

    3 issue contexts, staggers 53 49 66 47 12 53 21 26 30 103 44 24
    chain12: 0 output words differ from the one-context model
    chain12     0    6335     33.306  1.85e-02  1.03e-01      2.769  4.06e-03  1.34e-02
    tree12: 0 output words differ from the one-context model
    tree12      1    6335    159.254  4.37e-01  2.08e+00      5.385  1.77e-02  9.45e-02
    random trees: 0 output words differ from the one-context model
    CHECK PASS

With ``--corrupt`` it ends ``CHECK FAIL (11)`` (864 words differ on
chain12). The four other checks of ``make model-check`` pass with their
figures unchanged (19,319, 11,231 and 10,006 cycles at 12 joints). The ROM
that ``gen_kernel_rom.py`` writes is identical to ``rtl/fdd_kernel_rom.sv``,
and the 15 files that ``gen_cases.py`` writes are identical to those in
``tests/cases/``. The bound and stagger tables of the link mapping are as
before, with one more column in the stagger table.

==========================  ========  ===========  ========  ==============
cycles a knot point         link      link,        column    column,
(model)                                3 contexts            3 contexts
==========================  ========  ===========  ========  ==============
chain12, tree12 (12)        19,319    10,006       11,231    6,335
joints7                     11,288    6,305        6,580     3,969
joints1                     1,680     1,893        1,028     1,159
issue bound (chain)         19,241    7,266        11,150    4,241
dependent chain (chain)     4,193     5,704        3,054     3,328
folded ROM, yosys cells     -         10,562       -         6,423
==========================  ========  ===========  ========  ==============

Three contexts bind first. The derivative and inertia runs are so long that
their staggers are a third of a run, and these passes with the articulated
start take 2,534 of the 6,335 cycles. The SRAM ports of the forward,
backward and pairs passes come next (1,862 cycles), then the entry hops of
the articulated and column passes (968). Four contexts give 6,041 cycles,
because the port booking stretches the derivative run to 349 cycles, and
two give 7,233. In a scratch run we cut each pass's stagger by one and by
eight cycles. Cut by eight, every pass stopped the model with a conflict on
both 12-joint trees. Cut by one, every pass did so or gave wrong words,
except the articulated, column and rows passes, whose entry hops and lane
holds are therefore safe rather than tight. Without the entry hops the
check gives 6,236 cycles with matching outputs. The fill pass at one cycle
less gave 132 wrong words on the chain and 48 on the tree with no conflict
reported, which is the read-data hazard again. The five vector cases, full range included, gave the
same rows, SATURATED and RECIP_RANGE on three contexts as on one, and the
same SRAM words apart from words 1 to 3 of each torque row, which are never
read.

The folded ROMs were synthesized alone with yosys 0.69 (``synth``, then
``stat``) from a scratch script that folds the staggered program. The same
script gives 10,198 cells for today's ``rtl/fdd_kernel_rom.sv``.

Not checked: no RTL was written or changed, so the column select, the
output-field select, the three entry substitutions and the gathered-pair
write data (about 1,200 gates) are counted, not synthesized or timed, and
the top's total of about 54,700 placed cells is an estimate. The staggers
were simulated on the four test robots, eight random trees, the five vector
cases and the stagger cuts above, not proved for every tree. The loader,
back-pressure of the output stream and overlapping knot points are not
modelled. A single joint is 131 cycles slower than on one context.
