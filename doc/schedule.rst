Engine schedule
===============

The engine computes a knot point as a fixed list of kernel passes followed by
the dense product. A kernel is a straight-line program for one link's tile.
The sequencer runs each pass over the links in tree order, one link after the
other, and the spine carries every word between the tiles, the SRAMs, the
reciprocal unit and the broadcast bus, one word a cycle. Tiles hold only
scratch values, because 24 entries are not enough to keep a link's state
between kernels. Everything that outlives a kernel is stored in the link's
own SRAM rows, and a child reads its parent's words from the parent's rows.
The sequencer takes JOINTS, PARENT_k and BASE_ACCEL_* at the start of each
knot point, so a knot point in progress keeps its tree when ENABLE is cleared
and those registers are written before it ends.

The kernels are written in ``model/kernels.py`` and assembled by
``model/assembler.py``, which gives every named value an entry and places each
operation at the earliest issue slot that its operands and the common
resources allow. ``model/gen_kernel_rom.py`` writes the result into
``rtl/fdd_kernel_rom.sv``. The register-level model in ``model/machine.py``
runs the same ROM words, edge by edge, and is the bit-exact reference for the
RTL and for the test vectors.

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

A slot count includes the kernel's drain and the two cycles in which the
sequencer refills its instruction register and steps to the next link, so a
kernel never overlaps the next link's. The product then runs as the
specification's Product mapping says.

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

Articulated inertias sit in fp1 rather than in the inverse-inertia macro,
because 21 words do not fit in the eight 64-bit rows that a link has there
below its Minv row.

Microinstruction
----------------

One ROM word is one issue slot. The ROM holds 1,484 words of 96 bits, and a
pass table of up to 16 entries gives each pass its start address and order.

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
                  data, 3 reciprocal, 4 constant
mword      3      SRAM word of a move (0-3), constant code (0 zero, 1 one, 2-4 base
                  acceleration x, y, z), or gathered third of an SRAM write (1-3)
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

Per knot point at 12 joints (``python3 model/schedule_report.py``):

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

At 160 cycles a knot point would get 160 spine words and 160 cycles of each
macro. Four resources are over by more than an order of magnitude, and the
one that binds is the spine, with one move a cycle: 10,680 words must enter
the tiles, so no schedule of these kernels goes below 10,680 cycles. It comes
from the 24 entries. Each kernel reloads its operands from SRAM, and an
operand is typically loaded again for every sum that needs it.

