Engine schedule
===============

The engine computes a knot point as a fixed list of kernel passes followed by
the dense product. A kernel is a straight-line program for one link's tile.
The sequencer runs each pass over the links in tree order, one link after the
other, and the spine carries every word between the tiles, the SRAMs, the
reciprocal unit and the broadcast bus, one word a cycle. 24 entries are not
enough to keep a link's state between kernels, so what outlives a kernel is
stored in the link's own SRAM rows, and a child reads its parent's words from
the parent's rows. The Minv sweeps are the exception: they run by column
across the tiles and keep their columns in the entries (Column-mapped Minv
sweeps, under Knot interval).
The sequencer takes JOINTS, PARENT_k and BASE_ACCEL_* at the start of each
knot point, so a knot point in progress keeps its tree when ENABLE is cleared
and those registers are written before it ends.

The kernels are written in ``model/kernels.py`` and assembled by
``model/assembler.py``, which gives every named value an entry and places each
operation at the earliest issue slot that its operands and the common
resources allow. ``model/gen_kernel_rom.py`` writes the result into
``rtl/fdd_kernel_rom.sv``. ``model/kernels.py`` holds two programs: the
column mapping, which the ROM holds, and the link mapping, with which the
engine was first built and which ``--mapping link`` selects in every model
script. The register-level model in ``model/machine.py`` runs the same ROM
words, edge by edge, and is the bit-exact reference for the RTL and for the
test vectors.

Formulation
-----------

We work in world (base) coordinates throughout, as Carpentier and Mansard do
in their analytical RNEA derivatives. Then a parent's velocity adds to a
child's without a transform, composite quantities of a subtree are plain
sums, and all pair terms are dot products of world vectors that any tile can
form from a broadcast.

The base counts as a link with R = 1, o = 0, v = 0 and a = (0, 0, 0, g).
For link k with parent p the forward passes compute:

=================================================  ==========================================
quantity                                           kernel
=================================================  ==========================================
R_k = R_p E^T, o_k = o_p + R_p r                   forward
S_k = (z, o_k x z) with z the third column of R_k  forward
v_k = v_p + S_k qd_k                               forward
Psi-dot_k = v_p x S_k                              forward
a_k = a_p + S_k qdd_k + Psi-dot_k qd_k             forward
Psi-ddot_k = a_p x S_k + v_p x Psi-dot_k           forward
I_k about the world origin (m, h_w, I_W)           inertia
f_k = I_k a_k + v_k x* I_k v_k, momentum I_k v_k   inertia
C_k = v_k x* I_k - I_k v_k x (hdot, Idot_W)        inertia
=================================================  ==========================================

The backward pass adds F = sum of f, the composite inertia I^C, the
composite momentum h^C and the composite rate C^C of the subtree into the
parent's rows. With these, for j an ancestor of i or i itself:

* dtau/dq[i][j] = alpha_i . Psi-ddot_j + beta_i . Psi-dot_j
* dtau/dqd[i][j] = 2 alpha_i . Psi-dot_j + beta_i . S_j

and for i a strict ancestor of j:

* dtau/dq[i][j] = S_i . G_j, dtau/dqd[i][j] = S_i . H_j

where alpha = I^C S, beta = C^C S - S x* h^C, G = S x* F + I^C Psi-ddot +
C^C Psi-dot + Psi-dot x* h^C and H = 2 I^C Psi-dot + C^C S + S x* h^C, all of
link i or j as written. Other pairs are zero. Only per-link vectors are
stored, never link-joint pairs (DR4).

Minv follows Carpentier's three sweeps on the world inertias, with two
changes that keep the storage per link. In the backward sweep the force
columns F_k[:, j] travel from link j to the root along one path, so one carry
vector c_j per column is enough. At link k, Minv[k][j] = -(1/D_k) S_k . c_j
(plus 1/D_k for j = k), and then c_j += U_k Minv[k][j]. The forward sweep forms
full rows, Minv[k][:] = backward row - sum over ancestors a of
(U_k . S_a / D_k) Minv[a][:], which uses only the ancestors' finished rows.
For a one-joint arm of inertia 0.5 the unit returns Minv = 2.0 exactly (R2).

The float reference in ``model/dynamics.py`` checks the formulation itself.
On the four test robots the analytical dtau matches central differences of
RNEA to 2e-8, the three-sweep Minv matches inv(M) to 1e-11, and -Minv dtau
matches differences of forward dynamics to 1e-6.

Passes
------

==============  ========  ======================================================  ==========
pass            order     work                                                    slots/link
==============  ========  ======================================================  ==========
base            once      identity, zero velocity, base acceleration              53
forward         forward   R, o, S, v, a, Psi-dot, Psi-ddot                        126
inertia         forward   world inertia, momentum, force, inertia rate, IA = I    206
backward        backward  torque, then F, I^C, h^C, C^C into the parent's rows    127
minv_backward   backward  U, D, 1/D, IA of the parent, column carries, rows       434
minv_forward    forward   final Minv rows                                         272
derivative      forward   G and H, then alpha, 2 alpha, beta, S in entries 0-23   337
pairs           forward   broadcast of link j, dtau column j gathered to SRAM     52
fill            forward   column j of dtau/dq and dtau/dqd into entries 0-23      33
==============  ========  ======================================================  ==========

The table is the link mapping's. The column mapping replaces minv_backward
and minv_forward by five passes and shortens inertia and derivative (its
table is under Column-mapped Minv sweeps). A slot count includes the
kernel's drain and the two cycles in which the sequencer refills its
instruction register and steps to the next link, so a kernel never overlaps
the next link's. The product then runs as the specification's Product
mapping says.

The pairs pass uses the broadcast bus. For link j it reads Psi-ddot_j,
Psi-dot_j, S_j, G_j, H_j and a zero from SRAM onto the bus, 31 words, and
every tile issues the lane products that its relation to j calls for (the
lane roles subtree, ancestors and other in the table below). Tile i then holds
dtau/dq[i][j] in lane A's write-back register and dtau/dqd[i][j] in lane B's.
The spine gathers the twelve output registers in one cycle, which is column j,
and writes it to SRAM in three rows. The fill pass loads the columns into the
entries that the product reads.

