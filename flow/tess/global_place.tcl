# ============================================================================
# global_place.tcl
# Global placement and design repair of the top
# ============================================================================

source $::env(TOP_DIR)/load.tcl
load_stage 4_grid

set_routing_layers -signal M2-M7 -clock M2-M7

# The spine and bay hold a small share of the die, so the target density is
# that of the logic regions, not of the die.
# The mouths of the bank channels carry the read and write buses, so the
# placer keeps them at 80% density. The placer counts a blockage's barred
# share as fixed area inside every fence too: at half density that took
# 1,133 um2 of each 1,989 um2 notch, and the slices did not fit (GPL-0301). The blockages go again before
# legalization, which would report the taps under them as outside any row.
set block [ord::get_db_block]
set mouths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  dict set mouths [$box xMin] 1
}
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tess_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] == 0 || [$box yMin] < $spine_top / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set channel [expr {round(14.0 * $dbu)}]
set margin  [expr {round(10.0 * $dbu)}]
set blockages {}
foreach x [dict keys $mouths] {
  set blockage [odb::dbBlockage_create $block [expr {$x - $channel}] [expr {$spine_bottom - $margin}] $x [expr {$spine_top + $margin}]]
  $blockage setMaxDensity 80
  lappend blockages $blockage
}

# Each tile's slice goes into the notch of that tile's L, fenced there:
# the notch is its own exclusive region and the slice's cells its group.
# place_macro leaves a tile a few nm off the row grid, so each fence is
# widened to whole sites and rows: a row that the fence cuts is no part
# of it, and its cells can't be legalised (DPL-0017).
set site [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]
set fences [dict create]
foreach {name box} [tile_notches] {
  lassign $box x0 y0 x1 y1
  set box [list [expr {($x0 / $step_x) * $step_x}] [expr {($y0 / $step_y) * $step_y}] \
                [expr {(($x1 + $step_x - 1) / $step_x) * $step_x}] [expr {(($y1 + $step_y - 1) / $step_y) * $step_y}]]
  if {![regsub {u_tile$} [string map {\\ {}} $name] u_slice prefix]} {
    error "tile instance $name is not named g_tile\[t\].u_tile"
  }
  set region [odb::dbRegion_create $block "notch_$prefix"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region "fence_$prefix"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [string map {\\ {}} [$inst getName]]] != 0} continue
    $group addInst $inst
    incr members
  }
  if {$members == 0} { error "no cell of $prefix found for its fence" }
  dict set fences $prefix [list $group [$block findInst $name] $box]
}

# Flat synthesis names only the slice's registers and a few gates; the
# rest are _N_ cells. Left out of the fence, they were pushed out of the
# exclusive notch to the nearest free rows, among them the 4 um west
# margin, and the first global route overflowed by 105,928 on the tiles'
# legs. A cell therefore also joins a slice's fence when it drives a net
# of the slice's own name, or when every named cell, tile or port on its
# signal nets belongs to that slice. That test runs once: repeated until
# nothing changed, it put 2,000 more cells into tile 0's fence than into
# any other and overfilled its notch. Nets of more than 32 pins (clocks,
# resets, scan enable) are left out of it.
proc fence_owner {inst fence_of tile_of} {
  set owner ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [$net getITerms]
    if {[llength $pins] > 32} continue
    if {[llength [$net getBTerms]] > 0} { return "" }
    foreach other $pins {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set name [$peer getName]
      if {[dict exists $fence_of $name]} {
        set found [dict get $fence_of $name]
      } elseif {[dict exists $tile_of $name]} {
        set found [dict get $tile_of $name]
      } elseif {[regexp {^_[0-9]+_$} $name] || [string match {place*} $name]} {
        continue
      } else {
        return ""
      }
      if {$owner eq ""} { set owner $found } elseif {$owner ne $found} { return "" }
    }
  }
  return $owner
}

set fence_of [dict create]
set tile_of  [dict create]
dict for {prefix entry} $fences {
  lassign $entry group tile box
  dict set tile_of [$tile getName] $prefix
  foreach inst [$group getInsts] { dict set fence_of [$inst getName] $prefix }
}
set candidates {}
set named 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  set owner ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net_name [string map {\\ {}} [[$iterm getNet] getName]]
    dict for {prefix entry} $fences {
      if {[string first "$prefix." $net_name] == 0} { set owner $prefix }
    }
  }
  if {$owner ne ""} {
    [lindex [dict get $fences $owner] 0] addInst $inst
    dict set fence_of [$inst getName] $owner
    incr named
    continue
  }
  lappend candidates $inst
}
puts "fences: $named cells drive a net of their slice's name"
set joined {}
foreach inst $candidates {
  set owner [fence_owner $inst $fence_of $tile_of]
  if {$owner ne ""} { lappend joined $inst $owner }
}
foreach {inst owner} $joined {
  [lindex [dict get $fences $owner] 0] addInst $inst
}
puts "fences: [expr {[llength $joined] / 2}] cells whose named neighbours are all of one slice"

set fenced 0
dict for {prefix entry} $fences {
  lassign $entry group tile box
  set members [llength [$group getInsts]]
  puts [format "fence %-22s %6d cells in %.1f x %.1f um" $prefix $members \
          [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
  incr fenced $members
}
puts "fences: $fenced slice cells"

global_placement -density 0.55 -timing_driven

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design
puts "after repair: [llength [get_cells *]] instances"

save_stage 5_global_place
