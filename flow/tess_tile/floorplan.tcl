# ============================================================================
# floorplan.tcl
# L-shaped outline, notch keep-out and notch-side pins
# ============================================================================

source $::env(TILE_DIR)/open.tcl
tile_open $::env(TILE_RESULTS)/1_synth.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area budget
# ----------------------------------------------------------------------------

# Timing-driven placement strips the buffers that ABC inserts (about 200 um2
# of them), and at this clock repair then adds only a few percent, so the
# area is counted without them and grows by the low end of the usual 8 to
# 24%. With the whole synthesized area and 16% the placed L came out at 48%.
set scan_cell    SDFHx1_ASAP7_75t_L
set target_util  0.58
set repair_share 1.08

set synth_area  0.0
set buffer_area 0.0
set flops       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[string match BUF* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }
  set synth_area [expr {$synth_area + $area}]
  if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set scan_master [[ord::get_db] findMaster $scan_cell]
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_extra  [expr {([$scan_master getArea] - [$flop_master getArea]) / double($dbu * $dbu)}]
set scan_area   [expr {$synth_area + $flops * $scan_extra}]
set placed_area [expr {$scan_area * $repair_share}]
set row_target  [expr {$placed_area / $target_util}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The box is 1.5 times as tall as it is wide, with the notch at the lower
# right corner, half the width by half the height. The width steps by two
# sites and the height by four rows, so the notch falls on whole rows and
# sites and the box starts and ends on the same rail.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_w     [expr {[$site getWidth] / double($dbu)}]
set row_h      [expr {[$site getHeight] / double($dbu)}]
set margin     [expr {2 * $row_h}]
set halo       [expr {2 * $row_h}]

proc l_row_area {width height margin halo} {
  set notch_w [expr {$width / 2.0}]
  set notch_h [expr {$height / 2.0}]
  set core    [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set cut     [expr {($width - $margin - $notch_w + $halo) * ($notch_h + $halo - $margin)}]
  return [expr {$core - $cut}]
}

set width [expr {2 * $site_w}]
while 1 {
  set height [expr {round(1.5 * $width / (4 * $row_h)) * 4 * $row_h}]
  if {[l_row_area $width $height $margin $halo] >= $row_target} break
  set width [expr {$width + 2 * $site_w}]
}
set notch_w [expr {$width / 2.0}]
set notch_h [expr {$height / 2.0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Signals route on M2 to the flow's top layer, M6
set top_layer [$tech findLayer $::env(TILE_TOP_LAYER)]
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [$top_layer getRoutingLevel]

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

# Rows that reach into the notch, or into the halo beside it, are cut back
# to the part left of it. The top places its slice in the notch.
set keep_x [expr {round(($notch_w - $halo) * $dbu)}]
set keep_y [expr {round(($notch_h + $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y} continue
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($keep_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Nothing of the tile is routed there either.
set notch_box [list [expr {round($notch_w * $dbu)}] 0 [expr {round($width * $dbu)}] [expr {round($notch_h * $dbu)}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch_box
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin lies on the two edges of the L that face the notch, where
# the slice sits. The step port runs out along the notch's upper edge from
# the inner corner, its hold, credit and valid bits first, so the slice's
# FIFO meets it there. The clock comes down the left edge from the same
# corner, then the patch port, with reset and scan last, next to the spine.
set edges {
  upper {{step_hold step_credit step_valid step_data}}
  left  {{clk} {in_ready in_valid in_tag in_data} {rst_n scan_en scan_in scan_out}}
}

proc bit_order {a b} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^([^\[]+)} [$bterm getName] -> stem] && $stem eq $base} { lappend bits [$bterm getName] }
  }
  if {![llength $bits]} { error "no port matches $base" }
  return [lsort -command bit_order $bits]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Pins keep one micron from either end of an edge.
set clear      1.0
set pin_length 0.288
set placed     [dict create]
dict for {edge groups} $edges {
  set ordered {}
  foreach group $groups {
    foreach base $group {
      foreach name [port_bits $block $base] {
        lappend ordered $name
        dict set placed $name $edge
      }
    }
  }
  if {$edge eq "upper"} {
    set run [expr {$width - $notch_w - 2 * $clear}]
  } else {
    set run [expr {$notch_h - 2 * $clear}]
  }
  set pitch [expr {$run / [llength $ordered]}]
  dict set pitches $edge $pitch

  set along [expr {$clear + $pitch / 2}]
  foreach name $ordered {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    if {$edge eq "upper"} {
      # M3, reached from the notch below
      set x [snap [expr {$notch_w + $along}] 0.009 0.036]
      set box [list [expr {$x - 0.009}] $notch_h [expr {$x + 0.009}] [expr {$notch_h + $pin_length}]]
      set layer M3
    } else {
      # M4, reached from the notch to the right
      set y [snap [expr {$notch_h - $along}] 0.012 0.048]
      set box [list [expr {$notch_w - $pin_length}] [expr {$y - 0.012}] $notch_w [expr {$y + 0.012}]]
      set layer M4
    }
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $pin setPlacementStatus FIRM
    set along [expr {$along + $pitch}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} { error "port [$bterm getName] belongs to no pin group" }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set report [open $::env(TILE_REPORTS)/floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "synthesized buffers"         $buffer_area]
puts $report [format "%-28s %10.1f um2" "synthesized, no buffers"     $synth_area]
puts $report [format "%-28s %10d"        "flops to swap"               $flops]
puts $report [format "%-28s %10.1f um2" "area with scan flops"        $scan_area]
puts $report [format "%-28s %10.1f um2" "expected placed area"        $placed_area]
puts $report [format "%-28s %10.3f x %.3f um" "box"                   $width $height]
puts $report [format "%-28s %10.3f x %.3f um" "notch"                 $notch_w $notch_h]
puts $report [format "%-28s %10.3f"      "aspect ratio"                [expr {$height / $width}]]
puts $report [format "%-28s %10.1f um2" "row area of the L"           $row_area]
puts $report [format "%-28s %10.1f %%"   "expected placed utilization" [expr {100 * $placed_area / $row_area}]]
puts $report [format "%-28s %10.3f um"   "pin pitch, upper edge"       [dict get $pitches upper]]
puts $report [format "%-28s %10.3f um"   "pin pitch, left edge"        [dict get $pitches left]]
close $report
puts [exec cat $::env(TILE_REPORTS)/floorplan.rpt]

tile_save 2_floorplan