Memory map
----------

Rows are those of the knot buffer in use. Link k owns rows 16k to 16k+15 of
each macro, and link 15 (the base) owns rows 0xF0 to 0xFF.

========  ====================  ===========================================================
macro     rows of link k        contents
========  ====================  ===========================================================
lt        0-11                  knot record, words 2w and 2w+1 in row w (loader)
lt        12-14                 H
ii        0-4                   inertia rate hdot, Idot_W, summed over the subtree
ii        8-13                  Minv row k, columns 2r and 2r+1 in row 8+r
fp0       0-2                   R (row-major), o
fp0       3-6                   v, a
fp0       7-9                   m, h_w, I_W, summed over the subtree
fp0       10-11                 f, then F
fp0       12-13                 U, 1/D
fp0       14-15                 G
fp0       0xC0-0xD7             Minv column carries of all links, two rows a column
fp1       0-5                   S, Psi-dot, Psi-ddot
fp1       6-7                   momentum, summed over the subtree
fp1       8                     torque (not used by the outputs)
fp1       10-15                 articulated inertia (21 words), later dtau columns
========  ====================  ===========================================================

In the link mapping the articulated inertias sit in fp1 rather than in the
inverse-inertia macro, because 21 words do not fit in the eight 64-bit rows
that a link has there below its Minv row. The column mapping, which the ROM
holds, never forms them. It differs from the table in three places: fp1
rows 10 to 15 of a link hold only the dtau columns, ii rows 5 to 7 hold
W = U/D (two words a row), and the carry rows at fp0 0xC0 to 0xD7 are not
used.

Microinstruction
----------------

One ROM word is one issue slot. The ROM holds the column mapping's 837
words of 96 bits (the link mapping had 1,484), and a pass table of up to 16
entries gives each pass its start address and order. The column mapping has
12 passes.

=========  =====  ===========================================================================
field      bits   meaning
=========  =====  ===========================================================================
end        1      last word of the kernel
wait       3      idle slots after this word
lrole      3      tiles that get the lane fields: 0 none, 1 own link, 2 parent, 3 all,
                  4 subtree of the link, 5 strict ancestors, 6 all others
