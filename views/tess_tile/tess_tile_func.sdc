# ============================================================================
# tess_tile_func.sdc
# Tile constraints in functional mode
# ============================================================================

# Units are the kit's Liberty units: ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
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

# Tile to notch interface: 450 ps of the period belong to the top's side
set_input_delay  {*}$outside -max 450 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 450 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

# Scan ports: half the period
set_input_delay  {*}$outside -max 454.5 $scan_inputs
set_input_delay  {*}$outside -min 0     $scan_inputs
set_output_delay {*}$outside -max 454.5 $scan_outputs
set_output_delay {*}$outside -min 0     $scan_outputs

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is held low in functional operation, as at the top. Its tree
# reaches every flop and clock gate and can't also fit half the period;
# shift mode times it at 10 ns.
set_case_analysis 0 [get_ports scan_en]
