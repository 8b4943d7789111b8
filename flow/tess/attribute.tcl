# ============================================================================
# attribute.tcl
# Unit of every placed standard cell of the top
# ============================================================================

source $::env(TOP_DIR)/load.tcl

set db_path   $::env(TOP_ATTR_DB)
set stage     [file rootname [file tail $db_path]]
set out_dir   [expr {[info exists ::env(TOP_ATTR_OUT)] ? $::env(TOP_ATTR_OUT) : $::env(TOP_REPORTS)}]
set max_pins  [expr {[info exists ::env(TOP_ATTR_MAX_PINS)] ? $::env(TOP_ATTR_MAX_PINS) : 50}]
set square_um [expr {[info exists ::env(TOP_ATTR_SQUARE)] ? $::env(TOP_ATTR_SQUARE) : 20.0}]
set cone_pattern {^g_lane\[[0-9]+\]\.u_lane\.input_}
if {[info exists ::env(TOP_ATTR_CONE)]} { set cone_pattern $::env(TOP_ATTR_CONE) }

# repair_timing -hold names its buffers hold<n>, at the tree and the ECO.
set hold_pattern {^hold[0-9]+$}

if {![file exists $db_path]} { error "no database at $db_path" }
file mkdir $out_dir
load_libraries
read_db $db_path
read_sdc_strict $::env(TOP_FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} { string map {\\ {}} $name }

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Units missing from the netlist of top-route-9 are optional. The area is
# where the specification's section 8.2 plans the unit, one of the areas
# below or a dash for none.
set default_units {
  distributor  u_distributor          required  west_end
  slice_0      g_tile[0].u_slice      required  notch_0
  slice_1      g_tile[1].u_slice      required  notch_1
  slice_2      g_tile[2].u_slice      required  notch_2
  slice_3      g_tile[3].u_slice      required  notch_3
  slice_4      g_tile[4].u_slice      required  notch_4
  slice_5      g_tile[5].u_slice      required  notch_5
  slice_6      g_tile[6].u_slice      required  notch_6
  slice_7      g_tile[7].u_slice      required  notch_7
  arbiter      u_arbiter              required  pockets
  lane_0       g_lane[0].u_lane       required  east_end
  lane_1       g_lane[1].u_lane       required  east_end
  lane_2       g_lane[2].u_lane       required  east_end
  lane_3       g_lane[3].u_lane       required  east_end
  drain        u_drain                required  east_end
  apb          u_apb_slave            required  west_end
  apb          u_apb_regs             required  west_end
  reset        u_core_reset           required  -
  reset        u_bus_reset            required  -
  pocket_0     g_pocket[0].u_pocket   optional  west_pocket
  pocket_1     g_pocket[1].u_pocket   optional  east_pocket
  scan_tail    scan_tail              optional  west_end
}

# A unit file holds the same four columns, one prefix a line.
if {[info exists ::env(TOP_ATTR_UNITS)] && $::env(TOP_ATTR_UNITS) ne ""} {
  set file [open $::env(TOP_ATTR_UNITS)]
  set unit_rows {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || [lindex $line 2] ni {required optional}} {
      close $file
      error "$::env(TOP_ATTR_UNITS):$number: expected 'unit prefix required|optional area', got '$line'"
    }
    lappend unit_rows {*}$line
  }
  close $file
  set unit_source $::env(TOP_ATTR_UNITS)
} else {
  set unit_rows $default_units
  set unit_source "the built-in list"
}
if {![llength $unit_rows]} { error "the unit list ($unit_source) is empty" }

set units {}
set prefixes {}
foreach {unit prefix presence area} $unit_rows {
  if {$unit ni $units} { lappend units $unit }
  lappend prefixes [list $prefix $unit $presence]
  dict set unit_area $unit $area
}