a_*, b_*   22+22  lane fields, as the tile's operation word
orole      2      tiles that load their output register: 0 none, 1 own, 2 parent, 3 all
osel       2      op_out_sel of those tiles
oaddr      5      op_out_addr
msrc       3      move source: 0 none, 1 output register of the orole tile, 2 SRAM read
                  data, 3 reciprocal, 4 constant, 5 output register of tile mcol
                  (zero when the word's column mask fails)
mword      3      SRAM word of a move (0-3), constant code (0 zero, 1 one, 2-4 base
                  acceleration x, y, z), or write data of an SRAM write: 0 stage
                  register, 1-3 gathered third, 5-7 words 2 and 3 of gathered third
                  1-3 moved to the low half (for the 64-bit macros)
mdst       3      move destination: 1 own tile entry, 2 parent tile entry, 3 broadcast,
                  4 reciprocal, 5 stage register word
maddr      5      destination entry, or stage word
gather     1      load all twelve output registers into the result register
sop        2      SRAM request: 1 read, 2 write
smacro     2      0 link transforms, 1 inverse inertia, 2 and 3 force partials
smode      2      address: 0 absolute, 1 16k + saddr, 2 16p + saddr (p the parent)
saddr      8      row
mmask      3      column mask: 1 subtree, 2 strict subtree, 3 strict ancestor, 4 the link,
                  5 the link has a parent (mcol unused)
mcol       4      column of the mask
=========  =====  ===========================================================================

Entry code 31 in any entry field (lane rd0, rd1 and wr_addr, oaddr and
maddr of a move into a tile) stands for entry 12 + link, the link's own word
of a column that every tile holds. The sequencer replaces the code as it
loads the instruction register, so the issue decode sees a plain entry. The
assembler therefore never places a value in entry 31, and
``model/gen_kernel_rom.py`` refuses to build the column mapping for fewer
than 24 entries.

A masked move delivers zero and a masked SRAM write is dropped when column
mcol does not stand in the mask's relation to the link. The Minv kernels use
this to run the same code for every column. The backward kernels use mask 5
to skip their sums into the parent's rows for a link on the base. The base's
rows of those sums are never written, and adding up SRAM contents of unknown
value could saturate a lane and set SATURATED.

Slot distances that the assembler keeps (slot n is the edge at which the
sequencer registers a word, and the tile registers the operation one edge
later):

=====================================================  ========
event                                                  slots
=====================================================  ========
last product of a sum to a dependent operation         5
move to the destination tile's op_in_wr                4
move to a read of the written entry                    5
move to a lane operation that uses the broadcast        3
move to the stage register, before its SRAM write      3
move into the reciprocal unit to a move out of it      20
=====================================================  ========

A move from one tile to another uses the five registers of the hop budget,
one edge each: the tile output register, the spine register, the repeater in
front of the destination, the destination's spine input register and the
register-file write. The ROM is read into an instruction register one cycle
before issue, so the ROM and the issue decode each have a cycle of their own.

Knot interval
-------------

The RTL runs the column mapping. The tables of this section up to the
staggered design are the link mapping's, which the top of run top_22 ran,
and show what bound it. SRAM port cycles in them count every request word,
so a masked write that the sequencer drops counts too. The link-mapping
columns of the table under Column-mapped Minv sweeps leave those out, which
is why their fp0, fp1 and ii figures are lower.

Per knot point at 12 joints, link mapping
(``python3 model/schedule_report.py``):

==========================================  ===========  ===========
resource                                    chain        branched
==========================================  ===========  ===========
issue slots of all passes                   19,097       19,097
lane issue slots of the sweeps              15,948       15,948
lane products a tile, product               288          288
spine words into tiles                      10,680       10,680
spine words out of tiles                    3,096        3,096
broadcast words (pairs, product)            372 + 144    372 + 144
lt port cycles (loader 144 writes)          396 + 144    396 + 144
ii port cycles (product 144 reads)          3,132 + 144  3,132 + 144
fp0 port cycles                             3,847        3,847
fp1 port cycles                             4,704        4,704
free entries during the product             0            0
==========================================  ===========  ===========

Each tile runs its own link's kernels, so per tile and knot point:

=========================================  =============  =============
resource                                   chain          branched
=========================================  =============  =============
lane products of its own kernels           1,291          1,291
lane products of the pairs pass            156 to 288     98 to 156
lane products of the product               288            288
spine words in                             890            890
spine words out (stores, reciprocal)       258            258
output-register loads for the gathers      24             24
broadcast words received                   516            516
free entries while other links run         24             24
free entries during the product            0              0
=========================================  =============  =============

The chain and the branched tree cost the same, because links run one after
the other whatever the tree. The figures grow with N as 1,587 slots a link.
A lane issue slot of the pairs pass drives every tile of its role at once.

Lower bounds
~~~~~~~~~~~~

Each resource bounds the interval from below by the work it must do for one
knot point over what it can do in a cycle, rounded up. For the link mapping
on the top of run top_22 (``python3 model/schedule_report.py --bounds``):

=====================================  ==========  ===========  =============  ==============
resource                               chain work  chain bound  branched work  branched bound
=====================================  ==========  ===========  =============  ==============
lane products, busiest tile (2 lanes)  1,867       934          1,735          868
issue slots (1 a cycle)                19,241      19,241       19,241         19,241
spine moves (1 a cycle)                14,392      14,392       14,392         14,392
spine words into one tile (1 a cycle)  890         890          890            890
broadcast words (1 a cycle)            516         516          516            516
lt port cycles (1 a cycle)             396         396          396            396
ii port cycles (1 a cycle)             3,276       3,276        3,276          3,276
fp0 port cycles (1 a cycle)            3,847       3,847        3,847          3,847
fp1 port cycles (1 a cycle)            4,704       4,704        4,704          4,704
dependent chain, one knot point        4,193       4,193        2,660          2,660
dependent chain, two knot buffers      4,193       2,097        2,660          1,330
=====================================  ==========  ===========  =============  ==============

A tile's products can only go to its own two lanes, so the busiest tile sets
the lane bound. In the chain that is tile 11, which is in the subtree of
every link during the pairs pass. Issue slots are all cycles that the
sequencer spends on a link (the kernel's slots, the instruction-register
fill and the end cycle) plus the 144 product rows. Spine moves are all words
through the spine's source select, whether they go into a tile, the stage
register, the reciprocal unit or the broadcast bus. Port cycles count the
macro of the knot buffer in use. The loader's 144 writes of the next record
go to the other link-transform macro, so they are left out.

The dependent chain is the longest path through one knot point with
unlimited lanes, issue and spine. A link's kernels follow one another, and a
link starts a pass no sooner than one row distance after its parent (forward
passes) or after each of its children (backward passes). The row distance is
the least spacing of two link starts that keeps every SRAM row's reads and
writes in link order, taken from the kernels' own slots. The pairs pass waits
for every derivative kernel and the fill pass for every column, and the
product adds N x N cycles. With two knot buffers at most two knot points are
in flight, so overlapping them could at best halve the chain (last row).
Because the two macros of a pair serve alternate knot points, the same
overlap would at best halve the port bounds as well, and it would leave the
other rows as they are.

Issue slots bound the link mapping. 19,241 of the 19,317 cycles that the
RTL took with it are issue slots, because one context issues one word a
cycle for one link. The next
bounds are the spine's single source select (14,392 moves) and the fp1 macro
(4,704 port cycles). The lanes (934 cycles) and the broadcast bus (516) are
far from binding. Against the 160-cycle target the issue bound is 120 times
over. Even the chain's dependent path alone, 4,193 cycles or 2,097 with two
knot points in flight, is 13 times over, so the target is missed by the
formulation and storage as much as by the issue order.

Measured with the RTL (top testbench in Verilator, from one
``solver_out_last`` to the next), with the link mapping in run top_22 and
with the column mapping at commit a665f7f:

==========  ======  ============  ==============
case        joints  link mapping  column mapping
==========  ======  ============  ==============
chain12     12      19,317        11,229
tree12      12      19,317        11,229
joints7     7       11,286        6,578
joints1     1       1,678         1,026
==========  ======  ============  ==============

The model counts a knot point from its start to the end of its product,
which is two cycles more than the bench's count in every case (11,231 for
chain12). Tables of model figures below carry that offset.

The next knot point's sweeps do not overlap the product. The fill pass puts
the columns into all 24 entries, so no entry is free for them, and the
sequencer starts the next knot point after the product's last row.

Staggered multi-issue (model only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second design for the interval goes at the two bounds on top: issue
slots and the spine's one move a cycle. It leaves the signed-off tile as it
is, because every tile already has its own operation, spine input, output
and broadcast ports, and changes only the sequencer, the spine and the SRAM
request path. It exists in the model (``machine.Machine`` with
``contexts=3``), not in the RTL.

The sequencer gets three issue contexts. Link k always runs in context k mod
3, so each context serves four fixed tiles (context 0 serves tiles 0, 3, 6 and
9). Within a pass the links start a fixed stagger apart in pass order, and a
context never stalls. The kernel ROM is folded to match: row r of a pass holds
three words, those at cycles r, r + stagger and r + 2 x stagger of a link's
run, so one row read a cycle serves the three links in flight, and each
context takes its own link's word through a rotation. The pass table gives
each pass its first row, stagger, order and run length. The folded ROM has no
end field, so nothing in its words marks where a link's run ends, and the run
length (9 bits, for runs of up to 469 cycles) says so instead. A pass ends
with its last link's run, at (links - 1) x stagger + run cycles after its
start, and the next pass starts there, as today. The model ends every pass
this way. A run keeps today's instruction-register fill and end cycles as idle
cycles, so the kernels' slot distances stay as they are.

Each context has its own decode (link, parent, roles, masks and SRAM
address) and its own move path: a source select over its four tiles' output
registers, the SRAM rows, the reciprocal unit and the constants, then a
spine register, a stage register, an SRAM request register and the
four-slot pipeline of spine-input writes. A context's spine register drives
the repeaters of its own four tiles, so up to three words a cycle enter
three tiles, and no select sits in front of a repeater. Only the lane fields
of the operation registers need a select of all three contexts, because the
pairs pass drives the lanes of other links' tiles. The broadcast bus, the
reciprocal unit, the gather register and every SRAM macro stay single, and
the product runs as before.

There is no arbitration. The assembler chooses each pass's stagger so that
two links of a pass never meet, and the hardware only counts it out:

* Every macro gets at most one request a cycle. The assembler books each
  kernel's SRAM accesses modulo the stagger: an access at slot s holds every
  slot s + m x stagger, for m positive and negative, because the links
  before and after it both meet it there. It then places the kernel with
  that booking. (Booking only the later slots would let an access placed
  earlier at slot 48 meet one at slot 100 of the next link on fp0, with a
  stagger of 52.)
* The broadcast register, the reciprocal unit (from the divisor move to the
  result move), the gather register (from the gather to its last SRAM write)
  and, in the pairs pass, every tile's lane (from its first product to the
  gather of its write-back register) belong to one link at a time.
