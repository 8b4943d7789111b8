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

# Reserved bits of the patch word
[[allow]]
what   = "unread_input"
names  = ["in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "the patch word's reserved bits are ignored everywhere (specification, section 2)"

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

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/tess_tile/tess_tile.lef"
built     = "build/tess_tile/views/tess_tile.lef"

[[rebuilt]]
committed = "views/tess_tile/*.lib"
built     = "build/tess_tile/views/*.lib"

[[rebuilt]]
committed = "views/tess_tile/tess_tile_func.sdc"
built     = "build/tess_tile/views/tess_tile_func.sdc"

[[rebuilt]]
committed = "views/tess_tile/tess_tile_shift.sdc"
built     = "build/tess_tile/views/tess_tile_shift.sdc"
