include = "signoff/fdd_tile.limits.toml"
design = "designs/fdd_tile.json"

[files]
synth = "build/fdd_tile/synth.v"
odb = "build/fdd_tile/final.odb"
gds = "build/fdd_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdd_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdd_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and the two chains are added by the placement scripts"

# Tile port budgets, derived in the floorplan document, section Port budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