* Every SRAM row is read and written in the order that one link after the
  other gives. For every two accesses that can name the same row, one of
  them a write, the stagger must exceed the distance from the earlier link's
  access to the later link's. A link's own rows can meet its child's parent
  rows, two siblings' parent rows can meet, and an absolute row can meet any
  link row of the same address.
* Three contexts cover one link's run: 3 x stagger is at least the kernel's
  slots plus 2, so a ROM row never needs more than three words.

No kernel of either program moves a word into its parent's tile or drives
its parent's lanes or output register: the parent codes (mdst 2, orole 2
and lrole 2) occur in no ROM word. With three contexts a parent and its
child sit in different contexts on every link of the chain, and a context
reaches only its own four tiles, so the staggered sequencer drops those
codes rather than give them a path.

The staggers hold for any tree of up to 12 joints whose parents are numbered
below their children, so the sequencer needs no rule that depends on the
tree. The model raises an error if two contexts meet on a macro, on a tile's
lane, output register or spine input, on the broadcast or gather register or
on the reciprocal unit, if a context reaches a tile that is not its own, or
if a run needs more than three words in a ROM row. What sets each stagger
(``python3 model/schedule_report.py --bounds --contexts 3``):

=============  ===  ==============  ============  ==============  =======  =======================
pass           run  busiest port    row distance  run / contexts  stagger  meets at stagger - 1 on
=============  ===  ==============  ============  ==============  =======  =======================
forward        128  31 (fp0)        45            43              52       fp0 port
inertia        228  49 (fp0)        1             76              76       -
backward       129  37 (fp0)        36            43              49       fp0 port, fp1 port
minv_backward  469  98 (fp0)        128           157             160      fp1 port, fp0 port
minv_forward   389  162 (ii)        162           130             163      ii port
derivative     372  147 (fp1)       1             124             149      fp1 port, fp0 port
pairs          52   31 (broadcast)  1             18              48       fp1 port
fill           33   24 (fp1)        1             11              24       fp1 port
=============  ===  ==============  ============  ==============  =======  =======================

The last column names the resources on which two links of the placed words
would meet one cycle earlier. The count of accesses does not always set the
stagger, as the pairs pass shows. Its busiest resource is the broadcast bus
(31 words), but a link reads fp1 from slot 0 and writes its gathered column
there up to slot 47, so the next link's first read can come no sooner than
48 slots later. The lanes are held for less: a link owns lane A of every
tile from its first product at slot 3 to the gather at slot 38, and lane B
from slot 9 to slot 42, which alone would allow a stagger of 36.

Cycles a knot point, from one solver_out_last to the next in the RTL and
from the knot point's start to the end of its product in the model
(``python3 model/check_model.py`` with and without ``--contexts 3``):

==========  ======  =============  ===============  =====================
case        joints  RTL, today     model, today     model, three contexts
==========  ======  =============  ===============  =====================
chain12     12      19,317         19,319           10,006
tree12      12      19,317         19,319           10,006
joints7     7       11,286         11,288           6,305
joints1     1       1,678          1,680            1,893
==========  ======  =============  ===============  =====================

The model check passes with three contexts, and every output word of the
four robots, and of eight random trees of 2 to 12 joints with several links
on the base, equals the one-context model's. With the five vector cases
(including the full-range case) the rows, SATURATED and RECIP_RANGE are the
same too, and so is every SRAM word except words 1 to 3 of each link's
torque row, which hold whatever the context's stage register last held and
are never read. One joint is slower, because the kernels placed with the
booked macros are longer (the derivative kernel's run takes 372 cycles
against 337) and a single link has nothing to overlap. The booked program
also has 1,557 ROM words against 1,484. Two contexts give 11,571 cycles for
the 12-joint cases in the model.

Bounds of the staggered design, from the same command:

=======================================  ==========  ===========  =============  ==============
resource                                 chain work  chain bound  branched work  branched bound
=======================================  ==========  ===========  =============  ==============
lane products, busiest tile (2 lanes)    1,867       934          1,735          868
issue slots (3 a cycle, product rows 1)  21,797      7,362        21,797         7,362
spine moves (3 a cycle, product rows 1)  14,392      4,894        14,392         4,894
spine words into one tile (1 a cycle)    890         890          890            890
broadcast words (1 a cycle)              516         516          516            516
lt port cycles (1 a cycle)               396         396          396            396
ii port cycles (1 a cycle)               3,276       3,276        3,276          3,276
fp0 port cycles (1 a cycle)              3,847       3,847        3,847          3,847
fp1 port cycles (1 a cycle)              4,704       4,704        4,704          4,704
dependent chain, one knot point          5,704       5,704        3,345          3,345
dependent chain, two knot buffers        5,704       2,852        3,345          1,673
=======================================  ==========  ===========  =============  ==============