# A prefix ends at a hierarchy dot or a bus bracket.
proc unit_of_name {name} {
  global prefixes
  foreach entry $prefixes {
    lassign $entry prefix unit
    if {[string first $prefix $name] != 0} continue
    set next [string index $name [string length $prefix]]
    if {$next in {. [ ""}} { return [list $unit $prefix] }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tess_tile"} continue
  if {![regexp {g_tile\[([0-9]+)\]} [plain [$inst getName]] -> number]} {
    error "tile [$inst getName] has no index in its name"
  }
  dict set tiles $number $inst
}
if {[dict size $tiles] != 8} { error "expected 8 tiles, found [dict size $tiles]" }

set spine_y0 0.0
set spine_y1 $die_y1
dict for {number inst} $tiles {
  set box [$inst getBBox]
  if {$number >= 4} {
    set spine_y0 [expr {max($spine_y0, [um [$box yMax]])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [um [$box yMin]])}]
  }
}

set areas [dict create]
foreach {name box} [tile_notches] {
  regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> number
  dict set areas notch_$number [list [lmap value $box {um $value}]]
}

proc hull {boxes} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Pockets as the specification's section 8.2 defines them
set west_pocket [hull [lmap number {0 1 4 5} {lindex [dict get $areas notch_$number] 0}]]
set east_pocket [hull [lmap number {2 3 6 7} {lindex [dict get $areas notch_$number] 0}]]
dict set areas west_pocket [list $west_pocket]
dict set areas east_pocket [list $east_pocket]
dict set areas pockets     [list $west_pocket $east_pocket]
dict set areas spine       [list [list 0.0 $spine_y0 $die_x1 $spine_y1]]
dict set areas west_end    [list [list 0.0 0.0 [lindex $west_pocket 0] $die_y1]]
dict set areas middle      [list [list [lindex $west_pocket 2] 0.0 [lindex $east_pocket 0] $die_y1]]
dict set areas east_end    [list [list [lindex $east_pocket 2] 0.0 $die_x1 $die_y1]]

dict for {unit area} $unit_area {
  if {$area ne "-" && ![dict exists $areas $area]} {
    error "unit $unit: no area '$area'; known: [lsort [dict keys $areas]]"
  }
}

proc in_area {area x y} {
  global areas
  foreach box [dict get $areas $area] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set count 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set index $count
  incr count
  set cell_name($index)   [$inst getName]
  set cell_handle($index) $inst
  set cell_index([$inst getName]) $index
  set box [$inst getBBox]
  set cell_geometry($index) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                             [um [$master getWidth]] [um [$master getHeight]]]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { incr pins }
  }
  set cell_pins($index) $pins
  set cell_unit($index)  ""
  set cell_class($index) ""
  if {$pins == 0} {
    set cell_class($index) physical
    set cell_unit($index)  physical
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] standard cells are not placed, e.g. [lrange $unplaced 0 2]; attribution needs a placed database"
}
if {$count == 0} { error "$db_path holds no standard cell" }

