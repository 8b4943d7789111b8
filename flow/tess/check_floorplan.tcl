# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, macro and scan checks of the placed top
# ============================================================================

read_db $::env(TOP_CHECK_DB)
source $::env(TOP_DIR)/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set max_utilization  0.60
set max_tile_gap     12.0
set min_spine        59.5
set bank_keepout     1.0
set top_signal_layer 7
set clk_chains       {32 33 34 35 36 37 38}
set pclk_chains      {39}
set west_ports       {clk rst_n pclk presetn patch_* apb_* scan_*}
set east_ports       {rec_*}

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

set tiles {}
set banks {}
# Fillers of the routed top count as free row area, as before fill.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    tess_tile          { lappend tiles $inst }
    fakeregfile_128x64 { lappend banks $inst }
    default            { if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} { lappend cells $inst } }
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts { lappend named [list [$inst getName] $inst] }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
set tiles [by_name $tiles]
set banks [by_name $banks]
verdict blocks [expr {[llength $tiles] == 8 && [llength $banks] == 8}] \
  "[llength $tiles] tiles, [llength $banks] banks"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Tiles: rows, gaps, mirroring
# ----------------------------------------------------------------------------

# The notch of each placed tile, from the master's OVERLAP obstructions
proc notch_corner {inst} {
  global dbu
  set master [$inst getMaster]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  set corners {}
  foreach {x y} [list 0.01 0.01 [expr {$width - 0.01}] 0.01 0.01 [expr {$height - 0.01}] [expr {$width - 0.01}] [expr {$height - 0.01}]] {
    set hit 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getType] ne "OVERLAP"} continue
      if {$x > [um [$obstruction xMin]] && $x < [um [$obstruction xMax]] && $y > [um [$obstruction yMin]] && $y < [um [$obstruction yMax]]} { set hit 1 }
    }
    if {!$hit} { set corners [list [expr {$x < $width / 2 ? "left" : "right"}] [expr {$y < $height / 2 ? "bottom" : "top"}]] }
  }
  if {$corners eq ""} { return {} }
  lassign $corners side level
  switch [$inst getOrient] {
    MY   { set side [expr {$side eq "left" ? "right" : "left"}] }
    MX   { set level [expr {$level eq "top" ? "bottom" : "top"}] }
    R180 {
      set side  [expr {$side eq "left" ? "right" : "left"}]
      set level [expr {$level eq "top" ? "bottom" : "top"}]
    }
    R0   {}
    default { return {} }
  }
  return [list $side $level]
}

if {[llength $tiles] == 8} {
  set north [lrange $tiles 0 3]
  set south [lrange $tiles 4 7]
  set spine_bottom 0.0
  set spine_top    $die_height
  foreach inst $south { set spine_bottom [expr {max($spine_bottom, [lindex [box_of $inst] 3])}] }
  foreach inst $north { set spine_top    [expr {min($spine_top,    [lindex [box_of $inst] 1])}] }
  verdict spine [expr {$spine_top - $spine_bottom >= $min_spine}] \
    [format "%.2f um from y %.2f to %.2f" [expr {$spine_top - $spine_bottom}] $spine_bottom $spine_top]

  set worst_gap 0.0
  set aligned 1
  foreach row [list $north $south] {
    for {set k 0} {$k < 3} {incr k} {
      set gap [expr {[lindex [box_of [lindex $row [expr {$k + 1}]]] 0] - [lindex [box_of [lindex $row $k]] 2]}]
      set worst_gap [expr {max($worst_gap, $gap)}]
      if {$gap < 0} { set aligned 0 }
    }
  }
  verdict tile_gaps [expr {$aligned && $worst_gap <= $max_tile_gap}] [format "widest %.3f um" $worst_gap]

  set mirrored 1
  set detail {}
  for {set t 0} {$t < 8} {incr t} {
    set notch [notch_corner [lindex $tiles $t]]
    set want [list [expr {$t % 2 ? "left" : "right"}] [expr {$t < 4 ? "bottom" : "top"}]]
    if {$notch ne $want} {
      set mirrored 0
      lappend detail "tile $t notch '$notch', wanted '$want'"
    }
  }
  verdict tile_notches $mirrored [expr {$mirrored ? "notches of 0, 1, 4, 5 and of 2, 3, 6, 7 form the pockets" : [join $detail "; "]}]

  set inside 1
  foreach inst [concat $tiles $banks] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_width || $y1 > $die_height} { set inside 0 }
  }
  verdict blocks_inside $inside [format "die %.3f x %.3f um" $die_width $die_height]
}