The 144 product rows are issued by the sequencer alone, one a cycle, so the
issue bound is (21,797 - 144) / 3 + 144 = 7,362 cycles, rounded up, and the
spine's is (14,392 - 144) / 3 + 144 = 4,894. Only one context can use the
broadcast bus or the reciprocal unit in a cycle, and the broadcast bus has
its own row. The booked kernels are longer, so the issue work grows to
21,797 context cycles. The
interval of 10,006 cycles sits well above every bound, because a pass takes
eleven staggers and one run, and each stagger is set by the one resource that
its pass uses most. The ii macro sets it in the Minv forward pass (162
accesses a link, stagger 163), fp1 in the derivative pass (147, stagger 149)
and in the fill pass, so 3,696 cycles are staggers set by one macro. The three
contexts set it, or nearly, in the inertia and Minv backward passes (one run
over three), and the row distance together with the booking in the forward and
backward passes. What binds next is therefore the SRAM port of one macro per
pass, which every link of the pass uses, and after it the context count. Fewer
accesses a link would help most: a row read that feeds all the words of the
row, and reads of ancestors' Minv rows for real ancestors only. The 160-cycle
target stays out of reach of this design, since even its dependent chain is
5,704 cycles.

Cost in the top. The folded ROM (774 rows of 276 bits, without the end and
wait fields) gave 10,562 cells in a generic yosys synthesis of the ROM
alone, against 10,198 for today's ROM by the same script, so folding costs
almost nothing. Three copies of the unfolded, booked ROM (1,557 words,
10,448 cells each) would cost about 21,000 cells more. The rest is counted,
not synthesized:

================================================================  ==================
item                                                              three contexts
================================================================  ==================
folded kernel ROM, one read a cycle                               +364 cells
276-bit row register in place of the 96-bit instruction register  +180 flops
rotation of the three words to the contexts                       about 1,400 gates
two more context decoders                                         about 2,000 gates
two more move paths (registers)                                   about 700 flops
three source selects over four tiles in place of one over twelve  about 1,000 gates
3:1 select of the lane fields of 12 operation registers           about 2,100 gates
3:1 select of SRAM requests and write data                        about 2,200 gates
pass table fields, row and iteration counters                     about 150 gates
total                                                             about 10,100 cells
================================================================  ==================

That takes the top from 29,364 cells at synthesis to about 39,500, and at
today's ratio of placed to synthesized cells (43,935 to 29,364) to about
59,000 placed, against the ceiling of 60,000. A count this rough cannot say
on which side of the ceiling the design lands. Two contexts would add about
half as much, for 11,571 cycles.

The hop stays five registers (tile output, the context's spine register,
repeater, tile input, register-file write) and gets no new logic. Each spine
register now drives four repeaters instead of twelve, but the band carries
three 32-bit buses where it has one today, also around the keep-out. Today's
longest hop (tile_5 to tile_6, 509 um) closes with no cycle to spare and the
top's setup slack is +2.1 ps, so the wider wiring is the hop's risk. The
lane-field select adds about two gate levels in front of the operation
registers, on the sequencer's decode path, which was the second-worst path at
placement in run top_06 (+12.3 ps). Requests from three contexts meet in a
select in front of the SRAM wrappers at the west end, the far end of the band
from the sequencer. If that path does not close, one more register there adds
a cycle to every SRAM read, which the assembler's slot distances can absorb.
In the floorplan, about 15,000 more placed cells (about 2,400 um2 at the mean
cell area of run top_06) raise the top's utilization from 53.9% to about 55.4%
in the frozen outline, mostly in the band.

Column-mapped Minv sweeps
~~~~~~~~~~~~~~~~~~~~~~~~~

The Minv recursions can be mapped by column, as the product and the pairs
pass already are. A tile then keeps its own column's running values in its
entries, and the sequencer puts the terms of the link being processed on the
broadcast bus, so one broadcast word drives up to twelve updates. This
program is in ``model/kernels.py`` as the mapping ``column``, and the RTL's
ROM and sequencer run it since commit a665f7f. Figures marked RTL come from
the top testbench on that commit, and all others from the model.

The articulated inertia of link k equals its composite inertia IC_k less
W_d U_d^T for every link d below k, where W_d = U_d/D_d. So
U_k = IC_k S_k - sum over d of W_d (U_d . S_k), and the 21-word articulated
inertia is never formed. A forward pass leaves S_k and U_k = IC_k S_k in link
k's tile. The articulated pass then goes backward. For link d its tile forms
D_d, 1/D_d and W_d, the bus carries U_d and then W_d, and the tile of every
ancestor a forms U_d . S_a and subtracts W_d times it from its own U_a.

The Minv carries stay in the tiles as well. After a once-only pass that
clears the entries,
the column pass goes backward. For link k every tile j in the subtree of k
forms t = S_k . c_j from the broadcast S_k, writes -t/D_k into its entry
12 + k, and then adds U_k times that word to its carry c_j. Link k's own tile
writes 1/D_k instead, because its carry is still zero. The rows pass goes
forward. For link k the tiles of k's ancestors form w_a = W_k . S_a, the
twelve w_a go one after another from their output registers to the bus (zero
where a is not an ancestor), and every tile j forms
Minv[k][j] = Minv_bw[k][j] - sum of w_a Minv[a][j] from its own column. A
gather then takes row k from the lanes' write-back registers into the
inverse-inertia rows that the product reads.

===========  ==========================================================
entries      use in tile j
===========  ==========================================================
0-5          S_j (articulated and rows passes), carry c_j (column pass)
6-11         U_j (articulated pass)
12-20        dot product, D, 1/D and W (articulated pass)
6            scratch (column and rows passes)
12-23        column j of Minv, row a in entry 12 + a (column and rows passes)
===========  ==========================================================