# Named cells
set matched [dict create]
for {set i 0} {$i < $count} {incr i} {
  if {$cell_class($i) ne ""} continue
  set found [unit_of_name [plain $cell_name($i)]]
  if {![llength $found]} continue
  lassign $found cell_unit($i) prefix
  set cell_class($i) named
  dict incr matched $prefix
}
if {![dict size $matched]} {
  error "no cell of $db_path matches any unit of $unit_source"
}
set absent {}
set missing {}
foreach entry $prefixes {
  lassign $entry prefix label presence
  if {[dict exists $matched $prefix]} continue
  if {$presence eq "required"} { lappend missing "$label ($prefix)" } else { lappend absent "$label ($prefix)" }
}
if {[llength $missing]} {
  error "required units match no cell of $db_path: [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Clock nets and the scan_en tree
# ----------------------------------------------------------------------------

proc clock_gate {master} { string match ICG* [$master getName] }
proc buffer {master} { regexp {^(BUF|HB|INV)} [$master getName] }

# Nets the tree marked as clock, and every net that a clock reaches
# through buffers, inverters and clock gates
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend pending $net }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock [get_name $clock]: no net at its source" }
    lappend pending [$bterm getNet]
  }
}
set clock_nets [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets $net]} continue
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![buffer $master] && ![clock_gate $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

# Buffers fed from the scan_en port through buffers alone
set scan_en_cells [dict create]
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} { error "no scan_en port" }
set pending [list [$bterm getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![buffer [$inst getMaster]]} continue
    if {[dict exists $scan_en_cells [$inst getName]]} continue
    dict set scan_en_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

set voters {}
for {set i 0} {$i < $count} {incr i} {
  if {$cell_class($i) ne ""} continue
  if {[dict exists $scan_en_cells $cell_name($i)]} {
    set cell_class($i) "scan_en tree"
    set cell_unit($i)  "scan_en tree"
    continue
  }
  # Clock sinks keep their unit. A cell is of the tree when it drives a
  # clock net, or hangs on one with its output open (the tree's dummy loads).
  set on_clock 0
  set drives_clock 0
  set output_used 0
  foreach iterm [$cell_handle($i) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set clock [dict exists $clock_nets $net]
    if {[$iterm isOutputSignal]} {
      set output_used 1
      if {$clock} { set drives_clock 1 }
    } elseif {$clock} {
      set on_clock 1
    }
  }
  if {$drives_clock || ($on_clock && !$output_used)} {
    set cell_class($i) "clock tree"
    set cell_unit($i)  "clock tree"
    continue
  }
  set cell_class($i) [expr {[regexp $hold_pattern $cell_name($i)] ? "hold buffer" : "connected"}]
  lappend voters $i
}

# ----------------------------------------------------------------------------
# Votes through the signal nets
# ----------------------------------------------------------------------------

# Neighbours share a signal net of at most max_pins pins. Clock, supply
# and wider nets (scan_en, resets, broadcasts) would tie far-apart units.
foreach i $voters { set neighbours($i) {} }
set nets_used 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets $net]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] > $max_pins} continue
  set members {}
  foreach iterm $iterms {
    set key [[$iterm getInst] getName]
    if {[info exists cell_index($key)]} { lappend members $cell_index($key) }
  }
  set members [lsort -unique -integer $members]
  if {[llength $members] < 2} continue
  incr nets_used
  foreach i $members {
    if {![info exists neighbours($i)]} continue
    foreach j $members {
      if {$j != $i} { lappend neighbours($i) $j }
    }
  }
}
foreach i $voters { set neighbours($i) [lsort -unique -integer $neighbours($i)] }

# Order of the unit list breaks ties. A cell changes its unit only for one
# with strictly more neighbours, so the passes always come to rest.
set rank [dict create]
foreach label $units { dict set rank $label [dict size $rank] }
proc vote {i} {
  global neighbours cell_unit rank
  set tally [dict create]
  foreach j $neighbours($i) {
    if {[dict exists $rank $cell_unit($j)]} { dict incr tally $cell_unit($j) }
  }
  set best ""
  set best_votes 0
  dict for {label votes} $tally {
    if {$votes > $best_votes || ($votes == $best_votes && [dict get $rank $label] < [dict get $rank $best])} {
      set best $label
      set best_votes $votes
    }
  }
  set held [expr {[dict exists $tally $cell_unit($i)] ? [dict get $tally $cell_unit($i)] : 0}]
  return [expr {$best_votes > $held ? $best : $cell_unit($i)}]
}

set passes 0
set changed 1
while {$changed} {
  if {$passes >= 200} { error "the votes still changed after $passes passes" }
  incr passes
  set changed 0
  foreach i $voters {
    set label [vote $i]
    if {$label ne $cell_unit($i)} {
      set cell_unit($i) $label
      incr changed
    }
  }
  puts "vote pass $passes: $changed cells changed"
}
set ties 0
foreach i $voters {
  if {$cell_unit($i) eq ""} {
    set cell_unit($i) top
    if {$cell_class($i) eq "connected"} { set cell_class($i) top }
    continue
  }
  set tally [dict create]
  foreach j $neighbours($i) {
    if {[dict exists $rank $cell_unit($j)]} { dict incr tally $cell_unit($j) }
  }
  set top_votes [lsort -integer -decreasing [dict values $tally]]
  if {[llength $top_votes] > 1 && [lindex $top_votes 0] == [lindex $top_votes 1]} { incr ties }
}

