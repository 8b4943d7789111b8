# ============================================================================
# tess.toml
# Sign-off configuration of the unit's top level
# ============================================================================

include = ["signoff/tess.limits.toml", "signoff/tess.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/tess/results/1_synth.v"
odb   = "build/tess/final/tess.odb"
gds   = "build/tess/final/tess.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tess_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tess_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "tess_tile"
lef  = "build/tess_tile/views/tess_tile.lef"
gds  = "build/tess_tile/final/tess_tile.gds"
lib  = { slow = "build/tess_tile/views/tess_tile_slow.lib", typical = "build/tess_tile/views/tess_tile_typical.lib", fast = "build/tess_tile/views/tess_tile_fast.lib" }

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through synchronizers"

# Fitting-patch window of the power virus
[power]
mode     = "func"
workload = "test=power_virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