# ----------------------------------------------------------------------------
# Banks: orientation and side
# ----------------------------------------------------------------------------

# Every bank must face its pins west (R0 or MX) and stand in the bay east of
# the tiles, beside the spine.
set facing 1
set detail {}
set tiles_east 0.0
foreach inst $tiles { set tiles_east [expr {max($tiles_east, [lindex [box_of $inst] 2])}] }
foreach inst $banks {
  if {[$inst getOrient] ni {R0 MX} || [lindex [box_of $inst] 0] < $tiles_east} {
    set facing 0
    lappend detail "[$inst getName] [$inst getOrient]"
  }
}
verdict bank_orientation $facing [expr {$facing ? "all R0 or MX, east of x [format %.2f $tiles_east]" : [join $detail ", "]}]

# ----------------------------------------------------------------------------
# Keep-outs and utilization
# ----------------------------------------------------------------------------

# A cell may stand in a tile's notch, but not on its L, nor within the
# keep-out of a bank.
set keep_outs {}
foreach inst $banks {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend keep_outs [$inst getName] [list [expr {$x0 - $bank_keepout}] [expr {$y0 - $bank_keepout}] \
                                          [expr {$x1 + $bank_keepout}] [expr {$y1 + $bank_keepout}]]
}
foreach {name box} [tile_l_boxes] {
  lappend keep_outs "$name (L)" [lmap value $box {um $value}]
}
set notches {}
foreach {name box} [tile_notches] {
  regsub {u_tile$} [string map {\\ {}} $name] u_slice prefix
  dict set notches $prefix [lmap value $box {um $value}]
}

