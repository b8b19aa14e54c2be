Register-file size from the first tile synthesis
================================================

The tile's RTL at commit d7ff03a was synthesised with the project's flow
settings (flow/fdd_tile/config.mk and flow/synth.tcl: LVT first, adders
through ABC, hierarchical, clock gates, DFFHQx4 excluded) at several values of
ENTRIES. The 24-entry run is the flow's own synthesis. The other values were
run from scratch copies of the RTL with only the parameter's default changed,
since the design is never built with a parameter override.

=======  =============================  ==================
ENTRIES  cells (yosys stat, fdd_tile)   distance to 26,000
=======  =============================  ==================
23       25,545                         -455
24       25,620                         -380
25       27,064                         +1,064
26       28,308                         +2,308
28       29,357                         +3,357
=======  =============================  ==================

The count is not linear in ENTRIES because the 32-leaf read trees are pruned
differently at each size and because ABC restructures the decode. 24 entries
come nearest 26,000 cells, and they also hold exactly the product's 24 column
words, so ENTRIES stays at 24. The 12 placed tiles then hold about
12 x 24,066 = 288,800 cells (placed count, see the fdd_tile placement record).
