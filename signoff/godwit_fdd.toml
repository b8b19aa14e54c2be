include = ["signoff/godwit_fdd.limits.toml", "signoff/godwit_fdd.bumps.toml"]
design = "designs/godwit_fdd.json"
patience = 3

# The tile's LEF and Liberty: the routed tile's views, or for the early
# check in CI the placed tile's abstract (-D tile_views=build/fdd_tile)
[vars]
tile_views = "build/fdd_tile/views"

[files]
synth = "build/godwit_fdd/synth.v"
odb = "build/godwit_fdd/final.odb"
gds = "build/godwit_fdd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/godwit_fdd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/godwit_fdd/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The routed tile's views, each Liberty written in a session of its own
[[macro]]
name = "fdd_tile"
lef = "$tile_views/fdd_tile.lef"
gds = "build/fdd_tile/final.gds"
lib = { slow = "$tile_views/fdd_tile_SS.lib", typical = "$tile_views/fdd_tile_TT.lib", fast = "$tile_views/fdd_tile_FF.lib" }
report = "build/signoff/fdd_tile/report.json"

# Reset pins in functional mode, timed inputs of their own clocks
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports in functional mode, and every data port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "solver_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and chains 6 and 7 are added by the placement scripts"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.cross_req*"]
reason = "the request level enters the core side through fdd_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_block.cross_ack*"]
reason = "the acknowledge level returns to the cfg side through fdd_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.cross_we*", "u_csr_port.cross_addr*", "u_csr_port.cross_wdata*"]
reason = "held from before the request rises until after the acknowledge, and sampled after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_block.cross_rdata*"]
reason = "held from before the acknowledge rises, and sampled after the acknowledge's synchronizer"

# Resets
# In func mode each reset pin is an input of its own clock, timed through
# the synchronizers' clear like any other input, so it is no crossing.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "with scan_mode high core_rst_n bypasses u_core_reset and u_west_reset and drives the core's synchronous resets, the tile reset registers, solver_in_ready and solver_out_valid, and cfg_rst_n bypasses u_cfg_reset to the cfg side's resets and the held request's enables; the tester holds both inactive while the chains shift and changes them only between shifts"
