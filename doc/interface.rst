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
core_rst_n             in   1      async      core reset, active low
cfg_rst_n              in   1      async      register-port reset, active low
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
while both buffers hold records that the sequencer has not released, and
during the loader's second write cycle of each beat, so a record takes at
least two cycles a beat.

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

Registers
---------

Addresses are register numbers, not byte addresses. Unlisted addresses read
as zero, ignore writes and set ADDRESS_ERROR.

=======  ================  ====  ============  =================================================
address  name              type  reset         fields
=======  ================  ====  ============  =================================================
0x000    ID                RO    0x47464401    identifies the unit and its version
0x001    CONTROL           RW    0x00000000    bit 0 ENABLE: take knot records into the
                                               sequencer; bit 1 CLEAR: write 1 to clear the
                                               sticky bits of STATUS and of the tiles, reads 0
0x002    STATUS            RO    0x00000000    bit 0 RUNNING, bit 1 RECORD_ERROR, bit 2
                                               SATURATED, bit 3 WRITE_CLASH, bit 4 RECIP_RANGE,
                                               bit 5 TREE_ERROR, bit 6 CONFIG_LOCKED, bit 7
                                               ADDRESS_ERROR; bits 1 to 7 are sticky
0x003    JOINTS            RW    12            bits 3:0, number of joints N, 1 to 12
0x004    KNOT_COUNT        RO    0             knot points whose last result beat has left
0x005    RECORD_COUNT      RO    0             good knot records taken
0x008    BASE_ACCEL_X      RW    0x00000000    base linear acceleration, Q16.16
0x009    BASE_ACCEL_Y      RW    0x00000000    base linear acceleration, Q16.16
0x00A    BASE_ACCEL_Z      RW    0x0009CF5C    base linear acceleration, Q16.16 (9.81)
0x010+k  PARENT_k          RW    k-1 (0: 15)   bits 3:0, parent link of link k (k = 0 to 11);
                                               15 is the base
=======  ================  ====  ============  =================================================

The reset values describe a 12-joint serial chain under gravity.

STATUS bits:

=============  ====================================================================
bit            set when
=============  ====================================================================
RUNNING        the sequencer is working on a knot point (not sticky)
RECORD_ERROR   a knot record ended early or late
SATURATED      a tile lane saturated its accumulator or write-back
WRITE_CLASH    two write ports of a tile named one entry in one cycle
RECIP_RANGE    the reciprocal unit met D <= 2 (see Arithmetic)
TREE_ERROR     ENABLE was written to 1 with an illegal parent table or joint count
CONFIG_LOCKED  JOINTS, PARENT_k or BASE_ACCEL_* was written while ENABLE was 1
ADDRESS_ERROR  an access named an unlisted address
=============  ====================================================================

A parent table is legal when 1 <= N <= 12, PARENT_0 is 15, and for every
link k from 1 to N-1, PARENT_k is 15 or less than k. Entries at N and above
are not checked. Writing ENABLE to 1 with an illegal table leaves ENABLE at 0
and sets TREE_ERROR.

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

===============================================  =========================================================
case                                             outcome
===============================================  =========================================================
two or three register-file writes to one entry   spine input wins over lane A, lane A over lane B;
in one cycle                                     WRITE_CLASH is set
read and write of one entry in one cycle         the read returns the new data
write-back to the output register and a spine    only one source per cycle exists, because op_out_sel
read in one cycle                                picks one
register-port access while the unit runs         allowed; reads return current values, writes to
                                                 CONTROL take effect at once, writes to JOINTS,
                                                 PARENT_k and BASE_ACCEL_* are ignored and set
                                                 CONFIG_LOCKED while ENABLE is 1
register-port access during a core reset         not acknowledged until the core reset has ended;
                                                 it is then performed on the reset register values
register-port access during a cfg reset          csr_ack stays low and the request is not seen
core reset while a read is crossing              the read-data register has no reset: a read
                                                 acknowledged across the reset returns the value read
                                                 before it; a read not yet performed waits (row above)
core reset alone                                 all core_clk state returns to reset, registers too;
                                                 stream beats in flight are lost, ready and valid fall
                                                 in the cycle the reset is asserted
cfg reset alone                                  the handshake returns to idle; a core access already
                                                 started completes in the core domain, its
                                                 acknowledge is dropped; core state is untouched
parent-table write while running                 ignored, CONFIG_LOCKED set
illegal parent table                             ENABLE stays 0, TREE_ERROR set
output back-pressure in any cycle                results wait in the two row slots; product rows stop
                                                 at a row boundary
knot record ends early or late                   RECORD_ERROR set, the record is dropped (specification,
                                                 Input record)
loader slower than the sweeps                    the sequencer waits for a full buffer; the product of
                                                 the previous knot point still completes
loader faster than the sweeps                    solver_in_ready stays low while both buffers are full
ENABLE cleared while running                     the knot point in progress completes; no new knot
                                                 point starts
JOINTS changed while a record is held            RECORD_ERROR set, the held record is dropped when
                                                 its knot point would start, and no result is sent
                                                 for it (specification, Input record)
===============================================  =========================================================