# ----------------------------------------------------------------------------
# Lane input cones
# ----------------------------------------------------------------------------

# Logic between the registers matching cone_pattern and the registers,
# tiles and ports that feed their D pins. Each cone cell records the units
# that its inputs come from.
proc source_units {i} {
  global cell_handle cell_unit cell_index cone_sources
  if {[info exists cone_sources($i)]} { return $cone_sources($i) }
  set found {}
  foreach iterm [$cell_handle($i) getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend found {*}[driver_units [$iterm getNet]]
  }
  set cone_sources($i) [lsort -unique $found]
  return $cone_sources($i)
}

proc driver_units {net} {
  global cell_index cell_unit
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list "port [$bterm getName]"] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [list [plain [$inst getName]]] }
    set i $cell_index([$inst getName])
    if {[$master isSequential]} { return [list $cell_unit($i)] }
    return [source_units $i]
  }
  return {}
}

set cone_roots 0
for {set i 0} {$i < $count} {incr i} {
  if {![regexp $cone_pattern [plain $cell_name($i)]] || ![[$cell_handle($i) getMaster] isSequential]} continue
  set d [$cell_handle($i) findITerm D]
  if {$d eq "NULL"} continue
  incr cone_roots
  driver_units [$d getNet]
}
set cone_histogram [dict create]
foreach i [array names cone_sources] {
  dict incr cone_histogram [llength $cone_sources($i)]
}

# ----------------------------------------------------------------------------
# Loads of the hold buffers
# ----------------------------------------------------------------------------

