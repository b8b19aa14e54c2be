godwit_fdd: placement after the record-drop change
==================================================

The RTL now stores each knot buffer's joint count and drops a held record
whose count no longer matches JOINTS (commit c1cc41a). The change adds a
4-bit compare to the sequencer's start condition and two 4-bit registers to
stream in. We placed the top again to see that the margin held.

Run: ``make place-top THREADS=6`` at commit c1cc41a, SS, ideal clocks, on
the tile abstract of tile_04.

======================  ==========  ==========
figure                  top_06      top_07
======================  ==========  ==========
cells (no macros)       31,659      31,457
cell area (um2)         5,007       5,015
SLVT share              2.9%        4.0%
utilization             53.9%       53.9%
WNS at SS (ps)          +11.7       +9.6
TNS at SS (ps)          0           0
======================  ==========  ==========

The worst path is now the sequencer's kernel fetch::

    Startpoint: u_sequencer.pc[2]$_SDFFE_PN0P_
    Endpoint: u_sequencer.rom_saddr[1]$_DFFE_PP_
               9.57   slack (MET)

The figures rest on the tile's placed abstract and the SRAMs' typical-only
views, so they are estimates. Not checked here: hold, the clock tree and
routing.
