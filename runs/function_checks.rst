Function checks at commit b09c820
=================================

``signoff run`` with ``--only`` on each level, from the project's root. The
bench and mutant figures of godwit_fdd come from the run after the top bench
gained the second full-range knot point and the csr_rdata rule (2dc40d9, RTL
unchanged since b3e17d3).

=================  ======================  ======================
check              fdd_tile                godwit_fdd
=================  ======================  ======================
lock, design       PASS                    PASS
bench              PASS, 9 runs            PASS, 10 runs, about 15 s
mutants (all)      30 of 30                30 of 30
mutants (control)  20 of 20                17 of 20
coverage lines     100% (148 of 148)       99.83% (2,407 of 2,411)
coverage branches  100% (66 of 66)         99.73% (1,852 of 1,857)
=================  ======================  ======================

The top's workload run prints ``FIGURE knot_cycles 19317``. The lines that
the top bench does not reach are in fdd_sequencer (lines 411, 521, 562, 563
and the branch at 664). They were not analysed this round, so no exclusion
is written for them.

The three surviving control mutants of the top (97, 99 and 107) change
nothing that the ports can show; the verification notes give the reason for
each. Gate-level simulation, equivalence and the layout checks of the top
were not run.
