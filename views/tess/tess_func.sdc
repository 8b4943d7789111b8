# ============================================================================
# tess_func.sdc
# Top constraints in functional mode
# ============================================================================

# Units are the kit's Liberty units: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 909  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The queue banks have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

set clock_ports   [get_ports {clk pclk}]
set reset_ports   [get_ports {rst_n presetn}]
set patch_inputs  [get_ports {patch_valid patch_data[*]}]
set patch_outputs [get_ports {patch_ready}]
set rec_inputs    [get_ports {rec_ready}]
set rec_outputs   [get_ports {rec_valid rec_data[*] rec_keep[*] rec_last}]
set apb_inputs    [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_strb[*]}]
set apb_outputs   [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Chains 0 to 38 shift on clk and chain 39 on pclk. scan_en is timed
# against clk alone; its paths into the pclk flops fall under the crossing
# bound below.
set clk_chain_in  {}
set clk_chain_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend clk_chain_in  "scan_in\[$chain\]"
  lappend clk_chain_out "scan_out\[$chain\]"
}
set clk_scan_inputs   [get_ports $clk_chain_in]
set clk_scan_outputs  [get_ports $clk_chain_out]
set pclk_scan_inputs  [get_ports {scan_in[39]}]
set pclk_scan_outputs [get_ports {scan_out[39]}]
set scan_enable       [get_ports {scan_en}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every port meets a register of the neighbouring unit about 50 um away:
# its buffer drives the inputs, and the outputs see that wire (9 fF on M4
# and M5) and one flop input.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $reset_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $patch_inputs $rec_inputs $apb_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $clk_scan_inputs $pclk_scan_inputs $scan_enable]
set_load 10 [concat $patch_outputs $rec_outputs $apb_outputs $clk_scan_outputs $pclk_scan_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference  [at_mean_arrival pclk]

# Patch port
set_input_delay  {*}$core_reference -max 410 $patch_inputs
set_input_delay  {*}$core_reference -min 0   $patch_inputs
set_output_delay {*}$core_reference -max 410 $patch_outputs
set_output_delay {*}$core_reference -min 0   $patch_outputs

# Record port
set_input_delay  {*}$core_reference -max 455 $rec_inputs
set_input_delay  {*}$core_reference -min 0   $rec_inputs
set_output_delay {*}$core_reference -max 455 $rec_outputs
set_output_delay {*}$core_reference -min 0   $rec_outputs

# APB port
set_input_delay  {*}$apb_reference -max 2000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0    $apb_inputs
set_output_delay {*}$apb_reference -max 2000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# Scan ports, half the period of the chain's clock
set_input_delay  {*}$core_reference -max 454.5 [concat $clk_scan_inputs $scan_enable]
set_input_delay  {*}$core_reference -min 0     [concat $clk_scan_inputs $scan_enable]
set_input_delay  {*}$apb_reference  -max 2500 $pclk_scan_inputs
set_input_delay  {*}$apb_reference  -min 0    $pclk_scan_inputs
set_output_delay {*}$core_reference -max 454.5 $clk_scan_outputs
set_output_delay {*}$core_reference -min 0     $clk_scan_outputs
set_output_delay {*}$apb_reference  -max 2500 $pclk_scan_outputs
set_output_delay {*}$apb_reference  -min 0    $pclk_scan_outputs

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is held low in functional operation. Its tree reaches every flop,
# clock gate and tile of the die and can't also fit the half-period budget
# at 909 ps; shift mode times it at 10 ns.
set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and reach only the reset pins
# of their two-flop synchronizers, which are timed by recovery and removal
# against no launch clock. Bound the wire to one clk period so that release
# is seen within a cycle of the pin, and drop hold, which has no meaning
# from an unclocked pin.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------

# Request side (specification, section 6.4): the request toggle, the reset
# handshake flag and its acknowledge enter clk through two-flop synchronizers,
# and the address, write data, strobes and direction are held until the
# acknowledge returns. Bound every pclk to clk path to one clk period, so
# that the held fields settle before a toggle can pass two synchronizer
# stages. Hold is meaningless between the asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge side: the acknowledge toggle and the handshake flags enter pclk
# through two-flop synchronizers, and the read data and error bit are held
# until the next request. The same one-period bound keeps them ahead of the
# toggle. It also bounds scan_en into the pclk flops, which is static while
# they capture.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