The same program keeps the derivative pass's operands in entries from one sum
to the next, evicting the word needed furthest ahead, and lets a load take its
word from a row that the macro's read-data register still holds. This needs no
hardware, because the wrapper loads that register only in the cycle after a
read and holds it through writes and idle cycles (specification, Memories). It
does need care in the program: a write to the row between the read and the
last use would leave the old word in the register, and another read of the
macro would replace the row. The assembler refuses both (``check_read_data``
in ``model/assembler.py``, run on every pass of both programs as they are
built). The pairs pass takes the entries of alpha, 2 alpha, beta and S from
the derivative kernel's allocation. The inertia pass no longer writes the
articulated rows (fp1 rows 10 to 15 of a link then hold only the dtau
columns), link k's inverse-inertia rows 5 to 7 hold W_k, two words a row, and
the carry rows at fp0 0xC0 to 0xD7 are not used.

The kernels need three codes, which the sequencer decodes since the same
commit:

==========================  =====  =============================================
field                       code   meaning
==========================  =====  =============================================
msrc                        5      output register of tile mcol, zero when the
                                   word's column mask fails
entry fields of a word      31     entry 12 + link (lane rd0, rd1 and wr_addr,
                                   oaddr and maddr)
mword of an SRAM write      5-7    words 2 and 3 of gathered third 1 to 3, for
                                   the 64-bit macros
==========================  =====  =============================================

The mapping needs 24 entries or more, because it holds column j of Minv in
entries 12 to 23 of tile j, and code 31 is reserved: at 32 entries no value
may be placed in entry 31. ``model/gen_kernel_rom.py --entries N`` refuses
the column mapping below 24 entries, and the assembler refuses to place a
value in entry 31 (both programs do so at 32 entries today).

==================  =========  ==========
pass                order      slots/link
==================  =========  ==========
inertia             forward    173
articulated_start   forward    36
articulated         backward   65
minv_clear          once       21
minv_columns        backward   34
minv_rows           forward    45
derivative          forward    220
==================  =========  ==========

The other passes keep their slots. The ROM shrinks from 1,484 words to 837.
A generic yosys synthesis of the generated ROM (``synth``, then ``abc`` to
simple gates) gives 6,234 cells against 10,228 for today's.

The check passes on every test robot. Its tolerance is derived as under
Accuracy below, but from a float form of the column program's own Minv
(``minv_column_sweep`` in ``model/dynamics.py``), with the half-step error
added where its kernels round: U_k, every dot product U_d . S_a and update of
U_a, D, 1/D, W, every carry and backward word, every w_a and each row. On
the four robots the float form matches inv(M) to 2e-12. The largest error is
0.44 of its tolerance (7 joints, knot 0) against 0.35 for the link mapping.

Cycles a knot point on today's sequencer (RTL: the top testbench, from one
``solver_out_last`` to the next; model: ``python3 model/check_model.py``
with and without ``--mapping column``, from the knot point's start to the
end of its product, which is two cycles more):

==========  ======  ===========  ============  ============  ==============
case        joints  RTL, link    model, link   RTL, column   model, column
==========  ======  ===========  ============  ============  ==============
chain12     12      19,317       19,319        11,229        11,231
tree12      12      19,317       19,319        11,229        11,231
joints7     7       11,286       11,288        6,578         6,580
joints1     1       1,678        1,680         1,026         1,028
==========  ======  ===========  ============  ============  ==============

Each resource per knot point at 12 joints, which bounds the interval from
below, and the dependent-chain estimate (``python3 model/schedule_report.py
--mapping column``, and without the option for the link mapping). Port
cycles here count the accesses made, so a masked write that the sequencer
drops is left out, and divided counts are rounded up:

=========================================  ========  ========  ========  ========
resource                                   link      link      column    column
                                           chain12   tree12    chain12   tree12
=========================================  ========  ========  ========  ========
issue slots, one word a cycle              19,097    19,097    11,006    11,006
lane products / 24 lanes                   901       850       831       712
busiest tile's lane products / 2 lanes     934       868       850       812
busiest tile's operation slots             1,729     1,663     1,410     1,399
spine moves, one a cycle                   14,392    14,392    6,677     6,677
spine words into tiles                     10,680    10,680    4,032     4,032
broadcast words                            516       516       1,033     1,033
lt port cycles (loader included)           540       540       372       372
ii port cycles (product included)          3,271     3,271     847       847
fp0 port cycles                            3,710     3,634     1,214     1,214
fp1 port cycles                            4,696     4,696     1,042     1,042
dependent chain (estimate)                 9,238     7,575     3,866     2,946
=========================================  ========  ========  ========  ========

The dependent chain is an estimate, not a bound. It runs the passes one
after another, as the sequencer does. In a pass whose links depend on each
other, a link may start a hop after the link before it, where the hop is the
largest distance in the scheduled kernel from the first read of a row to the
slot after the last write of that row (for the column passes, of an entry).
The links of a pass also take turns on the broadcast bus and on each SRAM
port, so a pass lasts at least the busiest one's uses over all its links,
plus the lead-in to the first use in a kernel and the tail after the last.
The derivative pass of the column mapping, for example, reads fp1 38 times
a link, which makes 456 port cycles, and with its lead-in and tail it takes
508 cycles, where its 220-slot kernel alone would suggest 220. On the
link-mapped chain the estimate is 9,238 cycles, where the table under Lower
bounds gives 4,193, because that one lets a link start one row distance
after the link it depends on and leaves the bus and the ports out.

On today's sequencer the column mapping is bound by its 11,006 issue slots,
which with the 144 product rows and the sequencer's own steps between passes
make up the 11,229 cycles. With a sequencer that issues to several tiles in
one cycle the spine's one move a cycle binds next, at 6,677. With that
relieved too, the estimate of the dependent chain binds, at 3,866 cycles for
the chain and 2,946 for the branched tree.

Below all of these lies a floor that no sequencer or spine removes. The
busiest tile issues 1,410 operation slots a knot point on the chain (lane
products, output-register loads and spine writes into its entries) and
1,399 on the branched tree, 8.8 times 160. At 160 cycles the 24 lanes have
3,840 slots, of which the product takes 3,456. That leaves 384 lane
products for sweeps that need 16,482 on the chain and 13,632 on the tree in
the column mapping. This formulation on 24 lanes therefore cannot meet 160
cycles.

