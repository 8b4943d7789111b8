# ============================================================================
# scan_stitch.tcl
# Stitch the top's chains 32 to 39 by location
# ============================================================================

source $::env(TOP_DIR)/load.tcl
source $::env(TOP_COMMON)/scan_stitch.tcl
source $::env(TOP_COMMON)/fanout_tree.tcl
load_stage 5_global_place

proc chain_ports {direction first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} { lappend names "${direction}\[$chain\]" }
  return $names
}

# Chains 32 to 38 take the clk flops and chain 39 the pclk flops.
set pclk_flops {}
foreach cell [all_registers -clock pclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend pclk_flops $inst }
}
set clk_flops {}
foreach inst [scan_flops SDFH*] {
  if {[lsearch -exact $pclk_flops $inst] < 0} { lappend clk_flops $inst }
}

# Every scan port is on the west edge, so each chain loops back to it.
set clk_lengths  [scan_stitch -flops $clk_flops -loop true \
                    -inputs [chain_ports scan_in 32 38] -outputs [chain_ports scan_out 32 38]]
set pclk_lengths [scan_stitch -flops $pclk_flops -loop true \
                    -inputs [chain_ports scan_in 39 39] -outputs [chain_ports scan_out 39 39]]
puts "chains 32 to 38: $clk_lengths"
puts "chain 39: $pclk_lengths"

# scan_en reaches every flop and clock gate of the top and the tiles'
# enables. Repair strings it as a chain of buffers several nanoseconds
# long, so it gets a placed tree instead.
set_routing_layers -signal M2-M7 -clock M2-M7
puts "scan_en tree: [fanout_tree -net scan_en] buffers"

set record [open $::env(TOP_REPORTS)/scan_chains.txt w]
set chain 32
foreach length [concat $clk_lengths $pclk_lengths] {
  puts $record "$chain $length"
  incr chain
}
close $record

save_stage 6_scan_stitch
