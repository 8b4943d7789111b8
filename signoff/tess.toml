# ============================================================================
# tess.toml
# Sign-off configuration of the unit's top level
# ============================================================================

include = ["signoff/tess.limits.toml", "signoff/tess.power.toml"]
design  = "design.json"
patience = 4

# The tile's views come from its routed database; an early run of the top
# may point them at the placed tile's instead (-D tile_views=...).
# The final folder may be given too (-D final=...), for a run on a copy of
# the routed top taken before its ECO stage.
[vars]
tile_views = "build/tess_tile/views"
final      = "build/tess/final"

[files]
synth = "build/tess/results/asap7/tess/base/1_2_yosys.v"
odb   = "$final/tess.odb"
gds   = "$final/tess.gds"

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
lef  = "$tile_views/tess_tile.lef"
gds  = "build/tess_tile/final/tess_tile.gds"
lib  = { slow = "$tile_views/tess_tile_ss.lib", typical = "$tile_views/tess_tile_tt.lib", fast = "$tile_views/tess_tile_ff.lib" }

# Drivers and loads of every port
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "pclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Constant and unread ports
[[allow]]
what   = "constant_output"
names  = [
  "rec_data[45]", "rec_data[46]", "rec_data[47]", "rec_data[48]", "rec_data[49]", "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]",
  "rec_data[109]", "rec_data[110]", "rec_data[111]", "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]",
  "rec_data[173]", "rec_data[174]", "rec_data[175]", "rec_data[176]", "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]", "rec_data[181]", "rec_data[182]", "rec_data[183]", "rec_data[184]", "rec_data[185]",
  "rec_data[237]", "rec_data[238]", "rec_data[239]", "rec_data[240]", "rec_data[241]", "rec_data[242]", "rec_data[243]", "rec_data[244]", "rec_data[245]", "rec_data[246]", "rec_data[247]", "rec_data[248]", "rec_data[249]",
  "rec_data[301]", "rec_data[302]", "rec_data[303]", "rec_data[304]", "rec_data[305]", "rec_data[306]", "rec_data[307]", "rec_data[308]", "rec_data[309]", "rec_data[310]", "rec_data[311]", "rec_data[312]", "rec_data[313]",
  "rec_data[365]", "rec_data[366]", "rec_data[367]", "rec_data[368]", "rec_data[369]", "rec_data[370]", "rec_data[371]", "rec_data[372]", "rec_data[373]", "rec_data[374]", "rec_data[375]", "rec_data[376]", "rec_data[377]",
  "rec_data[429]", "rec_data[430]", "rec_data[431]", "rec_data[432]", "rec_data[433]", "rec_data[434]", "rec_data[435]", "rec_data[436]", "rec_data[437]", "rec_data[438]", "rec_data[439]", "rec_data[440]", "rec_data[441]",
  "rec_data[493]", "rec_data[494]", "rec_data[495]", "rec_data[496]", "rec_data[497]", "rec_data[498]", "rec_data[499]", "rec_data[500]", "rec_data[501]", "rec_data[502]", "rec_data[503]", "rec_data[504]", "rec_data[505]",
]
reason = "bits 45 to 57 of every record are zero in both record layouts (specification, section 3.8)"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32-bit words, so the two byte-address bits are ignored (interface, section 4)"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "the scan chains bypass no reset, so shift sees the same reset synchronizers"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request_toggle", "u_apb_regs.acknowledge_toggle",
          "u_apb_regs.core_acknowledge", "u_apb_regs.core_flag",
          "u_apb_slave.bus_acknowledge", "u_apb_slave.bus_flag"]
reason = "request and acknowledge toggles and the reset handshake flags, each into a two-flop synchronizer"

# The clk end samples the held request every clock and uses it only once
# the synchronized toggle has changed, two or more clocks after the last
# change of the held registers, so no enable follows from the synchronizer.
# Under presetn the registers follow the bus again two pclk cycles after
# the access started, which the clock limit of the specification's
# section 6.1 covers.
[[crossing]]
scheme = "other"
from   = ["u_apb_slave.held_write", "u_apb_slave.held_address", "u_apb_slave.held_wdata", "u_apb_slave.held_strb"]
reason = "held from the request toggle until the acknowledge returns, and read at the clk end only after the synchronized toggle has changed. If presetn falls during an access, the request is held for only two pclk cycles, which covers the read only under the specification's limit of clk at least 1.6 times as fast as pclk (section 6.1)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_error", "u_apb_regs.response_rdata"]
reason = "the response is held with the acknowledge toggle, and the pclk end loads it after the synchronized toggle"

# Fitting-patch window of the power virus
[power]
mode     = "func"
workload = "test=power_virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/tess/*.lib"
built     = "build/tess/views/*.lib"

[[rebuilt]]
committed = "views/tess/tess_func.sdc"
built     = "build/tess/views/tess_func.sdc"

[[rebuilt]]
committed = "views/tess/tess_shift.sdc"
built     = "build/tess/views/tess_shift.sdc"
