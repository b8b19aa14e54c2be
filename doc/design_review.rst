Design review
=============

The plan was reviewed by reading it against the requirements, working
concrete cases through it. Each finding below has the failing case, its
severity, the change made to the plan and the test or run that covers it. No
requirement was eased. A second reading of the plan (R1 to R3) found three
more faults, entered the same way.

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
