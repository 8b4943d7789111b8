# ============================================================================
# fill.tcl
# Filler cells in every free site
# ============================================================================

source $::env(TILE_DIR)/open.tcl
tile_open $::env(TILE_DB)/10_detail_route.odb

# ----------------------------------------------------------------------------
# Dead drivers
# ----------------------------------------------------------------------------

# Synthesis buffered each scan output from a tie cell. The stitch moves the
# port onto its chain but leaves those buffers on a net of the port's name,
# which a written netlist then drives twice. Buffers and ties that drive
# nothing go, with their routed nets, before the gaps are filled.
set block [ord::get_db_block]
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {TIE*} [[$inst getMaster] getName]]} continue
    # The tree's dummy loads have no output net and are kept.
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr outputs
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs > 0 && $loads == 0} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    puts "dead driver [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    incr removed
  }
}
puts "dead drivers removed: $removed"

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
