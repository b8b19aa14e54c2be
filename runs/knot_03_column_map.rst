Knot interval: Minv sweeps mapped by column (model)
===================================================

The knot interval is 19,317 cycles at 12 joints on the RTL (chain12 and
tree12), against 160. The Minv backward, Minv forward and derivative passes
took 434, 272 and 337 of a link's 1,587 slots. In the Minv backward kernel
each link read and wrote back its parent's 21-word articulated inertia and
walked all twelve column carries through fp0 rows 0xC0 to 0xD7, and the
forward kernel loaded every ancestor's S and Minv row from SRAM. The
derivative kernel loaded the operands of every sum afresh, 300 words a link.
So the SRAM macros saw 3,000 to 4,700 port cycles each a knot point, and on
the chain the Minv sweeps alone had a dependent path of about 3,500 cycles.

We mapped the Minv sweeps by column across the tiles, as the Engine schedule
document describes in its section Knot interval, subsection Column-mapped
Minv sweeps. The articulated inertia is never formed: U_k starts as
IC_k S_k in link k's tile, and every link below it subtracts its term from
the tiles of its ancestors over the broadcast bus. The carries and the Minv
columns stay in the tiles' entries too. The derivative kernel now holds its
operands in entries between sums, and every kernel of the new program takes
a word from the macro's read-data register when that register still holds
the row. The program is the mapping ``column`` of ``model/kernels.py``. The
link mapping, which the RTL's ROM runs, is unchanged, and its generated ROM
is identical to ``rtl/fdd_kernel_rom.sv``.

The model decodes three new codes (a move from the output register of tile
mcol, an entry code for entry 12 + link, and gathered-pair writes for the
64-bit macros). The RTL has none of them yet. The change in
``model/machine.py`` is confined to the decode of one word, so the issue
logic is as before.

Because U is now built from the composite inertia, the column program rounds
at other words than the link program. Its tolerance therefore comes from a
float form of the same formulation (``minv_column_sweep`` in
``model/dynamics.py``), which matches inv(M) to 2e-12 on the four robots,
with the half-step error added where the column kernels round.

Runs (model, two cores):

* ``python3 model/check_model.py --mapping column``::

    chain12     0   11231     33.306  1.85e-02  1.03e-01      2.769  4.06e-03  1.34e-02
    tree12      1   11231    159.254  4.37e-01  2.08e+00      5.385  1.77e-02  9.45e-02
    joints7     0    6580   1707.862  2.32e+01  5.31e+01      2.209  2.54e-02  9.88e-02
    CHECK PASS

* ``python3 model/check_model.py --mapping column --corrupt`` ends with
  ``CHECK FAIL (7)``, as the link mapping does. ``make model-check`` now
  runs the check on both mappings.
* ``python3 model/schedule_report.py --mapping column``::

    bound, today's sequencer: chain12 11006 (issue slots, one word a cycle), ...
    bound, several tiles a cycle, one spine move a cycle: chain12 6677 (spine moves, one a cycle), ...
    bound, several tiles a cycle, spine not binding: chain12 3341 (dependent chain (estimate)), tree12 2262 (dependent chain (estimate))

* ``python3 model/check_model.py``, ``python3 model/check_review_cases.py``,
  ``python3 model/gen_cases.py --out`` to a scratch folder and
  ``python3 model/gen_kernel_rom.py --out`` to a scratch file, all on the
  link mapping. The checks pass, and the vectors and the ROM are identical
  to the committed ones.
* yosys ``synth -top fdd_kernel_rom``, then ``abc -g`` to simple gates, on
  the ROMs that ``gen_kernel_rom.py`` renders for both mappings: 10,228
  cells for the link mapping, 6,234 for the column mapping.

===========================================  ============  =========  ==========
figure (12 joints)                           RTL, link     model,     model,
                                                           link       column
===========================================  ============  =========  ==========
cycles a knot point, chain12                 19,317        19,319     11,231
cycles a knot point, tree12                  19,317        19,319     11,231
cycles a knot point, joints7                 11,286        11,288     6,580
cycles a knot point, joints1                 1,678         1,680      1,028
issue slots of the passes                    -             19,097     11,006
spine words into tiles                       -             10,680     4,032
fp1 port cycles                              -             4,696      1,042
fp0 port cycles                              -             3,710      1,214
ii port cycles                               -             3,271      847
dependent chain, chain12 (estimate)          -             5,789      3,341
ROM words                                    1,484         1,484      837
===========================================  ============  =========  ==========

On chain12 1,109 of 1,152 output words differ from the link mapping's, by at
most 1,331 steps (0.02), and on the first 7-joint state, which is nearly
singular, by up to 4.9 against an error of 18 to 23 from the float
reference in both. Sixteen random trees of 1 to 12 joints, run once by hand,
passed with both programs, the column program at no more than 0.54 of its
tolerance. The full-range case sets SATURATED and RECIP_RANGE as before, and
no case sets WRITE_CLASH.

Not checked: the RTL was not changed, so the new program has not run on the
RTL, and the sequencer and spine decodes it needs are neither written nor
synthesized nor timed (their size of about 100 gates is an estimate). The
dependent chain is an estimate from the scheduled kernels, not a simulation
of overlapping links. The bounds with several tiles a cycle are counts, not
a design. The interval stays far above 160 cycles.