# A hold buffer serves scan when its chain of buffers ends on scan inputs
# (SI, a tile's scan_in, a scan_out port), a bank when it ends on a bank.
proc load_kinds {net depth} {
  if {$net eq "NULL"} { return {} }
  if {$depth > 64} { error "a buffer chain deeper than 64 ends at [$net getName]" }
  set kinds {}
  foreach bterm [$net getBTerms] {
    lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "data"}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend kinds {*}[load_kinds [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {$pin in {SI SE} || ([$master getName] eq "tess_tile" && [string match scan_* $pin])} {
      lappend kinds scan
    } elseif {[$master getName] eq "fakeregfile_128x64"} {
      lappend kinds bank
    } else {
      lappend kinds data
    }
  }
  return [lsort -unique $kinds]
}

for {set i 0} {$i < $count} {incr i} {
  set cell_load($i) ""
  if {$cell_class($i) ne "hold buffer"} continue
  set kinds [load_kinds [[$cell_handle($i) findITerm Y] getNet] 0]
  set cell_load($i) [expr {[llength $kinds] == 1 ? $kinds : ([llength $kinds] ? "mixed" : "none")}]
}

# ----------------------------------------------------------------------------
# Per-cell file
# ----------------------------------------------------------------------------

set cells_file [file join $out_dir attribute_${stage}_cells.csv]
set file [open $cells_file w]
puts $file "# written by flow/tess/attribute.tcl from $db_path"
puts $file "name,master,unit,class,x,y,width,height,pins,hold_load,cone_sources"
for {set i 0} {$i < $count} {incr i} {
  lassign $cell_geometry($i) x y width height
  set cone [expr {[info exists cone_sources($i)] ? [join $cone_sources($i) +] : ""}]
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%d,%s,%s" $cell_name($i) [[$cell_handle($i) getMaster] getName] \
    $cell_unit($i) $cell_class($i) $x $y $width $height $cell_pins($i) $cell_load($i) $cone]
}
close $file

set areas_file [file join $out_dir attribute_${stage}_areas.csv]
set file [open $areas_file w]
puts $file "# written by flow/tess/attribute.tcl from $db_path"
puts $file "area,x0,y0,x1,y1"
foreach area [lsort [dict keys $areas]] {
  foreach box [dict get $areas $area] {
    puts $file [format "%s,%.3f,%.3f,%.3f,%.3f" $area {*}$box]
  }
}
close $file

# ----------------------------------------------------------------------------
# Per-unit table
# ----------------------------------------------------------------------------

set rows [concat $units [list "clock tree" "scan_en tree" top physical]]
foreach label $rows {
  set stats($label) [list 0 0.0 0 1e9 1e9 -1e9 -1e9 0 0 0 0 0.0 0.0]
}
for {set i 0} {$i < $count} {incr i} {
  lassign $stats($cell_unit($i)) cells area pins x0 y0 x1 y1 holds named inside named_inside sum_x sum_y
  lassign $cell_geometry($i) x y width height
  incr cells
  set area [expr {$area + $width * $height}]
  incr pins $cell_pins($i)
  set x0 [expr {min($x0, $x - $width / 2)}]
  set y0 [expr {min($y0, $y - $height / 2)}]
  set x1 [expr {max($x1, $x + $width / 2)}]
  set y1 [expr {max($y1, $y + $height / 2)}]
  if {$cell_class($i) eq "hold buffer"} { incr holds }
  if {$cell_class($i) eq "named"} { incr named }
  if {[dict exists $unit_area $cell_unit($i)] && [dict get $unit_area $cell_unit($i)] ne "-" && [in_area [dict get $unit_area $cell_unit($i)] $x $y]} {
    incr inside
    if {$cell_class($i) eq "named"} { incr named_inside }
  }
  set stats($cell_unit($i)) [list $cells $area $pins $x0 $y0 $x1 $y1 $holds $named $inside $named_inside [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

set report_file [file join $out_dir attribute_${stage}.rpt]
set file [open $report_file w]
puts $file "Unit attribution of $db_path"
puts $file "units from $unit_source; vote through signal nets of at most $max_pins pins"
puts $file ""
puts $file [format "%-14s %7s %7s %6s %9s %8s  %-31s %-15s %-12s %8s %8s" \
  Unit Cells Named Holds "Area um2" Pins "Bounding box um" "Centroid um" Area "In area" "Named in"]
set total_cells 0
foreach label $rows {
  lassign $stats($label) cells area pins x0 y0 x1 y1 holds named inside named_inside sum_x sum_y
  incr total_cells $cells
  if {$cells == 0} {
    puts $file [format "%-14s %7d %7s %6s %9s %8s  %-31s" $label 0 - - - - "none in this database"]
    continue
  }
  set intended [expr {[dict exists $unit_area $label] ? [dict get $unit_area $label] : "-"}]
  set share [expr {$intended eq "-" ? "-" : [format "%.1f%%" [expr {100.0 * $inside / $cells}]]}]
  set named_share [expr {$intended eq "-" || $named == 0 ? "-" : "$named_inside"}]
  puts $file [format "%-14s %7d %7d %6d %9.1f %8d  %-31s %-15s %-12s %8s %8s" $label $cells $named $holds $area $pins \
    [format "(%.1f,%.1f)-(%.1f,%.1f)" $x0 $y0 $x1 $y1] \
    [format "(%.1f,%.1f)" [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]] $intended $share $named_share]
}
puts $file [format "%-14s %7d" total $total_cells]
puts $file ""

set by_class [dict create]
set holds_by_load [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict incr by_class $cell_class($i)
  if {$cell_class($i) eq "hold buffer"} { dict incr holds_by_load $cell_load($i) }
}
puts $file [format "%-26s %s" "cells by class" $by_class]
puts $file [format "%-26s %s" "hold buffers by load" [expr {[dict size $holds_by_load] ? $holds_by_load : "none in this database"}]]
puts $file [format "%-26s %d nets, %d cells of clock tree" "clock nets" [dict size $clock_nets] [dict get [dict merge {"clock tree" 0} $by_class] "clock tree"]]
puts $file [format "%-26s %d cells" "scan_en tree" [dict size $scan_en_cells]]
puts $file [format "%-26s %d nets of 2 to %d pins; %d passes; %d cells on a tie" "votes" $nets_used $max_pins $passes $ties]
puts $file [format "%-26s %d registers; cone cells by source units %s" "cone $cone_pattern" $cone_roots \
  [lsort -stride 2 -integer -index 0 $cone_histogram]]
puts $file [format "%-26s %s" "optional units absent" [expr {[llength $absent] ? [join $absent {, }] : "none"}]]
puts $file [format "%-26s y %.3f to %.3f um" "spine" $spine_y0 $spine_y1]
close $file

# ----------------------------------------------------------------------------
# Squares: row area and global-route use
# ----------------------------------------------------------------------------

set columns [expr {int(ceil($die_x1 / $square_um))}]
set lines   [expr {int(ceil($die_y1 / $square_um))}]
array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [um [$box xMin]]; set rx1 [um [$box xMax]]
  set ry0 [um [$box yMin]]; set ry1 [um [$box yMax]]
  for {set column [expr {int($rx0 / $square_um)}]} {$column * $square_um < $rx1} {incr column} {
    for {set line [expr {int($ry0 / $square_um)}]} {$line * $square_um < $ry1} {incr line} {
      set width  [expr {min($rx1, ($column + 1) * $square_um) - max($rx0, $column * $square_um)}]
      set height [expr {min($ry1, ($line + 1) * $square_um) - max($ry0, $line * $square_um)}]
      if {$width <= 0 || $height <= 0} continue
      set key $column,$line
      set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) + $width * $height : $width * $height}]
    }
  }
}