By pass (``schedule_report.py --mapping column`` prints the breakdown), the
Minv sweeps are the longest part of the chain's estimate at 1,288 cycles of
the 3,866, against 4,804 of 9,238 with the link mapping. Their entry hops
are 53 slots (articulated), 26 (columns) and 16 (rows). The RNEA forward and
backward sweeps, still mapped by link with hops of 44 and 33 slots, come
next at 1,100 cycles, then the derivative pass at 508 and the pairs pass at
393 on the broadcast bus.

The hardware change is confined to the top, and no tile change is needed.
The sequencer decodes msrc 5 as a tile move from tile mcol's output
register, its SRAM write select has a third bit, and the spine's 64-bit
write data gets the three gathered-pair inputs. The substitution of code 31
would add a compare and a multiplexer to every entry field between the
instruction register and the tile operation registers, where the top closed
setup with only 2.1 ps to spare (run top_22), so the sequencer makes it on
the fetch side, as it loads the instruction register. The fetch path (pc,
ROM, instruction register) was itself the worst core_clk path at the
clock-tree stage of an earlier build (-4.04 ps), and it has not been timed
with the new ROM and decodes.

The product could not simply overlap the next knot point's sweeps. The SRAM
ports are not the obstacle, because the next knot point uses the other
buffer's macros (u_ii1 against u_ii0 for the Minv rows). The entries, the
lanes and the broadcast bus are: the fill pass puts the dtau columns into
all 24 entries and the column passes keep Minv in entries 12 to 23, the
product uses both lanes of every tile in every row, and it takes the
broadcast bus for one Minv word a cycle, while the column sweeps put 889
words a knot point on it. Reusing the read-data register also rests on one
kernel running at a time, because another link's read of the macro would
come between.

