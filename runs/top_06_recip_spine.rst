godwit_fdd: reciprocal step in parallel form
============================================

top_05 ended its placement at -33.8 ps on the reciprocal unit's remainder
step, which did two restoring subtractions in series each cycle (about 28
gates). We rewrote the step as three trial subtractions of D, 2D and 3D side
by side, with 3D registered when a division starts. The quotient bits and
the latency (17 steps) are the same, so the kernels and vectors did not
change. A scratch unit test against 2^32/D with round-half-even over 3,000
divisors gave no error, and 1,947 errors with one remainder select swapped.

The same commit range also rewrote the spine's stage-register write as four
word enables, with no change of function (the mutant check could not run
on the indexed form, see the verification notes).

Run: ``make place-top THREADS=6`` at commit b3e17d3, SS, ideal clocks.

======================  ==========  ==========
figure                  top_05      top_06
======================  ==========  ==========
cells (no macros)       32,278      31,659
cell area (um2)         5,091       5,007
SLVT share              3.9%        2.9%
utilization             53.9%       53.9%
WNS at SS (ps)          -33.8       +11.7
TNS at SS (ps)          -438.7      0
======================  ==========  ==========

The worst path now runs from the spine register to a tile's input
register across the band::

    Startpoint: u_spine.spine_q[28]$_DFFE_PP_
    Endpoint: u_spine.tile_in_data[380]$_DFFE_PP_
              11.74   slack (MET)

followed by the sequencer's operation decode (+12.3 ps). The figures rest on
the tile's placed abstract and the SRAMs' typical-only views, so they are
estimates. Not checked here: hold, the clock tree and routing.
