# ============================================================================
# grid.tcl
# Tap cells and power grid ending in M6 pins
# ============================================================================

source $::env(TILE_DIR)/open.tcl
tile_open $::env(TILE_DB)/3_scan_swap.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Checkerboard at 25 um keeps every cell within the kit's 30 um of a tap.
# End caps close each row, also where rows stop short of the notch.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 runs vertically at half the
# platform's pitch because the multipliers switch together, and M6 straps
# are the pins that the top's M7 straps land on. The notch's obstructions
# keep every strap out of it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

tile_check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

tile_save 4_grid
