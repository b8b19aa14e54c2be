# fdd_tile: one link tile, hardened and placed twelve times in godwit_fdd
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice the estimate
cells = 52000

# tile share of the 2% static drop budget
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# frozen outline, 66.96 x 92.34 um from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 6183.1