Column mapping on the staggered sequencer (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two designs compose. The column program runs on the three-context
sequencer with staggers from the same assembler, and every output word of
the four robots and of the eight random trees equals the one-context column
program's (``python3 model/check_model.py --contexts 3 --mapping column``).
The five vector cases give the same rows, SATURATED and RECIP_RANGE as well,
and the same SRAM words apart from words 1 to 3 of each link's torque row, as
in the link mapping. All figures in this subsection come from the model.

The combination needs one new path in the top. Source code 5 takes the
output register of tile mcol, which can be any tile, while a context's own
source select reaches only its four tiles. The top therefore keeps one
select over all twelve output registers, in front of the broadcast register
only, and the model stops with an error if a context sends a column word
anywhere else. Because the rows pass sets the output registers of every
tile, the output fields of the operation registers need the same 3:1 context
select as the lane fields (the pairs pass already needs it for its gathers).
Each context substitutes entry code 31 with its own link, and the write data
of the SRAM requests gets the three gathered-pair inputs.

The rest are rules for the assembler, and they cost no hardware:

* The read-data register of a macro is shared by all contexts. A load that
  takes its word from it holds the register from the row's read to that
  load, and the booking modulo the stagger keeps every other link's read of
  that macro out of the window.
* A link that drives lanes or output registers in other tiles holds that
  lane, or the output registers, of every tile from its first use to the
  last read of the result. Its own tile's products count too.
* A broadcast word holds the bus until its last use.
* A column pass starts its links at least its entry hop apart.

Cycles a knot point (model: ``check_model.py`` with ``--contexts`` and
``--mapping``; RTL: the top testbench with each mapping on one context, two
cycles fewer than the model's count, as under Column-mapped Minv sweeps):

==========  ======  ======  ======  ==========  ======  ======  ==========
case        joints  RTL,    link    link,       RTL,    column  column,
                    link            3 contexts  column          3 contexts
==========  ======  ======  ======  ==========  ======  ======  ==========
chain12     12      19,317  19,319  10,006      11,229  11,231  6,335
tree12      12      19,317  19,319  10,006      11,229  11,231  6,335
joints7     7       11,286  11,288  6,305       6,578   6,580   3,969
joints1     1       1,678   1,680   1,893       1,026   1,028   1,159
==========  ======  ======  ======  ==========  ======  ======  ==========

Bounds and staggers of the combination
(``python3 model/schedule_report.py --bounds --contexts 3 --mapping column``):

=======================================  ==========  ===========  =============  ==============
resource                                 chain work  chain bound  branched work  branched bound
=======================================  ==========  ===========  =============  ==============
lane products, busiest tile (2 lanes)    1,700       850          1,623          812
issue slots (3 a cycle, product rows 1)  12,722      4,337        12,722         4,337
spine moves (3 a cycle, product rows 1)  6,677       2,322        6,677          2,322
spine words into one tile (1 a cycle)    336         336          336            336
broadcast words (1 a cycle)              1,033       1,033        1,033          1,033
lt port cycles (1 a cycle)               240         240          240            240
ii port cycles (1 a cycle)               852         852          852            852
fp0 port cycles (1 a cycle)              1,231       1,231        1,231          1,231
fp1 port cycles (1 a cycle)              1,008       1,008        1,008          1,008
dependent chain, one knot point          3,328       3,328        2,012          2,012
dependent chain, two knot buffers        3,328       1,664        2,012          1,006
=======================================  ==========  ===========  =============  ==============

=================  ===  ==============  ============  ==============  =======  =======================
pass               run  busiest port    row distance  run / contexts  stagger  meets at stagger - 1 on
=================  ===  ==============  ============  ==============  =======  =======================
forward            136  14 (fp0)        44            46              49       fp0 port
inertia            198  23 (fp0)        1             66              66       -
backward           134  29 (fp0)        46            45              47       fp0 port, fp1 port
articulated_start  36   3 (fp0)         1             12              12       -
articulated        65   12 (broadcast)  53            22              53       -
minv_columns       34   13 (broadcast)  26            12              26       -
minv_rows          45   18 (broadcast)  16            15              30       lane A, all tiles
derivative         309  35 (fp1)        1             103             103      -
pairs              52   31 (broadcast)  1             18              44       fp1 port
fill               33   6 (fp1)         1             11              24       fp1 read data
=================  ===  ==============  ============  ==============  =======  =======================

For the column passes the row distance is the entry hop. The last column
names the resources on which two links of the placed words would meet one
cycle earlier.

A pass takes eleven staggers and one run, so the 6,335 cycles sit well
above every bound, as in the link mapping. The three contexts bind first.
The derivative and inertia runs (309 and 198 cycles) are so long that their
staggers are a third of a run, and with the articulated start these passes
take 2,534 cycles. The SRAM ports come next, fp0 in the forward and backward
passes and fp1 in the pairs pass (1,862 cycles), then the entry hops of the
articulated and column passes (968 cycles). With ``--contexts 4`` the check
passes at 6,041 cycles, because the booking stretches the derivative run to
349 cycles and its ports hold the stagger at 92. With ``--contexts 2`` it
gives 7,233. The 160-cycle target stays out of reach, since even the
dependent chain is 3,328 cycles. The entry hops and lane holds are safe
rather than tight (in a scratch run without the entry hops the outputs still
matched, at 6,236 cycles), while the read-data rule is needed: without it
the staggers shrink and 288 output words of each 12-joint tree come out
wrong, with no conflict that the hardware would see.

Cost in the top. The folded ROM of the combination has 528 rows of 276 bits
and gave 6,423 cells in the yosys synthesis that gives 10,562 for the folded
link ROM and 10,198 for today's ROM. The other counted items of the
staggered design stay, and the new ones add about 1,200 gates: the column
select (about 400), the output-field select (about 300), three entry
substitutions (about 300) and the gathered-pair write data (about 200). That
is about 7,200 cells over today's top, or about 36,600 at synthesis and
54,700 placed at today's ratio, against the ceiling of 60,000. The column
select is as deep as today's source select over twelve tiles. The RTL has
the gathered-pair write data, and the entry substitution and column source
of one context. The rest is not built.

Accuracy
--------

``python3 model/check_model.py`` runs the bit-exact model on the test robots
(12-joint chain, branched 12-joint tree, 1 and 7 joints, link lengths 0.1 to
0.5 m, masses 0.5 to 5 kg, rates up to 1 rad/s) and compares both Jacobians
with central differences of float forward dynamics. The table below is the
link mapping's. The column mapping's figures are under Column-mapped Minv
sweeps, and ``--mapping column`` gives them.

The tolerance comes from the Q16.16 step (2^-16). Every write-back rounds to
the nearest step, so it adds an error of at most half a step. We spread that
error through the same recursion in float: the reference is run 24 times with
a uniform error of up to half a step added wherever a kernel stores a word
(the record words, every forward-sweep vector, the inertias, each composite
sum, U, D, 1/D, every Minv update and the product). About 140 roundings lie on
the longest path of a 12-joint chain. The tolerance of each matrix is six
standard deviations of the largest entry's spread plus one step. Peak is the
largest magnitude of the reference matrix. It scales by
itself with 1/D, which is what amplifies the errors: the smallest D of the
test robots is about 0.006 kg m^2, so 1/D reaches 166.

==============  ====  ========  ======  ======  =========  ======  ======
robot           knot  peak J_q  error   tol     peak J_qd  error   tol
==============  ====  ========  ======  ======  =========  ======  ======
12-joint chain  0     33.3      0.020   0.150   2.77       0.0042  0.019
12-joint chain  1     32.1      0.033   0.224   9.00       0.0062  0.047
12-joint chain  2     53.2      0.117   0.367   11.9       0.0115  0.070
branched tree   0     90.6      0.225   1.91    2.92       0.0083  0.029
branched tree   1     159       0.437   2.51    5.39       0.0172  0.100
1 joint         0     9.21      0.0007  0.0078  0          0       0.0006
1 joint         1     24.5      0.0006  0.0110  0          0       0.0006
7 joints        0     1708      18.3    52.2    2.21       0.027   0.090
7 joints        1     237       0.028   1.79    4.24       0.0033  0.038
==============  ====  ========  ======  ======  =========  ======  ======

The first 7-joint state is nearly singular, which is why its Jacobian is large
and its error is 1% of it. The check fails as it should when a single kernel
word is damaged (``--corrupt`` drops one negation, and seven of the nine
knot points then fail).

RTL and model
-------------

The RTL and the model agree bit for bit. With the vectors of the test cases
(``tests/cases/README.rst``) every output beat of the RTL matches the model on
all five cases, with the link program in run top_22 and with the column
program at commit a665f7f. With the link program every row of both
force-partial macros and of the inverse-inertia macro of the branched tree
matched too; that comparison has not been repeated for the column program.
The full-range case saturates accumulators and meets D <= 2, and STATUS
shows SATURATED and RECIP_RANGE as the model predicts.

Open
----

* The knot interval is 11,229 cycles at 12 joints against the 160-cycle
  target (19,317 with the link mapping), bound by issue slots (11,150 a knot
  point at one a cycle, the product rows included).
* This formulation cannot meet 160 cycles on 24 lanes whatever the
  sequencer and spine: the busiest tile needs 1,410 operation slots a knot
  point on the chain and 1,399 on the branched tree, and at 160 cycles the
  lanes have 384 products left for sweeps that need 16,482 on the chain.
* Links at the same depth do not run together, and the next knot point's
  sweeps do not overlap the product. The staggered multi-issue design
  reaches 10,006 cycles in the model with the link mapping and 6,335 with
  the column mapping, but is not in the RTL, and its cost is estimated. The
  combination needs one select over all twelve output registers in front of
  the broadcast register.
* The kernel ROM is 837 words of 96 bits in logic. A generic yosys synthesis
  of the ROM alone gives 6,234 cells against 10,228 for the link mapping's
  1,484 words (run record knot_03). The top has not been synthesized, placed
  or timed with the new ROM and decodes, so its cell count and the fetch
  path's slack are not known.

References
----------

* R. Featherstone, Rigid Body Dynamics Algorithms, Springer, 2008 (spatial
  algebra, RNEA).
* J. Carpentier and N. Mansard, Analytical Derivatives of Rigid Body Dynamics
  Algorithms, Robotics: Science and Systems, 2018.
* J. Carpentier, Analytical Inverse of the Joint Space Inertia Matrix,
  technical report, 2018.