set intruders {}
set cell_area 0.0
set slice_cells 0
set slice_outside {}
set notch_cells 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    lappend intruders "[$inst getName] unplaced"
    continue
  }
  set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  lassign [box_of $inst] cx0 cy0 cx1 cy1
  foreach {name box} $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      lappend intruders "[$inst getName] in $name"
    }
  }
  # Slice cells stand in their own tile's notch.
  set plain [string map {\\ {}} [$inst getName]]
  set home ""
  dict for {prefix box} $notches {
    lassign $box x0 y0 x1 y1
    set cx [expr {($cx0 + $cx1) / 2}]
    set cy [expr {($cy0 + $cy1) / 2}]
    set inside [expr {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1}]
    if {$inside} { incr notch_cells }
    if {[string first "$prefix." $plain] == 0} {
      incr slice_cells
      if {!$inside} { lappend slice_outside $plain }
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders]: [lrange $intruders 0 4]" : "no cell on a tile's L or within $bank_keepout um of a bank"}]
verdict slice_notches [expr {[dict size $notches] == 8 && $slice_cells > 0 && [llength $slice_outside] == 0}] \
  [format "%d of %d slice cells in their own tile's notch; %d cells in the eight notches%s" \
     [expr {$slice_cells - [llength $slice_outside]}] $slice_cells $notch_cells \
     [expr {[llength $slice_outside] ? "; outside: [lrange $slice_outside 0 4]" : ""}]]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
verdict utilization [expr {$row_area > 0 && $utilization <= $max_utilization}] \
  [format "%.1f%% of %.0f um2 of rows (cells %.0f um2, at most %.0f%%)" [expr {100 * $utilization}] $row_area $cell_area [expr {100 * $max_utilization}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] }
  }
  set side ""
  foreach pattern $west_ports { if {[string match $pattern $name]} { set side west } }
  foreach pattern $east_ports { if {[string match $pattern $name]} { set side east } }
  set on_west [expr {$x < 1.0}]
  set on_east [expr {$x > $die_width - 1.0}]
  set in_spine [expr {[info exists spine_bottom] && $y >= $spine_bottom && $y <= $spine_top}]
  if {$side eq "west" && !$on_west} { lappend misplaced "$name not west" }
  if {$side eq "east" && !($on_east && $in_spine)} { lappend misplaced "$name not east in the spine" }
  if {$side eq ""} { lappend misplaced "$name has no side" }
  if {$layer eq "" || [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_signal_layer} {
    lappend misplaced "$name on '$layer'"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced]: [lrange $misplaced 0 4]" : "$signal_ports ports on their edges, M$top_signal_layer or below"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal wires stop at M7. M8 and M9 carry VDD and VSS alone.
set high {}
set supply_top 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  if {$special} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # The OpenROAD of top-route-7 gives dbWire no shape list in Tcl
  # (Invalid method, on a routed top whose check had passed in
  # top-route-5), so the wire is decoded; a via's layer is the routing
  # layer it ends on.
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} { lappend high [$net getName] ; break }
  }
}
verdict routing_layers [expr {[llength $high] == 0 && $supply_top == 9}] \
  "signal nets above M$top_signal_layer: [llength $high]; supply straps up to M$supply_top (M9 wanted)"

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# Every source point of the sign-off file must lie on an M9 strap of its net,
# so the file can't drift from the grid.
set sources_file [expr {[info exists ::env(TOP_POWER_SOURCES)] ? $::env(TOP_POWER_SOURCES) : "signoff/tess.power.toml"}]
set stray {}
set counted 0
if {[catch {open $sources_file} channel]} {
  lappend stray "can't read $sources_file"
} else {
  set text [read $channel]
  close $channel
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> list]} {
      lappend stray "no sources.$net"
      continue
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
        lappend straps [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
      incr counted
      set on 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on 1 ; break }
      }
      if {!$on} { lappend stray "$net ($x, $y)" }
    }
  }
}
verdict bump_sources [expr {[llength $stray] == 0 && $counted > 0}] \
  [expr {[llength $stray] ? "[llength $stray]: [lrange $stray 0 4]" : "$counted points on M9 straps of their nets"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The root clock port of a flop, through clock gates and clock buffers
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
  }
  return ""
}

# Walks one chain from its input port through SI and QN, across clock and
# repair buffers, to its output port. Returns the flops in order. A QN net
# can feed both the logic and the next SI through separate buffer trees,
# so every buffer branch is searched, and the link must reach exactly one
# SI or the output port.
proc next_link {net output} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $output} { lappend found port }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "tess_tile" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set branch [[$inst findITerm Y] getNet]
        if {$branch ne "NULL"} { lappend queue $branch }
      }
    }
  }
  return $found
}

proc walk_chain {block input output} {
  set flops {}
  set net [[$block findBTerm $input] getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
    set found [next_link $net $output]
    if {[llength $found] != 1} { return {} }
    if {$found eq "port"} { return $flops }
    lappend flops $found
    set net [[$found findITerm QN] getNet]
  }
  return {}
}

set chained {}
set lengths {}
set broken {}
foreach chain [concat $clk_chains $pclk_chains] {
  set want [expr {[lsearch $pclk_chains $chain] >= 0 ? "pclk" : "clk"}]
  set flops [walk_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {[llength $flops] == 0} {
    lappend broken "chain $chain open"
    continue
  }
  foreach inst $flops {
    if {[clock_root $inst] ne $want} { lappend broken "chain $chain: [$inst getName] not on $want" }
    lappend chained [$inst getName]
  }
  lappend lengths [llength $flops]
}

set scan_flops 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFFHQN* $master]} { lappend plain [$inst getName] }
}
if {[llength $chained] != $scan_flops || [llength [lsort -unique $chained]] != $scan_flops} {
  lappend broken "[llength $chained] chained of $scan_flops scan flops"
}
set clk_lengths [lrange $lengths 0 end-1]
if {[llength $clk_lengths] == [llength $clk_chains] && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  lappend broken "clk chains unbalanced: $clk_lengths"
}

