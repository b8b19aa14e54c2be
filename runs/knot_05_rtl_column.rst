Knot interval: the column-mapped program in the RTL
===================================================

The RTL ran the link-mapped kernel program, one issue slot a cycle for one
link, and took 19,317 cycles a knot point at 12 joints (run top_22) against
160. The column-mapped program of run record knot_03 needs 11,006 issue
slots a knot point against 19,097 and no change to the tiles, so it went
into the RTL first. Commit a665f7f regenerates the kernel ROM with it (837
words instead of 1,484) and adds its three codes to the sequencer and
spine: entry code 31, replaced by entry 12 + link as the instruction
register loads, move source 5 from the output register of tile mcol, and
SRAM write data 5 to 7 (words 2 and 3 of a gathered third) through a third
write-select bit. The vectors in tests/cases are now the column program's.

The top testbench on that commit, in Verilator, from one solver_out_last to
the next::

    FIGURE knot_cycles 11229
    workload: 288 input beats, 288 output beats, 4 knot points, longest output stall 0 cycles, 0 errors
    BENCH PASS

==========  ======  ==========  ==========  ============  ==============
case        joints  RTL, link   RTL,        model,        model, column,
                    (top_22)    column      column        3 contexts
==========  ======  ==========  ==========  ============  ==============
chain12     12      19,317      11,229      11,231        6,335
tree12      12      19,317      11,229      11,231        6,335
joints7     7       11,286      6,578       6,580         3,969
joints1     1       1,678       1,026       1,028         1,159
==========  ======  ==========  ==========  ============  ==============

The model counts from a knot point's start to the end of its product, two
cycles more than the bench in every case. The three-context figures are the
model's only (run record knot_04). On the RTL the interval is still bound
by issue slots, 11,150 with the product rows, and below every sequencer
design lies the busiest tile's 1,410 operation slots on the chain (1,399 on
the tree), so this formulation on 24 lanes cannot reach 160 cycles (Engine
schedule, section Knot interval).

The change moved the phase at which the fullrange run catches mutant 111 of
fdd_recip. With the mutant in a scratch copy and the column program's
vectors, the run at phases 0 to 31 fails only at phase 20, from output beat
144 on, and at the old phase 23 it passes without reaching the hazard.
RANGE_PHASE in the top bench is now 20. We repeated the sweep from scratch
copies of the RTL and bench outside the repository, with the phase read from
a plusarg (Verilator 5.046)::

    phase 19: fullrange: 504 input beats, 504 output beats, 7 knot points, longest output stall 0 cycles, 3 errors
    phase 20: ERROR fullrange at 30954.3 ns: output beat 144: expected last 0 data 80000000800000000001000080000000,
              got last 0 data 80000000800000007fffffff80000000
    phase 20: fullrange: 504 input beats, 504 output beats, 7 knot points, longest output stall 0 cycles, 48 errors
    phase 21: fullrange: 504 input beats, 504 output beats, 7 knot points, longest output stall 0 cycles, 3 errors

The three errors at every phase, with the mutant or without it, are the
CLEAR test's (``SATURATED reads 0 after rows 5 to 11 saturated, which
started after a CLEAR``). They come from the fault of the RTL that the
register-map checks found, so the fullrange run fails on this RTL whatever
the phase until that fault is fixed. Without the mutant, phases 20 and 23
give no other error.

Sign-off's function checks on commit a665f7f, with the bench as it was
before the register-map checks (``signoff run signoff/godwit_fdd.toml --only
bench,coverage,mutants``): bench pass, line coverage 99.5%, branch coverage
99.35%, mutants 30 of 30 over all modules and 18 of 20 in control logic.

The model and the documents followed. The assembler now refuses a program
that takes a word from a read-data register after a write to that row or
after another read of the macro, and ``model/gen_kernel_rom.py --entries N``
refuses the column mapping below 24 entries and any program that would
place a value in entry 31. ``model/schedule_report.py`` counts the product
rows one a cycle in the multi-issue bounds (7,362 issue cycles for the link
mapping on three contexts, 4,337 for the column mapping), rounds its
divided counts up, and adds per-pass limits of the broadcast bus and the
ports to the dependent-chain estimate (3,866 cycles on the chain, 2,946 on
the tree). Commands, on two cores::

    make model-check
    python3 model/gen_kernel_rom.py --out <scratch>/fdd_kernel_rom.sv
    python3 model/gen_cases.py --out <scratch>/cases
    python3 model/gen_kernel_rom.py --entries 20 --out <scratch>/rom.sv
    python3 model/gen_kernel_rom.py --entries 32 --out <scratch>/rom.sv
    python3 model/schedule_report.py --mapping column
    python3 model/schedule_report.py --bounds --contexts 3
    python3 model/schedule_report.py --bounds --contexts 3 --mapping column

``make model-check`` passes (five times CHECK PASS, 69 s), the ROM and
the 15 case files written to a scratch folder are byte-identical to the
committed ones, and the figures of both programs are unchanged. The new
checks were seen to fail on bad input::

    the column mapping needs 24 entries or more, not 20
    column mapping at 32 entries: derivative: _31 would take entry 31, which the sequencer reads as the link's column entry
    link mapping at 32 entries: forward: R11 would take entry 31, which the sequencer reads as the link's column entry
    probe: slot 2 takes row (1, 2) of macro 3 from the read-data register after a write to that row at slot 1
    derivative: slot 46 means row (1, 0) of macro 3, but a later read left row (1, 4) in the read-data register

The last line is the column program built with the assembler's hold rule
switched off in a scratch run, so that other reads of fp1 land inside a
reuse window.

Not checked: the top has not been synthesized, placed or timed with the new
ROM and decodes. At the clock-tree stage of an earlier build the fetch path
(pc, ROM, instruction register) was the worst core_clk path at -4.04 ps, and
the code 31 substitution now sits on it. The new ROM is smaller (6,234
cells against 10,228 in a generic yosys synthesis of the ROM alone, run
record knot_03), which may shorten that path, but no run shows it. The
top's cell count with the change is not known. Sign-off's function checks
were not repeated on the bench with the register-map checks, and the
SRAM rows of the branched tree were compared with the model for the link
program only.
