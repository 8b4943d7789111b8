# ============================================================================
# tess_tile.toml
# Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/tess_tile.limits.toml"
design  = "designs/tess_tile.json"

[files]
synth = "build/tess_tile/results/asap7/tess_tile/base/1_2_yosys.v"
odb   = "build/tess_tile/final/tess_tile.odb"
gds   = "build/tess_tile/final/tess_tile.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tess_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tess_tile_shift.sdc"]

# Port budgets, drivers and loads
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 3

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 3

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Busiest sustained window of one tile
[power]
mode     = "func"
workload = "test=power_virus"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
