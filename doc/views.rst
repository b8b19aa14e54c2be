Godwit-FDD hand-off views
=========================

Godwit-FDD reaches chip integration as the routed top, godwit_fdd, which
holds twelve instances of the routed tile, fdd_tile. The integrator places
godwit_fdd as one block and needs the tile's views only to time or simulate
through the tiles. ``make views`` writes both levels' views from the routed
databases (``build/LEVEL/6_final.odb`` and ``final.gds``) into
``build/LEVEL/views``, reads every one of them back and lists them in
``runs/views_manifest.csv``.

Views
-----

==============================  =============================================================
file                            contents
==============================  =============================================================
``LEVEL.gds``                   layout, copied from ``final.gds``, with filler cells and taps
``LEVEL.lef``                   abstract: outline, pins, supply pins and obstructions
``LEVEL_SS.lib``, ``_TT``,      timing model at each corner, each written in an OpenROAD
``_FF``                         session of its own
``LEVEL.v``                     netlist with every cell of the layout, fill and taps included
``LEVEL_logical.v``             netlist without the physical-only cells (fill, taps, decaps,
                                end caps, antenna cells)
``LEVEL.spef``                  parasitics extracted with the kit's rules (one set for all
                                corners)
``LEVEL.func.sdc``,             integration constraints by mode
``LEVEL.shift.sdc``
``LEVEL.chains``                scan-chain description
==============================  =============================================================

The top's views folder also holds ``godwit_fdd_port_reference_CORNER.txt``.
Our flat timing reads them, and they are not part of the hand-off.

Abstracts
---------

The abstracts come from ``write_abstract_lef -bloat_occupied_layers``, so
every layer that a level uses is covered by one obstruction over the extent
of its shapes, M1 to M6 in the tile and M1 to M9 at the top. Signal pins sit
on the die edge:

==========  ===============================  =======  ======  ================
level       pins                             edge     layer   count
==========  ===============================  =======  ======  ================
fdd_tile    every signal port                south    M5      167
fdd_tile    VDD, VSS                         -        M6      2
godwit_fdd  solver_in_*, solver_out_*,       west     M4      263
            core_rst_n
godwit_fdd  csr_*, clocks, cfg_rst_n,        south    M5      100
            scan_*
godwit_fdd  VDD, VSS                         -        M9      2
==========  ===============================  =======  ======  ================

The top's keep-out for the process monitor and thermal sensor (x = 406.32
to 431.32 um, y = 132.22 to 157.22 um) is written into the top's OBS on M1
to M7, the layers on which it holds a routing blockage in the database. The
bloated layers already cover it, so it adds no blockage of its own, but it
shows where the keep-out is. M8 and M9, which carry the top's power grid and
its supply pins, are obstructed like the other layers.

The obstructions stop where the shapes stop. At the top they end at
x = 572.40 um and y = 287.30 um inside the 574.56 x 289.44 um outline, and
in the tile they leave about 0.75 um at the west edge and 1 um at the east
and north edges. No shape of either block lies in those strips.

Fill
----

The finish stage fills every empty site with the plain filler cells
(FILLER and FILLERxp5 in all three thresholds), and the GDS is streamed
from that database, so it carries them with the taps:

==========  =============  ======
level       filler cells   taps
==========  =============  ======
fdd_tile    87,277         1,004
godwit_fdd  2,132,344      18,579
==========  =============  ======

The counts are from the databases of runs tile_20 and top_22 and match
the instances in the GDS files. There is no metal density fill. The flow
has no fill step, and the ASAP7 platform of OpenROAD-flow-scripts gives no
fill rules. The GDS of the top leaves the SRAM cells empty, because the kit
has no layout for them.

Constraints
-----------

The integration SDC files are written by ``flow/tcl/views_sdc.tcl`` from
the level's own files in ``constraints/``. It reads the routed database and
the view's SPEF, sources the constraints as the views stage does, and writes
them out again with OpenSTA's ``write_sdc``. They hold the same clocks,
uncertainty, derates, case analysis, port delays, loads and exceptions as
the project's files, with these differences:

* There is no ``set_driving_cell``. The project's files drive every input
  (and the top's clocks) from BUFx2_ASAP7_75t_L, which stands in for the
  integrator's own cells. The Liberty views are written without drivers
  too.
* Port delays count from one fixed register clock pin at each clock. The
  project's files call ``at_mean_arrival`` from the sign-off package, which
  picks the register nearest the mean clock arrival when the file is read.
  The written files name the register that it picked at SS on the view's
  SPEF, the same one as the views stage's SS reference file. At TT and FF
  the views stage picks other registers (at the top, core_clk counts from
  u_fp0.rdata[70] at FF), so at those corners the integration files count
  from a register near the mean rather than the nearest one.
* The clocks are propagated, since the tree is built.
* The files are plain SDC, one command per object. They source nothing and
  hold no Tcl variables or conditions, so ``::tile_abstract`` and
  ``::port_reference`` are gone.
* The derates stand as one value for cell and net delays, and the SRAM
  derate names the kit's library cells (``fakeram_256x64/fakeram_256x64``).

The flow's own margins (the top's 54 ps of setup uncertainty on the tiles'
clock pins, in ``flow/godwit_fdd/margins.tcl``) were never in the SDC and
are not in these files either.

Read-back check
---------------

``make views-check`` reads every view back with the tool that would use it
and fails on a missing or empty file, a load error, or any warning. In
OpenROAD, each level gets two sessions, because a session holds one mode:

* the full netlist, linked against the ASAP7 cells and the level's macros
  (the SRAMs and the tile's own views at the top), its SPEF and the func
  SDC, then the abstract and the three Liberty views
* the logical netlist with the same SPEF and the shift SDC

Link may warn only about physical-only cells without a Liberty cell. Every
driver with a load must be annotated. Drivers without a load have no wire to
extract: the outputs of the CTS dummy loads (137 in the tile, 601 at the
top) and the twelve tiles' spine_out_valid, which the top leaves unread.
Every SDC must time some path and hold no
``set_driving_cell``. The abstract's signal pins must equal the netlist's
ports, each Liberty view must have a pin for every port, and the top's
abstract must have the 25 x 25 um keep-out on M1 to M7. KLayout, through
``$PYTHON_EXE``, loads each GDS and checks that the only top cell is the
level and that every cell has shapes, the SRAM cells excepted.

On the views of runs tile_20 and top_22 every session passed. The worst
slacks that the sessions print are OpenSTA figures at SS with the views'
SPEF and the integration SDC, not sign-off figures:

==========  ======  ==================  =================
level       mode    worst setup (ps)    worst hold (ps)
==========  ======  ==================  =================
fdd_tile    func    +5.9                +2.1
fdd_tile    shift   +7,817.5            +14.0
godwit_fdd  func    +2.1                +1.3
godwit_fdd  shift   +86.3               +29.9
==========  ======  ==================  =================

``make views-check-damaged`` shows that the check fails. It links the tile's
views into ``build/views_damaged``, cuts the abstract at half its length and
the GDS by its last 100 bytes, and passes only when the check fails on both.

Manifest
--------

``make views-manifest RUN=NAME`` (or ``TILE_RUN`` and ``TOP_RUN`` when the
levels come from different runs) writes ``runs/views_manifest.csv`` with
``scripts/views_manifest.py``: the level, run, commit, view, file name, size
and SHA-256 of every view. The commit is the one whose scripts wrote the
views, and the run names the routed database they came from. A commit with
uncommitted changes to tracked files carries the suffix ``-dirty``.
``make views`` ends with the manifest, after the check has passed.