# The router keeps its capacity and use of every gcell and layer in the
# database. A gcell counts in the square that holds its centre.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
}
set grid [$block getGCellGrid]
set routed 0
if {$grid ne "NULL"} {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  foreach layer $layers {
    set layer_name [$layer getName]
    for {set gx 0} {$gx < [llength $grid_x] - 1} {incr gx} {
      set column [expr {int([um [expr {([lindex $grid_x $gx] + [lindex $grid_x [expr {$gx + 1}]]) / 2}]] / $square_um)}]
      for {set gy 0} {$gy < [llength $grid_y] - 1} {incr gy} {
        set capacity [$grid getCapacity $layer $gx $gy]
        set usage    [$grid getUsage $layer $gx $gy]
        if {$capacity == 0 && $usage == 0} continue
        set line [expr {int([um [expr {([lindex $grid_y $gy] + [lindex $grid_y [expr {$gy + 1}]]) / 2}]] / $square_um)}]
        set key $layer_name,$column,$line
        set route_capacity($key) [expr {[info exists route_capacity($key)] ? $route_capacity($key) + $capacity : $capacity}]
        set route_usage($key)    [expr {[info exists route_usage($key)] ? $route_usage($key) + $usage : $usage}]
        incr routed
      }
    }
  }
}

set squares_file [file join $out_dir attribute_${stage}_squares.csv]
set file [open $squares_file w]
puts $file "# written by flow/tess/attribute.tcl from $db_path"
set header "x0,y0,row_area"
foreach layer $layers { append header ",[$layer getName]_capacity,[$layer getName]_usage" }
puts $file $header
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set key $column,$line
    set text [format "%.1f,%.1f,%.3f" [expr {$column * $square_um}] [expr {$line * $square_um}] \
      [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]]
    foreach layer $layers {
      set key [$layer getName],$column,$line
      if {$routed} {
        append text [format ",%.0f,%.0f" [expr {[info exists route_capacity($key)] ? $route_capacity($key) : 0}] \
                                         [expr {[info exists route_usage($key)] ? $route_usage($key) : 0}]]
      } else {
        append text ",,"
      }
    }
    puts $file $text
  }
}
close $file

set file [open $report_file]
puts [read $file]
close $file
puts "gcells with route data: $routed"
puts "written: $report_file $cells_file $areas_file $squares_file"
