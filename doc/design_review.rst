Design review
=============

The plan was reviewed by reading it against the requirements, working
concrete cases through it. Each finding below has the failing case, its
severity, the change made to the plan and the test or run that covers it. No
requirement was eased. A second reading of the plan (R1 to R3) found three
more faults, entered the same way. DR10 is a fault in the reset timing of
the built design, entered in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - At 160 cycles a knot point has 3,840 lane slots. The product takes 3,456,
       leaving 32 a tile for five sweeps, while one transform of a 6-vector
       alone takes 24 products.
     - high
     - The 160-cycle target stays. The schedule counts each tile's lane slots,
       spine words, broadcast words, free entries and SRAM port cycles and
       derives the interval for a chain and a branched tree. A miss is listed
       with its figure and the binding resource.
     - top bench workload run (FIGURE knot_cycles), interval derivation in
       the schedule document
   * - DR2
     - The Minv broadcast used the tile's only spine input for 144 of 160
       cycles, so a middle link could not receive its transform, parent state
       and child forces.
     - high
     - A separate broadcast bus reaches every tile and loads the lanes'
       operand registers directly.
     - tile bench broadcast operations, top bench workload run
   * - DR3
     - The product needed 24 column entries plus the broadcast word plus one
       or two results, more than 24 entries.
     - high
     - The broadcast word goes to the operand registers and results go from
       the write-back register to the output register, so the product uses
       exactly the 24 column entries.
     - tile bench product rows at 24 entries, specification section Product
       mapping
   * - DR4
     - Force partials for every link-joint pair (1,728 words) need 432
       single-port SRAM cycles a knot point.
     - high
     - Only per-link terms and ancestor pairs are stored, spread over both
       macros of a buffer, with the port cycles counted per knot point.
     - SRAM port-cycle count in the schedule document, top bench workload run
   * - DR5
     - On a 12-joint chain the sweeps' own latency (about 280 cycles for RNEA
       alone) exceeds the interval with two knot buffers.
     - high
     - The schedule states the chain's critical path from the stage
       latencies, and the interval is measured on the chain.
     - top bench workload run on the 12-joint chain
   * - DR6
     - The 64-bit accumulator wrapped: two products of -32768.0 x -32768.0
       sum to 2^63 and came out as -32768.0.
     - medium
     - The accumulator saturates on every add and sets a sticky flag, in the
       RTL and the model alike.
     - tile bench saturation run, top bench full-range run
   * - DR7
     - A core reset during a register-port read cleared the held read data
       while the acknowledge was crossing, so the host read zero.
     - medium
     - The core-side read-data register has no reset.
     - top bench core reset in each cycle of a register-port read
   * - DR8
     - A stream beat offered as the core reset was asserted was accepted at
       the next edge and lost.
     - medium
     - solver_in_ready and solver_out_valid are gated by an asynchronously
       asserted copy of the core reset at the west edge.
     - top bench core reset in mid-record on both streams
   * - DR9
     - A 1.5% top share of the IR budget was exceeded over the SRAM bank at
       about 4 W/mm2.
     - medium
     - The split is 0.4% in a tile and 1.6% at the top, with bumps about
       35 um apart per rail over the bank and multi-cut via stacks on the
       macros' supply stripes.
     - sign-off's ir check with the bump sources: 0.32% in the tile (run
       tile_16), 1.24% on VDD and 0.95% on VSS at the top (run top_15)
   * - DR10
     - The reset pins had no timing relation to a clock. When core_rst_n
       falls 20 ps before a core_clk edge, the synchronizers' clear acts at
       once, so solver_in_ready and solver_out_valid change inside the
       solver's setup window, and the enables of the unreset cross_rdata
       and cross_ack change inside theirs. A read can then be acknowledged
       with a mix of old and new bits. A cfg_rst_n fall at the edge that
       first sees a request does the same to the held request registers,
       and the core can perform an access that the host never sent.
     - high
     - Each reset pin is a timed input of its own clock, driven from a
       register on that clock. Static timing covers every path from the pin
       through the synchronizers' clear, and recovery at the clear
       pins. The RTL needs no change, and DR8 still holds.
     - ``make reset-timing``, a timing report on the placed or routed top
       that fails unless every path from a reset pin is timed against that
       pin's clock
   * - R1
     - RNEA had no joint accelerations in its inputs, so dtau/dq was taken at
       qdd = 0. A horizontal two-joint arm (1 m links, 1 kg at each link end,
       q2 = 90 degrees, zero rates) under torques (3, 1) accelerates at (1, 0),
       and its dqdd/dq2 is (0.5, 0.5), but the unit would return (0, 0).
     - high
     - The knot record carries qdd for every joint (word 13 of a link), and
       the RNEA sweeps run at that acceleration. The model is checked against
       finite differences of forward dynamics.
     - model/check_review_cases.py (the two-joint arm gives (0.5, 0.5), and
       (0, 0) with qdd left out), model check against finite differences of
       forward dynamics, top bench runs
   * - R2
     - The Minv recursion needs 1/D at every joint, but no unit divided, and
       the articulated blocks that the plan loaded from the solver are the
       result of the recursion's own backward sweep. One joint of inertia 0.5
       must give Minv = 2.0.
     - high
     - The record carries each link's constant inertia (words 14 to 23). The
       backward sweep builds the articulated inertias in the tiles, and a
       reciprocal unit at the top gives 1/D with stated rounding and range.
       Its latency is counted in the schedule.
     - model/check_review_cases.py (one joint of inertia 0.5 gives Minv word
       0x00020000), top bench joints1 run
   * - R3
     - With solver_out_ready low for 40 cycles during a product, at least 72
       result words arrive with nowhere to go, and stopping a row midway
       would destroy the lanes' partial sums.
     - high
     - Stream out holds two row slots of 24 words. The sequencer reserves a
       slot before it starts a product row and issues other lane operations
       only between rows.
     - top bench backpressure run (stalls of 45 to 65 cycles during output)

