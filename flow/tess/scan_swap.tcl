# ============================================================================
# scan_swap.tcl
# Swap the top's own flops for scan flops
# ============================================================================

source $::env(TOP_DIR)/load.tcl
source $::env(TOP_COMMON)/scan_swap.tcl
load_stage 2_floorplan

# Synchronizer stages (sync_ff of every sync_bit and reset_sync) stay plain
# flops and out of the chains. The reset synchronizers are built of the
# asynchronous-reset flop, which the flop pattern skips anyway. The
# scan_head and scan_tail registers already lie in the tiles' chains, as
# each chain's first and last bits beside its ports, so they stay plain
# flops too.
set kept {*.sync_ff* scan_head* scan_tail*}

set swapped [scan_swap -flops DFFHQN* -scan_cell SDFHx1 -exclude $kept -enable scan_en]
puts "swapped $swapped flops"

set left {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
puts "plain flops kept: [llength $left]"
foreach name $left { puts "  $name" }

save_stage 3_scan_swap
