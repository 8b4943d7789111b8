# ============================================================================
# image.tcl
# Picture of the placed top
# ============================================================================

source $::env(TOP_DIR)/load.tcl
read_db $::env(TOP_DB)/7_place.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Rows" visible false
save_image -resolution 0.25 $::env(TOP_REPORTS)/placed.png