The chain's critical path, if links did overlap, is set by the dependent hops
from parent to child. From the kernels' own stage latencies a forward hop
(load the parent's rows, 5 slots to the entry, then the o, S, v and a sums at
5 slots each, then the store and the SRAM turnaround) is about 48 cycles, a
backward hop about 20, a Minv backward hop about 90 (21 loads, U, D, 20 for
the reciprocal, the parent's articulated inertia) and a Minv forward hop about
30. Eleven hops of each give about 2,070 cycles, plus 624 for the pairs pass
and 144 for the product, so about 2,800 cycles even with unlimited spine and
lane resources. The 160-cycle target is therefore missed by the formulation
and storage as much as by the issue order.

Measured with the RTL (Verilator, ``solver_out_last`` to ``solver_out_last``):

==========  ======  ==============
case        joints  cycles a knot
==========  ======  ==============
chain12     12      19,317
tree12      12      19,317
joints7     7       11,286
joints1     1       1,678
==========  ======  ==============

The next knot point's sweeps do not overlap the product. The fill pass puts
the columns into all 24 entries, so no entry is free for them, and the
sequencer starts the next knot point after the product's last row.

Column-mapped Minv sweeps (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Minv recursions can be mapped by column, as the product and the pairs
pass already are. A tile then keeps its own column's running values in its
entries, and the sequencer puts the terms of the link being processed on the
broadcast bus, so one broadcast word drives up to twelve updates. This
program is in ``model/kernels.py`` as the mapping ``column``. The RTL's ROM
and sequencer still run the mapping ``link``, so every figure in this
subsection comes from the model.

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

The same program keeps the derivative pass's operands in entries from one
sum to the next, evicting the word needed furthest ahead, and lets a load
take its word from a row that the macro's read-data register still holds.
The wrapper loads that register only on a read, so this needs no hardware.
The pairs pass takes the entries of alpha, 2 alpha, beta and S from the
derivative kernel's allocation. The inertia pass no longer writes the
articulated rows (fp1 rows 10 to 15 of a link then hold only the dtau
columns), link k's
inverse-inertia rows 5 to 7 hold W_k, two words a row, and the carry rows at
fp0 0xC0 to 0xD7 are not used.

The kernels need three codes that the sequencer does not decode today:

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

Model figures, in cycles a knot point on today's sequencer
(``python3 model/check_model.py --mapping column``):

==========  ======  ===========  ============  ==============
case        joints  RTL, link    model, link   model, column
==========  ======  ===========  ============  ==============
chain12     12      19,317       19,319        11,231
tree12      12      19,317       19,319        11,231
joints7     7       11,286       11,288        6,580
joints1     1       1,678        1,680         1,028
==========  ======  ===========  ============  ==============

Each resource per knot point at 12 joints, which is also a lower bound on
the interval in cycles (``python3 model/schedule_report.py --mapping
column``, and without the option for the link mapping):

=========================================  ========  ========  ========  ========
resource                                   link      link      column    column
                                           chain12   tree12    chain12   tree12
=========================================  ========  ========  ========  ========
issue slots, one word a cycle              19,097    19,097    11,006    11,006
lane products / 24 lanes                   900       849       830       712
busiest tile's lane products / 2 lanes     933       867       850       811
busiest tile's operation slots             1,729     1,663     1,410     1,399
spine moves, one a cycle                   14,392    14,392    6,677     6,677
spine words into tiles                     10,680    10,680    4,032     4,032
broadcast words                            516       516       1,033     1,033
lt port cycles (loader included)           540       540       372       372
ii port cycles (product included)          3,271     3,271     847       847
fp0 port cycles                            3,710     3,634     1,214     1,214
fp1 port cycles                            4,696     4,696     1,042     1,042
dependent chain (estimate)                 5,789     3,444     3,341     2,262
=========================================  ========  ========  ========  ========

Port cycles count the accesses made, so a masked write that the sequencer
drops is left out. The dependent chain runs the passes one after another.
In a pass whose links depend on each other, a link may start a hop after
the link before it, where the hop is the largest distance in the scheduled
kernel from the first read of a row to the slot after the last write of that
row (for the column passes, of an entry). Links of a pass that drives the
broadcast bus take turns on it. Earlier in this section the chain was put at
about 2,800 cycles from idealized stage latencies. Measured this way on the
scheduled link-mapped kernels it is 5,789.

On today's sequencer the column mapping is bound by its 11,006 issue slots.
With a sequencer that issues to several tiles in one cycle the spine's one
move a cycle binds next, at 6,677. With that relieved too, the dependent
chain binds, at 3,341 cycles for the chain and 2,262 for the branched tree.
Behind it come the busiest tile's own kernels (1,410 operation slots), fp0
(1,214 port cycles), fp1 (1,042) and the broadcast bus (1,033).

On the chain the Minv sweeps now take 1,246 cycles of the 3,341, against
3,544 of 5,789 with the link mapping. Their hops are 53 slots (articulated),
26 (columns) and 16 (rows). The RNEA forward and backward sweeps, still
mapped by link with hops of 44 and 33 slots, are now the longest part at
1,100 cycles, followed by the pairs pass at 372 on the broadcast bus.

The hardware change is confined to the top. The sequencer needs the three
decodes above (an estimate of about 100 gates) and a third bit of its SRAM
write select, and the spine's 64-bit write data gets three more inputs. No
tile change is needed. The substitution of code 31 adds a compare and a
multiplexer to every entry field on the way from the instruction register to
the tile operation registers, and the top closes setup with only 2.1 ps to
spare, so the substitution should be made on the fetch side, into the
instruction register. Reuse of
the read-data register assumes that no other read of the same macro comes
between the read and its last use. Once the product's Minv reads overlap the
next knot point's sweeps, the product would have to keep to the ii macro's
free slots.

Accuracy
--------

``python3 model/check_model.py`` runs the bit-exact model on the test robots
(12-joint chain, branched 12-joint tree, 1 and 7 joints, link lengths 0.1 to
0.5 m, masses 0.5 to 5 kg, rates up to 1 rad/s) and compares both Jacobians
with central differences of float forward dynamics.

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
all five cases, and on the branched tree every row of both force-partial
macros and of the inverse-inertia macro matches too. The full-range case
saturates accumulators and meets D <= 2, and STATUS shows SATURATED and
RECIP_RANGE as the model predicts.

Open
----

* The knot interval is 19,317 cycles at 12 joints against the 160-cycle
  target, bound by the spine's one move a cycle (10,680 words a knot point).
* Links at the same depth do not run together, and the next knot point's
  sweeps do not overlap the product.
* The kernel ROM is 1,484 words of 96 bits in logic. A generic yosys
  synthesis gives 25,400 gates for the top without tiles and macros, 13,200 of
  them in the sequencer and about 10,200 in the ROM, against the 16,000 cells
  planned for the top (32,000 at most). The column loops of the Minv kernels
  are unrolled twelve times. A sequencer loop over column pairs removes 330
  words (1,152 words of 101 bits), but every iteration then drains, which adds
  about 2,800 cycles a knot point, so the kernels stay unrolled.

References
----------

* R. Featherstone, Rigid Body Dynamics Algorithms, Springer, 2008 (spatial
  algebra, RNEA).
* J. Carpentier and N. Mansard, Analytical Derivatives of Rigid Body Dynamics
  Algorithms, Robotics: Science and Systems, 2018.
* J. Carpentier, Analytical Inverse of the Joint Space Inertia Matrix,
  technical report, 2018.
