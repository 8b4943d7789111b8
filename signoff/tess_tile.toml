# ============================================================================
# tess_tile.toml
# Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/tess_tile.limits.toml"
design  = "designs/tess_tile.json"

[files]
synth = "build/tess_tile/results/1_synth.v"
odb   = "build/tess_tile/final/tess_tile.odb"
gds   = "build/tess_tile/final/tess_tile.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tess_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tess_tile_shift.sdc"]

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