Knot-interval attempts
----------------------

The two changes to the engine that the Engine schedule document describes
under Knot interval (staggered multi-issue and column-mapped Minv sweeps)
were each read by a reviewer who had no part in them, from the requirements,
the specification and the schedule document only. Findings M1 to M9 are on
the staggered multi-issue sequencer, C1 to C12 on the column mapping. The
multi-issue sequencer exists in the model only, so its fixes are changes to
the plan that its RTL must carry; "model" in the last column names the
model run that covers a finding. The column mapping is in the RTL since
commit a665f7f.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Pairs pass, link 0 in context 0: the gather needs every tile's output
       register loaded from its write-back register, but op_out_sel is not a
       lane field, so tiles served by contexts 1 and 2 (idle at that edge)
       keep old contents, and dtau columns are written wrong.
     - high
     - op_out_sel goes through the same three-way context select as the lane
       fields, steered by the context whose output role covers the tile.
     - model check with three contexts (every output word equals the
       one-context model's); the RTL, when built, by the top bench
   * - M2
     - The issue path (instruction register, decode, tile operation
       registers) had +12.3 ps at placement; the lane select, the rotation of
       the three ROM words and the role masks add about three gate levels,
       tens of ps at SS.
     - medium
     - Rotate the words before the ROM row register, compute each context's
       role masks when its link starts, so the select is one lookup; judge
       the design on a placement run before adopting it.
     - none yet: not built
   * - M3
     - 29,364 + 10,094 = 39,458 cells at synthesis, about 59,000 placed
       against the 60,000 ceiling; the op_out_sel, broadcast and reciprocal
       selects and the pass enables are not counted.
     - medium
     - Decide on a trial synthesis of the three-context sequencer and spine
       through the flow, not on a count.
     - none yet: not built
   * - M4
     - The folded ROM drops the end field, so nothing marks where the last
       link's run of a pass ends (forward pass: row 24 of its third sweep);
       ending at whole sweeps costs 291 cycles.
     - low
     - A 9-bit run length in each pass-table entry (Engine schedule,
       Staggered multi-issue).
     - model: each pass ends at (links - 1) x stagger + run, as the field
       gives; the field itself is not built
   * - M5
     - The booking rule as worded reserves only later slots, so an access
       placed earlier at slot 48 can meet one at slot 100 of the next link
       on fp0 (stagger 52).
     - low
     - Book the whole residue class of a slot modulo the stagger. The
       assembler books by residue, and the schedule document now says so.
     - model conflict check (stops on two contexts at one macro)
   * - M6
     - The pairs stagger of 48 is not explained by its table row (busiest
       port 31, row distance 1).
     - low
     - The stagger table gets the resources met at one cycle less, and the
       text explains the pairs stagger: fp1 is busy from the first read at
       slot 0 to the last gathered write at slot 47, while the lane holds
       (slots 3 to 38 and 9 to 42) alone would allow 36.
     - schedule_report.py --bounds --contexts 3 (column "meets at
       stagger - 1 on")
   * - M7
     - The issue bound 7,266 counts the 144 product cycles, the broadcast
       words and the reciprocal moves three a cycle.
     - low
     - Correct bound (21,797 - 144) / 3 + 144 = 7,362, and the spine bound
       likewise (4,894). With the column mapping they are 4,337 and 2,322.
     - schedule_report.py --bounds --contexts 3, with and without
       --mapping column
   * - M8
     - Three request paths (row, macro, operation and up to 128 bits of write
       data) would cross the band beside the keep-out if the stage and
       request registers sit with their contexts.
     - low
     - Place the three stage and request registers at the west end beside the
       select, so only the 32-bit move buses cross the band.
     - none yet: not built
   * - M9
     - mdst 2 and orole 2 (parent tile) have no path when parent and child
       are in different contexts, which is every chain link.
     - low
     - The schedule document states that no ROM word of either program
       uses the parent codes (mdst 2, orole 2, lrole 2), and the staggered
       sequencer drops them.
     - model conflict check (a context reaching a tile not its own stops it)
   * - C1
     - The busiest tile takes 1,410 operation slots a knot point on the chain,
       8.8 times 160, whatever the sequencer or spine; at 160 cycles 384 lane
       products are left for sweeps that need about 16,000.
     - high
     - None in this attempt: the floor is stated in the schedule document
       (Column-mapped Minv sweeps, Open) and in the specification. This
       formulation on 24 lanes cannot meet 160 cycles. The pending row of
       the knot interval gives 11,229 cycles and the floor.
     - schedule_report.py --mapping column (busiest tile's operation
       slots: 1,410 chain, 1,399 tree)
   * - C2
     - Branched tree, overlapped articulated steps: leaves 4 and 8 both
       update ancestor 0 through entry 12, and U_8 . S_0 overwrites U_4 . S_0
       before W_4 uses it.
     - medium
     - Steps that share an ancestor are dependent: serialize them, or put U_d
       and W_d back to back after 1/D_d. Today's sequencer runs one kernel at
       a time and is not affected.
     - top bench tree12 (one kernel at a time); none yet for overlapped
       issue
   * - C3
     - The overlap rule covers SRAM rows and entries only; in the rows pass
       the next link's output-register load clobbers the row about 7 slots
       before its gather.
     - medium
     - Extend the rule to output, write-back and accumulator registers and to
       reused temporaries; about 66 cycles more on the chain.
     - none yet: applies to overlapped issue only
   * - C4
     - Read-data reuse breaks as soon as kernels overlap, since other links'
       reads of the same macro come between.
     - medium
     - Reuse only with one kernel at a time; give multi-issue port counts
       without it.
     - model check --mapping column (one kernel at a time)
   * - C5
     - Reuse needs the wrapper's read-data register to hold through writes and
       idle cycles; a read, a write of the same row and a reuse would take
       stale data.
     - medium
     - The specification states that the register loads only in the cycle
       after a read and holds through writes and idle cycles, as both
       wrappers do. The assembler refuses a reuse when a write to that row,
       or another read of the macro, comes between the read and the last
       use, on every pass of both programs.
     - assembler check (check_read_data, seen to refuse a scratch program
       with each fault); top bench on the column program's vectors
   * - C6
     - The dependent-chain estimate counts 36 reads of one macro as 36
       cycles and the bus-bound tree passes without lead-in or tail.
     - low
     - Called an estimate, with per-pass limits of the broadcast bus and of
       each port added, each with its lead-in and tail: chain 3,866, tree
       2,946 (9,238 and 7,575 for the link mapping).
     - schedule_report.py --mapping column
   * - C7
     - The remark that the product's ii reads meet the next knot point's
       sweeps names the wrong macro instance.
     - low
     - Sentence replaced by the entry, lane and bus conflicts.
     - document only
   * - C8
     - Entry code 31 cannot name entry 31 at 32 entries, and below 24 entries
       entry 12 + k reads zero for the higher links.
     - low
     - The mapping needs 24 entries or more and reserves code 31; the ROM
       generator refuses anything else.
     - gen_kernel_rom.py --entries: refuses 20 and 23 entries, and 32, where
       the assembler would place a value in entry 31
   * - C9
     - The fetch-side substitution for code 31 is not shown to meet timing.
     - low
     - Registered select and 12 + k on the fetch side; the top's placement
       timing judges it.
     - top placement and sign-off timing of the build that carries it
   * - C10
     - Stale or inconsistent figures: the chain's longest part, the 2,800
       cycles in the specification, two link-mapping tables that count masked
       writes differently, bounds rounded down.
     - low
     - Text corrected, tables labelled, bounds rounded up.
     - document; schedule_report.py rounds its divided counts up
   * - C11
     - The model's interval is two cycles longer than the RTL's in every
       case.
     - low
     - The model counts from a knot point's start to the end of its product,
       the bench from one solver_out_last to the next; the documents say so.
     - model and top bench figures side by side in the schedule document
       and run record knot_05
   * - C12
     - Accuracy is judged against a tolerance from each program's own
       roundings; the top's cell total and the new decodes are not stated;
       no bench case covers the new codes.
     - low
     - Errors also given against the link mapping's tolerances; cell total
       from the build; the column program's vectors exercise the new codes.
     - top bench on the column program's vectors
