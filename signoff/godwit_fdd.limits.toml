# godwit_fdd: top level with twelve fdd_tile partitions and eight SRAM macros
kind = "block"
kit = "asap7"

# top-level cells: 29,364 at synthesis with the kernel ROM in logic, against
# 16,000 planned; ceiling at twice the corrected estimate
cells = 60000

# top share of the 2% static drop budget
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for IR analysis at full activity
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# solver streams on core_clk
[[timing.port]]
name = "solver_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# register port on cfg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# one knot point every 160 cycles at 12 joints
[[goal]]
figure = "bench_knot_cycles"
max = 160

# frozen outline, 574.56 x 289.44 um from 52% utilization
[[goal]]
figure = "die_area_um2"
max = 166301
