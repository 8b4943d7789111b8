# ============================================================================
# scan_stitch.tcl
# Four tile chains stitched by location
# ============================================================================

source $::env(TILE_DIR)/open.tcl
source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(COMMON_DIR)/fanout_tree.tcl
tile_open $::env(TILE_DB)/5_global_place.odb

set chains 4
set inputs  {}
set outputs {}
for {set c 0} {$c < $chains} {incr c} {
  lappend inputs  "scan_in\[$c\]"
  lappend outputs "scan_out\[$c\]"
}

set lengths [scan_stitch -flops [scan_flops SDFH*] -inputs $inputs -outputs $outputs]

set report [open $::env(TILE_REPORTS)/scan_chains.rpt w]
for {set c 0} {$c < $chains} {incr c} {
  puts $report [format "chain %d  %-12s %-12s %6d flops" $c [lindex $inputs $c] [lindex $outputs $c] [lindex $lengths $c]]
}
close $report
puts [exec cat $::env(TILE_REPORTS)/scan_chains.rpt]

# scan_en reaches every flop and clock gate, and is timed at half the period
# in the functional mode, so it gets a placed tree instead of the chain of
# buffers that placement left on it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
puts "scan_en tree: [fanout_tree -net scan_en -bin 5.0] buffers"

tile_save 6_scan_stitch
