# ============================================================================
# cell_count.tcl
# Instance counts by kind and threshold voltage, macros aside
# ============================================================================

# The specification's SLVT limit, in percent of the instances. Taps and end
# caps are counted apart.
set slvt_limit 25.0

read_db $::env(TILE_COUNT_DB)
set block [ord::get_db_block]

set counts [dict create total 0 physical 0 flops 0 buffers 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} {
    dict incr counts physical
    continue
  }
  dict incr counts total
  if {[string match *DFF* $master] || [string match SDF* $master]} { dict incr counts flops }
  if {[string match BUF* $master]} { dict incr counts buffers }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} { error "no threshold voltage in $master" }
  dict incr counts $vt
}

set total [dict get $counts total]
set report [open $::env(TILE_COUNT_REPORT) w]
puts $report [format "%-22s %8d" "instances"          $total]
puts $report [format "%-22s %8d" "flops"              [dict get $counts flops]]
puts $report [format "%-22s %8d" "buffers"            [dict get $counts buffers]]
puts $report [format "%-22s %8d" "taps and end caps"  [dict get $counts physical]]
foreach {vt label} {L LVT R RVT SL SLVT} {
  set share [expr {100.0 * [dict get $counts $vt] / $total}]
  puts $report [format "%-22s %8d %6.1f %%" $label [dict get $counts $vt] $share]
}
close $report
puts [exec cat $::env(TILE_COUNT_REPORT)]

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt > $slvt_limit} {
  error [format "SLVT share %.1f %% is above %.1f %%" $slvt $slvt_limit]
}
