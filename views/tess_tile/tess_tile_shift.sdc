# ============================================================================
# tess_tile_shift.sdc
# Tile constraints in scan shift mode
# ============================================================================

# Units are the kit's Liberty units: ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The partner registers sit in the notch, a few microns from the pins, so
# every port sees one buffer's drive and one register input with its wire.
set data_inputs  [get_ports {rst_n in_valid in_data[*] in_tag[*] step_credit[*] step_hold}]
set data_outputs [get_ports {in_ready step_valid[*] step_data[*]}]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_load 3 $data_outputs
set_load 3 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port: half the period
set_input_delay  {*}$outside -max 5000 [concat $data_inputs $scan_inputs]
set_input_delay  {*}$outside -min 0    [concat $data_inputs $scan_inputs]
set_output_delay {*}$outside -max 5000 [concat $data_outputs $scan_outputs]
set_output_delay {*}$outside -min 0    [concat $data_outputs $scan_outputs]
