# ============================================================================
# ir_cells.tcl
# Lists every instance's master, class and box
# ============================================================================

read_db $::env(IR_CELLS_DB)
set block [ord::get_db_block]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(IR_CELLS_OUT) w]
fconfigure $out -buffersize 1000000

puts $out "# database\t[file normalize $::env(IR_CELLS_DB)]"
puts $out "instance\tmaster\tclass\torient\tx\ty\tx0\ty0\tx1\ty1"

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" \
               [$inst getName] [$master getName] [$master getType] [$inst getOrient] \
               [expr {$x / $scale}] [expr {$y / $scale}] \
               [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
               [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
  incr count
}
close $out

if {$count == 0} {
  puts "Error: no instances in $::env(IR_CELLS_DB)"
  exit 1
}
puts "ir_cells: $count instances written to $::env(IR_CELLS_OUT)"
