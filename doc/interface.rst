Godwit-FDD interface
====================

This is what the unit shows at its ports and registers, in enough detail to
write a testbench from. Data formats (Q16.16 words, the knot record and the
result rows) are given in the Godwit-FDD specification, sections Arithmetic,
Input record and Output format.

Top ports (godwit_fdd)
----------------------

=====================  ===  =====  =========  ==================================================
port                   dir  width  clock      description
=====================  ===  =====  =========  ==================================================
core_clk               in   1      -          core clock, 0.888 ns
cfg_clk                in   1      -          register-port clock, 5.0 ns, asynchronous
core_rst_n             in   1      core_clk   core reset, active low
cfg_rst_n              in   1      cfg_clk    register-port reset, active low
solver_in_valid        in   1      core_clk   input beat offered
solver_in_ready        out  1      core_clk   input beat taken when valid and ready
solver_in_data         in   128    core_clk   input beat
solver_in_last         in   1      core_clk   last beat of a knot record
solver_out_valid       out  1      core_clk   output beat offered
solver_out_ready       in   1      core_clk   output beat taken when valid and ready
solver_out_data        out  128    core_clk   output beat
solver_out_last        out  1      core_clk   last beat of a knot point's result
csr_req                in   1      cfg_clk    request, held until csr_ack rises
csr_ack                out  1      cfg_clk    acknowledge
csr_we                 in   1      cfg_clk    1 write, 0 read
csr_addr               in   12     cfg_clk    register address (one 32-bit register each)
csr_wdata              in   32     cfg_clk    write data
csr_rdata              out  32     cfg_clk    read data, valid while csr_ack is high after a read
scan_mode              in   1      -          test mode, low in func
scan_en                in   1      -          scan shift enable, low in func
scan_in                in   8      -          scan chain inputs
scan_out               out  8      -          scan chain outputs
=====================  ===  =====  =========  ==================================================

The reset ports are timed like the other inputs of their clocks, so each
must change only within its input budget after an edge of its own clock
(Godwit-FDD integration notes, section Port budgets). A reset is asserted
as soon as its port falls and released at the second or third edge of its
clock after the port rises. Which of the two is not timed, so a host must
not count on it.

Solver streams
~~~~~~~~~~~~~~

Both streams follow the usual valid/ready rules: a beat moves at a rising
edge of core_clk where valid and ready are both high. Once valid is high, the
sender keeps valid, data and last unchanged until the beat moves. Ready may
rise and fall in any cycle, and may depend on valid. The solver may hold
solver_out_ready low for any number of cycles. Results are then held, and
the unit stops starting product rows once both row slots are taken, so no
result is lost or reordered.

The unit takes records while a knot buffer is free. solver_in_ready is low
while both buffers hold records that the sequencer has not released, and in
the cycle after each beat moves, so a record takes at least two cycles a
beat. At every other time while a record is being received (a long record's
discarded beats included), or while ENABLE is 1 and the next knot buffer is
free, solver_in_ready is high, so a record moves at one beat every two
cycles when the solver offers one in every cycle. Ready is registered, so it
follows a change of ENABLE or of a buffer one cycle later.

Register port
~~~~~~~~~~~~~

A four-phase handshake on cfg_clk. The host raises csr_req with csr_we,
csr_addr and csr_wdata, and holds all four until csr_ack is high. The unit
raises csr_ack when the access is done; for a read, csr_rdata is valid from
that edge while csr_ack stays high. The host then lowers csr_req, and the
unit lowers csr_ack. The host starts a new request only after csr_ack is low.
csr_rdata keeps the data of the last completed read until the next read is
acknowledged, and a cfg reset sets it to zero.
An access takes about six cfg_clk cycles.

The core performs each access in one core_clk cycle, after the request has
crossed and before csr_ack rises. A write takes effect in that cycle, so a
read issued after a write's acknowledge sees the write. A read takes all 32
bits of its register from that cycle.

Registers
---------

The registers sit in the core_clk domain. Each address holds one 32-bit
register, and addresses are register numbers, not byte addresses. All 12
address bits are decoded. After a core reset the map describes a 12-joint
serial chain under gravity, so the unit can be enabled at once for that
robot. A cfg reset leaves every register as it is.

=======  ============  ==========  ==========  ================================================
address  name          access      reset       contents
=======  ============  ==========  ==========  ================================================
0x000    ID            RO          0x47464401  unit and version ("GFD", version 1)
0x001    CONTROL       RW          0x00000000  ENABLE and CLEAR
0x002    STATUS        RO          0x00000000  RUNNING and the sticky flags
0x003    JOINTS        RW, locked  0x0000000C  number of joints N
0x004    KNOT_COUNT    RO          0x00000000  knot points whose last result beat has left
0x005    RECORD_COUNT  RO          0x00000000  good knot records taken
0x008    BASE_ACCEL_X  RW, locked  0x00000000  base linear acceleration, Q16.16
0x009    BASE_ACCEL_Y  RW, locked  0x00000000  base linear acceleration, Q16.16
0x00A    BASE_ACCEL_Z  RW, locked  0x0009CF5C  base linear acceleration, Q16.16 (9.81)
0x010    PARENT_0      RW, locked  0x0000000F  parent link of link 0 (15, the base)
0x010+k  PARENT_k      RW, locked  k-1         parent link of link k, for k = 1 to 11
=======  ============  ==========  ==========  ================================================

