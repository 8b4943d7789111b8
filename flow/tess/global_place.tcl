# ============================================================================
# global_place.tcl
# Global placement and design repair of the top
# ============================================================================

source $::env(TOP_DIR)/load.tcl
load_stage 4_grid

set_routing_layers -signal M2-M7 -clock M2-M7

# The spine and bay hold a small share of the die, so the target density is
# that of the logic regions, not of the die.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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

# ----------------------------------------------------------------------------
# Fences by data flow
# ----------------------------------------------------------------------------

# Patches enter at the west end and records leave at the east end. Each
# unit gets a region along that flow: the distributor, the APB block and
# the scan chains' last registers at the west end, each slice in its own
# tile's notch, each pocket stage in the spine between its four notches,
# the arbiter between the pockets, which its grants reach a clock before
# the lanes, each lane in the channel beside its bank pair, and the queue
# control and drain in the spine of the bank bay. The notches are
# exclusive, so that nothing else takes their rows. Buffers that later
# stages put inside any region join its group (load.tcl).
set site   [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]

proc snapped_box {box step_x step_y} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 / $step_x) * $step_x}] [expr {($y0 / $step_y) * $step_y}] \
       [expr {(($x1 + $step_x - 1) / $step_x) * $step_x}] [expr {(($y1 + $step_y - 1) / $step_y) * $step_y}]
}

proc instance_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Notches and pockets
set notch_of [dict create]
foreach {name box} [tile_notches] {
  dict set notch_of [string map {\\ {}} $name] $box
}
set pocket_tiles {{0 1 4 5} {2 3 6 7}}
set pocket_x {}
foreach tiles $pocket_tiles {
  set x0 [[$block getDieArea] xMax]
  set x1 0
  foreach t $tiles {
    lassign [dict get $notch_of "g_tile\[$t\].u_tile"] nx0 ny0 nx1 ny1
    set x0 [expr {min($x0, $nx0)}]
    set x1 [expr {max($x1, $nx1)}]
  }
  lappend pocket_x [list $x0 $x1]
}
lassign $pocket_x west_pocket east_pocket

# Bank columns and pairs
set bank_channel [expr {round(14.0 * $dbu)}]
proc pair_box {lane channel spine_bottom spine_top} {
  lassign [instance_box "g_bank\\\[[expr {2 * $lane}]\\\].u_bank.u_macro"] ax0 ay0 ax1 ay1
  lassign [instance_box "g_bank\\\[[expr {2 * $lane + 1}]\\\].u_bank.u_macro"] bx0 by0 bx1 by1
  set y0 [expr {min($ay0, $by0, $spine_top)}]
  set y1 [expr {max($ay1, $by1, $spine_bottom)}]
  list [expr {$ax0 - $channel}] $y0 $ax0 $y1
}

set die_x1 [[$block getDieArea] xMax]
set fences {}
for {set t 0} {$t < 8} {incr t} {
  lappend fences notch_$t EXCLUSIVE [dict get $notch_of "g_tile\[$t\].u_tile"] [list "g_tile\[$t\].u_slice."]
}
foreach p {0 1} {
  lassign [lindex $pocket_x $p] x0 x1
  lappend fences pocket_$p INCLUSIVE [list $x0 $spine_bottom $x1 $spine_top] [list "g_pocket\[$p\].u_pocket."]
}
lappend fences west INCLUSIVE [list 0 $spine_bottom [lindex $west_pocket 0] $spine_top] \
  {u_distributor. u_apb_slave. u_apb_regs. u_bus_reset. scan_head scan_tail}
lappend fences arbiter INCLUSIVE [list [lindex $west_pocket 1] $spine_bottom [lindex $east_pocket 0] $spine_top] {u_arbiter.}
lappend fences drain INCLUSIVE [list [lindex $east_pocket 1] $spine_bottom $die_x1 $spine_top] {u_drain.}
for {set l 0} {$l < 4} {incr l} {
  lappend fences lane_$l INCLUSIVE [pair_box $l $bank_channel $spine_bottom $spine_top] [list "g_lane\[$l\].u_lane."]
}

# Cells join by the unit prefix of their names
set group_of [dict create]
foreach {name type box prefixes} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[snapped_box $box $step_x $step_y]
  dict set group_of $name [odb::dbGroup_create $region $name]
}
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {fence type box prefixes} $fences {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        [dict get $group_of $fence] addInst $inst
        dict incr members $fence
        break
      }
    }
  }
}
foreach {fence type box prefixes} $fences {
  if {![dict exists $members $fence]} { error "fence $fence: no cell matches $prefixes" }
  lassign $box x0 y0 x1 y1
  puts [format "fence %-10s %-9s %6d cells in %6.1f x %5.1f um at (%.1f, %.1f)" $fence $type \
          [dict get $members $fence] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# A density of 0.45 in place of 0.55 brought the densest 20 um squares
# from 52% to 44% of cells, at x 180 to 260 um in the spine, where the
# detailed routes of top-route-5 and top-route-7 left most of their
# markers; but it spread the slices, whose gated leaves then came up to
# 497 ps at SS after the tree (449 ps at 0.55), and setup before repair at
# global route fell from -108 to -134 ps (top-route-8). Routability-driven
# placement found the global congestion under its target and inflated
# nothing. The density stays at 0.55.
global_placement -density 0.55 -timing_driven


estimate_parasitics -placement
repair_design
puts "after repair: [llength [get_cells *]] instances"

save_stage 5_global_place
