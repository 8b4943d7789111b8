# ============================================================================
# scan_stitch.tcl
# Stitch the top's chains 32 to 39 by location
# ============================================================================

source $::env(TOP_DIR)/load.tcl
source $::env(TOP_COMMON)/scan_stitch.tcl
source $::env(TOP_COMMON)/fanout_tree.tcl
source $::env(TOP_DIR)/broadcast.tcl
load_stage 5_global_place

proc chain_ports {direction first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} { lappend names "${direction}\[$chain\]" }
  return $names
}

# ----------------------------------------------------------------------------
# Drain event registers
# ----------------------------------------------------------------------------

# The drain's event registers (beat_event, stall_event, point_count and
# triangle_count) feed the APB statistics counters by the west edge, and
# global placement pulled them and the gates before them 300 um west of
# the drain. rec_ready's path from the east edge then crossed the die
# within its port budget of 455 ps: -111.4 ps at SS on global-route wires
# in top-route-2, the top's worst setup path. The registers and their
# fan-in gates that lie west of the drain go back to the drain's centre,
# and their own path west then has a whole cycle. Detailed placement
# legalises them.
proc drain_event_cone {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_drain\.(beat_event|stall_event|point_count|triangle_count)} [$inst getName]]
        && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 10} { error "drain events: [llength $flops] registers, 10 expected" }
  set cone [dict create]
  set pending {}
  foreach flop $flops {
    dict set cone [$flop getName] $flop
    lappend pending [[$flop findITerm D] getNet]
  }
  # Gates before the D pins, up to registers, ports and macros
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return [dict values $cone]
}

proc drain_centre {} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_drain.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

lassign [drain_centre] centre_x centre_y
set far [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set moved 0
set cone [drain_event_cone]
foreach inst $cone {
  lassign [$inst getLocation] x y
  if {$x < $centre_x - $far} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
puts [format "drain events: %d of %d cells moved to the drain centre (%.1f, %.1f um)" \
  $moved [llength $cone] [expr {double($centre_x) / $far * 100}] [expr {double($centre_y) / $far * 100}]]

# ----------------------------------------------------------------------------
# Patch broadcast
# ----------------------------------------------------------------------------

# Each pocket spans its four notches in x and the spine in y.
set block [ord::get_db_block]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tess_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $spine_top / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set notch_of [dict create]
foreach {name box} [tile_notches] {
  dict set notch_of [string map {\\ {}} $name] $box
}
set pockets {}
foreach {pocket tiles} {pocket_west {0 1 4 5} pocket_east {2 3 6 7}} {
  set x0 [[$block getDieArea] xMax]
  set x1 0
  foreach t $tiles {
    lassign [dict get $notch_of "g_tile\[$t\].u_tile"] nx0 ny0 nx1 ny1
    set x0 [expr {min($x0, $nx0)}]
    set x1 [expr {max($x1, $nx1)}]
  }
  lappend pockets $pocket [list $x0 $spine_bottom $x1 $spine_top]
}

set broadcast {}
foreach net [$block getNets] {
  if {[regexp {^handoff_(data|tag)\\\[[0-9]+\\\]$} [$net getName]]} { lappend broadcast [$net getName] }
}
if {[llength $broadcast] != 132} { error "patch broadcast: [llength $broadcast] nets, 132 expected" }
set made 0
foreach name $broadcast {
  incr made [pocket_broadcast $name $pockets BUFx6f_ASAP7_75t_L]
}
puts "patch broadcast: $made pocket buffers on [llength $broadcast] nets"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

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
# The flops are grouped by clock driver. Stitched by location alone, at
# FF 1,479 of the 1,612 hold misses on top-route-7's global-routed top
# were scan links, mostly into queue entries whose gated clock came about
# 127 ps after that of the register before them, and the tree stage's
# hold repair left them at -49.5 ps after 11,771 buffers.
set clk_lengths  [scan_stitch -flops $clk_flops -loop true -group_by_clock true \
                    -inputs [chain_ports scan_in 32 38] -outputs [chain_ports scan_out 32 38]]
set pclk_lengths [scan_stitch -flops $pclk_flops -loop true -group_by_clock true \
                    -inputs [chain_ports scan_in 39 39] -outputs [chain_ports scan_out 39 39]]
puts "chains 32 to 38: $clk_lengths"
puts "chain 39: $pclk_lengths"

# scan_en reaches every flop and clock gate of the top and the tiles'
# enables. Repair strings it as a chain of buffers several nanoseconds
# long, so it gets a placed tree instead.
set_routing_layers -signal M2-M7 -clock M2-M7
puts "scan_en tree: [fanout_tree -net scan_en] buffers"

# ----------------------------------------------------------------------------
# Record enable
# ----------------------------------------------------------------------------

# rec_ready selects between the next beat and the held one in every bit of
# the drain's output register, through two enables (load and hold) two
# gates behind the port. Repair strung them as chains: after top-route-12's
# ECO one ran from an AND3x1 through a BUFx12 with 44 loads and a BUFx16f
# with 81, and the muxes at its end took 127 ps on its slew, leaving
# rec_ready -7.0 ps at SS into rec_data. Every output within two gates of
# the port that has over 100 loads behind buffers gets a placed tree, as
# scan_en does.
proc buffered_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set enables {}
set level [list [[$block findBTerm rec_ready] getNet]]
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [buffered_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set count [llength [buffered_loads [$output getNet]]]
        if {$count > 100} { dict set enables [[$output getNet] getName] $count }
        lappend next [$output getNet]
      }
    }
  }
  set level $next
}
if {[dict size $enables] == 0} { error "record enable: no output near rec_ready has over 100 loads" }
# The trees are fanout_tree's, with the root placed by the driving gate's
# box, which fanout_tree reads only for a port.
dict for {name count} $enables {
  set buffers {}
  set pending [list [$block findNet $name]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend buffers [get_cells [$inst getName]]
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $buffers]} { remove_buffers {*}$buffers }

  set sinks  [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  set leaves [fanout_tree_level $name $sinks 8.0 BUFx4_ASAP7_75t_L "${name}_leaf"]
  set trunks [fanout_tree_level $name $leaves 32.0 BUFx12f_ASAP7_75t_L "${name}_trunk"]
  set driver NULL
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getBBox] }
  }
  if {$driver eq "NULL"} { error "record enable: $name has no driving gate" }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins $trunks \
    -location [list [expr {([$driver xMin] + [$driver xMax]) / 2.0 / $dbu}] [expr {([$driver yMin] + [$driver yMax]) / 2.0 / $dbu}]] \
    -buffer_name "${name}_root" -net_name "${name}_root_net"
  puts [format "record enable %s: %d loads, %d buffers removed, %d leaves and %d trunks" \
    $name $count [llength $buffers] [llength $leaves] [llength $trunks]]
}

set record [open $::env(TOP_REPORTS)/scan_chains.txt w]
set chain 32
foreach length [concat $clk_lengths $pclk_lengths] {
  puts $record "$chain $length"
  incr chain
}
close $record

save_stage 6_scan_stitch
