# ============================================================================
# count_cells.tcl
# Cell count of the synthesized top
# ============================================================================

source $::env(TOP_DIR)/load.tcl
load_views
read_verilog $::env(TOP_NETLIST)
link_design tess

set groups {flops 0 clock_gates 0 buffers 0 logic 0 blocks 0}
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr groups blocks
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr groups flops
  } elseif {[string match ICG* $name]} {
    dict incr groups clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr groups buffers
  } else {
    dict incr groups logic
  }
}
set own [expr {[dict get $groups flops] + [dict get $groups clock_gates] + [dict get $groups buffers] + [dict get $groups logic]}]

set record [open $::env(TOP_REPORTS)/synth_cells.txt w]
foreach channel [list stdout $record] {
  puts $channel [format "%-14s %8d" "own cells" $own]
  dict for {group count} $groups { puts $channel [format "  %-12s %8d" $group $count] }
  puts $channel [format "%-14s %8.0f um2" "own cell area" $area]
}
close $record