The access types are these:

==========  ========================================================================
access      meaning
==========  ========================================================================
RO          read only; a write is ignored and has no side effect
RW          read and write
RW, locked  read and write while CONTROL.ENABLE is 0; a write while ENABLE is 1 is
            ignored and sets CONFIG_LOCKED
sticky      read only; set by an event, cleared by CONTROL.CLEAR or a core reset
pulse       a write of 1 acts once, in the cycle of the write; reads 0
==========  ========================================================================

The unlisted addresses are 0x006, 0x007, 0x00B to 0x00F and 0x01C to 0xFFF.
A read of one returns zero, a write to one is ignored, and either sets
ADDRESS_ERROR. Reserved bits of a listed register read as zero, and writes
to them are ignored. Apart from ADDRESS_ERROR, a read has no side effect. A
write has only the effects given below.

CONTROL (0x001):

=====  ======  ======  =====  ===========================================================
bits   field   access  reset  description
=====  ======  ======  =====  ===========================================================
0      ENABLE  RW      0      1: the unit takes knot records and starts knot points; a
                              write of 1 with an illegal parent table leaves it at 0 and
                              sets TREE_ERROR
1      CLEAR   pulse   0      1: clears STATUS bits 7 to 1 and the tiles' own sticky flags
31:2   -       -       0      reserved
=====  ======  ======  =====  ===========================================================

Every write to CONTROL writes ENABLE. A write of 0x2 therefore clears the
flags and also sets ENABLE to 0, and a host that clears the flags while the
unit runs writes 0x3. With ENABLE at 0 the unit accepts no new record, but
it completes a record that it is receiving, and it finishes the knot point
in progress.

STATUS (0x002):

=====  =============  ======  =====================================================================
bit    field          access  set when
=====  =============  ======  =====================================================================
0      RUNNING        RO      a knot point is in the sequencer (not sticky), from the cycle after
                              it takes a full knot buffer until the results of its last product
                              row have left the tiles
1      RECORD_ERROR   sticky  a knot record ended early or late, or a held record was dropped
                              because JOINTS had changed (specification, Input record)
2      SATURATED      sticky  a tile lane saturated its accumulator or its write-back
3      WRITE_CLASH    sticky  two write ports of a tile named one entry in one cycle
4      RECIP_RANGE    sticky  the reciprocal unit met D <= 2 (specification, Arithmetic)
5      TREE_ERROR     sticky  ENABLE was written to 1 with an illegal parent table
6      CONFIG_LOCKED  sticky  a locked register was written while ENABLE was 1
7      ADDRESS_ERROR  sticky  an access named an unlisted address
31:8   -              -       reserved
=====  =============  ======  =====================================================================

RECORD_ERROR for a record that ends early or late reads 1 from the third
core_clk edge after the edge at which the beat that shows the error moves
(a beat with solver_in_last before beat 6N-1, or beat 6N-1 without it).

A write to STATUS is ignored. When RUNNING falls, up to two result rows can
still wait at the output stream, so it is KNOT_COUNT that tells the host
that a knot point's results have left.

The other registers have one field each:

==============  =====  =====================================================================
register        bits   description
==============  =====  =====================================================================
JOINTS          3:0    N. Every value 0 to 15 is stored and reads back. Only a write of
                       ENABLE checks it. The loader frames a record with the value at the
                       record's first beat, and the sequencer takes it at each knot start.
KNOT_COUNT      31:0   Counts up one cycle after the last result beat of a knot point
                       has been taken (solver_out_last with valid and ready). It wraps from
                       0xFFFFFFFF to 0, and only a core reset clears it.
RECORD_COUNT    31:0   Counts up at the fourth core_clk edge after the edge at which the
                       last beat of a good record moves, when the record is in its knot
                       buffer and the buffer has been handed to the sequencer. Short and
                       long records are not counted, and a held record that is later
                       dropped has been counted. It wraps, and only a core reset clears it.
BASE_ACCEL_X,   31:0   Q16.16, taken by the sequencer at each knot start.
_Y, _Z
PARENT_k        3:0    Parent link of link k, 15 for the base, taken by the sequencer at
                       each knot start.
==============  =====  =====================================================================

Reserved bits of JOINTS and PARENT_k are 31:4.

A parent table is legal when 1 <= N <= 12, PARENT_0 is 15, and for every
link k from 1 to N-1, PARENT_k is 15 or less than k. Entries at N and above
are not checked.