# Tile chains run from scan_in[4t+c] through scan_head, tile t's chain c and
# scan_tail to scan_out[4t+c]. Every link may pass buffers and inverters.
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list [$bterm getName] NULL] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   [string map {\\ {}} [$inst getName]]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      if {[string match DFFHQN* $master]} { regexp {^scan_(head|tail)\[\d+\]} $name name }
      lappend sinks [list "$name/[[$iterm getMTerm] getName]" $inst]
    }
  }
  return $sinks
}

proc chain_link {net from want} {
  set sinks [chain_sinks $net]
  set labels [lmap sink $sinks {lindex $sink 0}]
  if {$labels ne [list $want]} {
    error "$from reaches [expr {[llength $labels] ? [join $labels {, }] : {nothing}}], not $want"
  }
  return [lindex $sinks 0 1]
}

set ended 0
for {set t 0} {$t < [llength $tiles]} {incr t} {
  set tile [lindex $tiles $t]
  set tile_name [string map {\\ {}} [$tile getName]]
  for {set c 0} {$c < 4} {incr c} {
    set chain [expr {4 * $t + $c}]
    set failed [catch {
      set head [chain_link [[$block findBTerm "scan_in\[$chain\]"] getNet] "scan_in\[$chain\]" "scan_head\[$chain\]/D"]
      chain_link [[$head findITerm QN] getNet] "scan_head\[$chain\]" "$tile_name/scan_in\[$c\]"
      set tail [chain_link [[$tile findITerm "scan_out\[$c\]"] getNet] "tile $t scan_out\[$c\]" "scan_tail\[$chain\]/D"]
      chain_link [[$tail findITerm QN] getNet] "scan_tail\[$chain\]" "scan_out\[$chain\]"
      foreach inst [list $head $tail] {
        if {[clock_root $inst] ne "clk"} { error "[$inst getName] not on clk" }
      }
    } message]
    if {$failed} {
      lappend broken "chain $chain: $message"
    } else {
      incr ended
    }
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && $ended == 32}] \
  [expr {[llength $broken] ? "[llength $broken]: [lrange $broken 0 4]" : "chains 32 to 39: $lengths; $ended tile chains through scan_head and scan_tail; [llength $plain] plain flops kept"}]

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# Every scan_head and scan_tail flop stands in the west fence, about 40 um
# wide, beside the scan ports.
set max_end_distance 45.0
set die_west [um [$die xMin]]
set ends {}
set misplaced_ends {}
foreach inst $cells {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  if {![regexp {^scan_(head|tail)\[\d+\]} [string map {\\ {}} [$inst getName]] end]} continue
  if {![$inst isPlaced]} {
    lappend misplaced_ends "$end unplaced"
    continue
  }
  lappend ends [list [expr {[lindex [box_of $inst] 2] - $die_west}] $end]
}
set ends [lsort -real -decreasing -index 0 $ends]
foreach entry $ends {
  lassign $entry distance end
  if {$distance > $max_end_distance} { lappend misplaced_ends [format "%s at %.1f um" $end $distance] }
}
set counted_ends [llength [lsort -unique [lmap entry $ends {lindex $entry 1}]]]
if {$counted_ends != 64 || [llength $ends] != 64} {
  lappend misplaced_ends "[llength $ends] placed flops, $counted_ends distinct heads and tails, 64 wanted"
}
set farthest [expr {[llength $ends] ? [format "%s at %.1f um" [lindex $ends 0 1] [lindex $ends 0 0]] : "none"}]
verdict scan_ends [expr {[llength $misplaced_ends] == 0}] \
  [expr {[llength $misplaced_ends] ? "[llength $misplaced_ends]: [lrange $misplaced_ends 0 4]; at most $max_end_distance um from the west edge" : "64 heads and tails, farthest $farthest from the west edge (at most $max_end_distance um)"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
