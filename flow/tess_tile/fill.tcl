# ============================================================================
# fill.tcl
# Filler cells in every free site
# ============================================================================

source $::env(TILE_DIR)/open.tcl
tile_open $::env(TILE_DB)/10_detail_route.odb

# Plain fillers only, because decaps added after routing can break spacing
# to the wires. Each threshold voltage has its own, so that a gap takes the
# implant of its neighbours. The taps stay where the grid stage put them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
tile_check_supplies

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Any site left empty breaks the row fill that the layout checks expect.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error "cells cover $cell_area of $row_area row area units after fill"
}
puts "rows filled: cell area equals row area"

tile_save 11_fill