Register accesses and the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register accesses are allowed at any time while the unit runs. The outcome
where an access meets the engine on one register or resource is given
here. The host cannot tell in which core_clk cycle its access is performed,
only that it is between csr_req rising and csr_ack rising.

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
CONTROL.CLEAR and a sticky event in one core_clk  the bit is set, because an event wins over a clear.
cycle                                             Every event after csr_ack of the CLEAR write has risen
                                                  reads as 1 later. A bit that was already set when
                                                  csr_req rose is cleared, and an event during the
                                                  access may go either way. In core_clk cycles, with W
                                                  the cycle in which the write is performed: a
                                                  saturation or write clash in the tiles in cycle W+3
                                                  or later sets its bit (from W+6 at the earliest), one
                                                  in W+2 or earlier is cleared; RECORD_ERROR and
                                                  RECIP_RANGE keep an event from W-1 on.
JOINTS, PARENT_k or BASE_ACCEL_* written while    ignored, CONFIG_LOCKED set, whether or not a knot point
ENABLE is 1                                       runs
the same, written after ENABLE was cleared        taken at once. The knot point in progress keeps the
while a knot point still runs                     values it took at its start, and its results are those
                                                  of that configuration. The new values apply from the
                                                  next knot start.
JOINTS changed while a record is held             RECORD_ERROR set, the held record is dropped when
                                                  its knot point would start, and no result is sent
                                                  for it (specification, Input record)
KNOT_COUNT or RECORD_COUNT read in the cycle in   the value before or after the increment, never a mix of
which it counts                                   the two
STATUS read while RUNNING changes or a bit is     every bit from the same core_clk cycle; RUNNING reads
set                                               either value
ENABLE cleared in mid knot point                  the knot point completes and all its rows are sent. A
                                                  record being received is completed and held, and no new
                                                  knot point starts.
ENABLE written to 1 with a record held            the next knot point starts on it, unless JOINTS has
                                                  changed (row above)
ENABLE written to 1 with an illegal parent        ENABLE stays 0, TREE_ERROR set
table
ENABLE and CLEAR in one write                     both act in the cycle of the write; a TREE_ERROR that the
                                                  write itself causes stays set
================================================  ==========================================================

Tile ports (fdd_tile)
---------------------

All ports are on core_clk and on the edge that faces the spine. The operation
fields are listed in the specification, section Tile.

====================  ===  =====  ====================================================
port                  dir  width  description
====================  ===  =====  ====================================================
core_clk              in   1      clock
core_rst_n            in   1      synchronous reset, active low, registered at the top
op_*                  in   58     operation fields
spine_in_valid        in   1      spine input word offered
spine_in_data         in   32     spine input word
broadcast_valid       in   1      broadcast word offered
broadcast_data        in   32     broadcast word
spine_out_valid       out  1      output register loaded in the last cycle
spine_out_data        out  32     output register
status_sat            out  2      sticky saturation, lane B and lane A
status_write_clash    out  1      sticky write clash
scan_en               in   1      scan shift enable
scan_in               in   2      scan chain inputs
scan_out              out  2      scan chain outputs
====================  ===  =====  ====================================================

Where requests meet
-------------------

Register accesses that meet the engine are given above, in section Register
accesses and the engine.

===============================================  =========================================================
case                                             outcome
===============================================  =========================================================
two or three register-file writes to one entry   spine input wins over lane A, lane A over lane B;
in one cycle                                     WRITE_CLASH is set
read and write of one entry in one cycle         the read returns the new data
write-back to the output register and a spine    only one source per cycle exists, because op_out_sel
read in one cycle                                picks one
register-port access during a core reset         not acknowledged until the core reset has ended;
                                                 it is then performed on the reset register values
register-port access during a cfg reset          csr_ack stays low and the request is not seen; a
                                                 request still held high when the cfg reset ends is
                                                 then served, once
core reset while a read is crossing              the read-data register has no reset: a read
                                                 acknowledged across the reset returns the value read
                                                 before it; a read not yet performed waits (row above)
core reset alone                                 every register of the map returns to its reset
                                                 value, and the sequencer, both streams and the tiles
                                                 return to idle. SRAM contents and the data registers
                                                 of the tiles and the top keep their values, and so
                                                 do the read-data register and the acknowledge of an
                                                 access already performed. Stream beats in flight
                                                 are lost. solver_in_ready and solver_out_valid fall
                                                 in the cycle in which the reset is asserted
cfg reset alone                                  the handshake returns to idle; a core access already
                                                 started completes in the core domain, its
                                                 acknowledge is dropped; core state is untouched
output back-pressure in any cycle                results wait in the two row slots; product rows stop
                                                 at a row boundary
knot record ends early or late                   RECORD_ERROR set, the record is dropped (specification,
                                                 Input record)
loader slower than the sweeps                    the sequencer waits for a full buffer; the product of
                                                 the previous knot point still completes
loader faster than the sweeps                    solver_in_ready stays low while both buffers are full
===============================================  =========================================================
