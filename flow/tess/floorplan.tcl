# ============================================================================
# floorplan.tcl
# Die, tiles, queue banks, pins and rows of the top
# ============================================================================

source $::env(TOP_DIR)/load.tcl
load_views
read_verilog $::env(TOP_NETLIST)
link_design tess

# ----------------------------------------------------------------------------
# Unit names
# ----------------------------------------------------------------------------

# Synthesis keeps the top's units as modules, and linking flattens them
# with '/' between a unit and its cells. The constraints, the flow and the
# sign-off lists name cells with '.' inside a unit, as flat synthesis did,
# so every cell and net takes '.' in its place.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} continue
  if {![$inst rename [string map {/ .} $name]]} { error "cell $name can't take its unit name" }
  incr renamed
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first / $name] < 0} continue
  if {![$net rename [string map {/ .} $name]]} { error "net $name can't take its unit name" }
}
if {$renamed == 0} { error "no cell carries a unit name; synthesis kept no hierarchy" }
puts "unit names: $renamed cells"

read_sdc_strict $::env(TOP_FUNC_SDC)

set dbu   [$block getDbUnitsPerMicron]
set site  NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# ----------------------------------------------------------------------------
# Blocks by query
# ----------------------------------------------------------------------------

set tiles {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tess_tile          { lappend tiles [$inst getName] }
    fakeregfile_128x64 { lappend banks [$inst getName] }
  }
}
set tiles [lsort -dictionary $tiles]
set banks [lsort -dictionary $banks]
if {[llength $tiles] != 8 || [llength $banks] != 8} {
  error "expected 8 tiles and 8 banks, found [llength $tiles] and [llength $banks]"
}

set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Notch of the tile's L
# ----------------------------------------------------------------------------

# The abstract marks the L with OVERLAP obstructions. The notch is the corner
# of the bounding box that no OVERLAP rectangle covers.
set body {}
foreach obstruction [$tile_master getObstructions] {
  if {[[$obstruction getTechLayer] getType] ne "OVERLAP"} continue
  lappend body [list [expr {double([$obstruction xMin]) / $dbu}] [expr {double([$obstruction yMin]) / $dbu}] \
                     [expr {double([$obstruction xMax]) / $dbu}] [expr {double([$obstruction yMax]) / $dbu}]]
}
if {[llength $body] == 0} {
  error "tess_tile has no OVERLAP obstruction, so its notch can't be found"
}

proc covered {rectangles x y} {
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set notch_side ""
foreach {side x y} [list {left bottom} 0.01 0.01 {right bottom} [expr {$tile_width - 0.01}] 0.01 \
                         {left top} 0.01 [expr {$tile_height - 0.01}] {right top} [expr {$tile_width - 0.01}] [expr {$tile_height - 0.01}]] {
  if {![covered $body $x $y]} { set notch_side $side }
}
if {$notch_side eq ""} {
  error "the OVERLAP obstructions of tess_tile cover every corner"
}

# Notch size, walking from its corner along the free edges
lassign $notch_side notch_x_side notch_y_side
set probe_y [expr {$notch_y_side eq "bottom" ? 0.01 : $tile_height - 0.01}]
set probe_x [expr {$notch_x_side eq "left" ? 0.01 : $tile_width - 0.01}]
set notch_width 0.0
while {$notch_width < $tile_width && ![covered $body [expr {$notch_x_side eq "left" ? $notch_width + 0.01 : $tile_width - $notch_width - 0.01}] $probe_y]} {
  set notch_width [expr {$notch_width + 0.009}]
}
set notch_height 0.0
while {$notch_height < $tile_height && ![covered $body $probe_x [expr {$notch_y_side eq "bottom" ? $notch_height + 0.01 : $tile_height - $notch_height - 0.01}]]} {
  set notch_height [expr {$notch_height + 0.009}]
}
puts [format "tile %.3f x %.3f um, notch %.2f x %.2f um at %s" $tile_width $tile_height $notch_width $notch_height $notch_side]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Four tiles in a row west to east, a 60 um spine, and a bay east of the
# tiles with the eight banks in two columns, two above and two below the
# spine. Each bank input needs about five hold buffers at its pin, so the
# channel in front of a bank column is 14 um wide.
set edge_margin   4.0
set tile_gap      12.0
set spine_height  [snap_up 60.0 $row_height]
set bank_channel  14.0
set bank_halo     2.0

# place_macro moves each tile onto its pins' tracks by up to 0.04 um, so the
# pitch keeps 0.1 um below the largest gap.
set tile_pitch [snap_down [expr {$tile_width + $tile_gap - 0.1}] 0.108]
set tile_gap   [expr {$tile_pitch - $tile_width}]
set south_top  [snap_up $tile_height $row_height]
set north_y    [expr {$south_top + $spine_height}]
set bay_x      [expr {$edge_margin + 3 * $tile_pitch + $tile_width}]
set bank_x0    [snap_up [expr {$bay_x + $bank_channel}] 0.108]
set bank_x1    [snap_up [expr {$bank_x0 + $bank_width + $bank_channel}] 0.108]
set die_width  [snap_up [expr {$bank_x1 + $bank_width}] $site_width]
# place_macro puts each block on its pins' tracks, up to a few tens of nm off;
# one row of margin on top keeps the northern tiles inside the die.
set die_height [snap_up [expr {$north_y + $tile_height + $row_height}] $row_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] \
                     -site asap7sc7p5t
source $::env(TOP_TRACKS_TCL)
puts [format "die %.3f x %.3f um, spine %.2f um from y %.2f, bay from x %.2f" \
        $die_width $die_height $spine_height $south_top $bay_x]

# ----------------------------------------------------------------------------
# Tiles, mirrored in pairs
# ----------------------------------------------------------------------------

# Tiles 0 to 3 lie north of the spine and 4 to 7 south of it, west to east.
# Notches face the spine, and tiles 0 and 1, 2 and 3 (and their southern
# twins) face each other, so four notches make each pocket.
for {set t 0} {$t < 8} {incr t} {
  set column [expr {$t % 4}]
  set want_y [expr {$t < 4 ? "bottom" : "top"}]
  set want_x [expr {$column % 2 ? "left" : "right"}]
  set flip_x [expr {$want_x ne $notch_x_side}]
  set flip_y [expr {$want_y ne $notch_y_side}]
  set orient [lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]]
  set x [expr {$edge_margin + $column * $tile_pitch}]
  set y [expr {$t < 4 ? $north_y : 0.0}]
  place_macro -macro_name [lindex $tiles $t] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Queue banks
# ----------------------------------------------------------------------------

# Bank pair l (banks 2l and 2l+1) sits beside lane l. Pairs 0 and 2 lie north
# of the spine, 1 and 3 south of it. Slot 0's bank is nearer the spine, and
# every bank faces its pins west, to the lanes.
for {set b 0} {$b < 8} {incr b} {
  set lane  [expr {$b / 2}]
  set slot  [expr {$b % 2}]
  set x     [expr {$lane < 2 ? $bank_x0 : $bank_x1}]
  set north [expr {$lane % 2 == 0}]
  set step  [expr {$slot * ($bank_height + 2 * $bank_halo)}]
  if {$north} {
    set y [expr {$north_y + $bank_halo + $step}]
    set orient R0
  } else {
    set y [expr {$south_top - $bank_halo - $bank_height - $step}]
    set orient MX
  }
  place_macro -macro_name [lindex $banks $b] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

# Rows stop 1 um short of every bank and of every tile's L. The stock
# cut_rows reads a tile as its whole box and would leave the notches without
# rows; here the notch of each tile keeps its rows, which take the tile's
# slice. Short rows stay, since the kit's end cap is a tap, so the gaps
# between tiles take cells too.
proc cut_rows_around {block site keep_outs halo min_width} {
  set dbu    [$block getDbUnitsPerMicron]
  set halo   [expr {round($halo * $dbu)}]
  set min    [expr {round($min_width * $dbu)}]
  set step   [$site getWidth]
  set made   0
  set index  0
  set whole  {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend whole [list [$row getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbRow_destroy $row
  }
  foreach row $whole {
    lassign $row orient rx0 ry0 rx1 ry1
    set taken  {}
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1
      if {$ky0 - $halo >= $ry1 || $ky1 + $halo <= $ry0} continue
      lappend taken [list [expr {$kx0 - $halo}] [expr {$kx1 + $halo}]]
    }
    set free {}
    set start $rx0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span t0 t1
      if {$t0 > $start} { lappend free [list $start [expr {min($t0, $rx1)}]] }
      set start [expr {max($start, $t1)}]
    }
    if {$start < $rx1} { lappend free [list $start $rx1] }
    foreach span $free {
      lassign $span f0 f1
      # Whole sites from the core's origin
      set f0 [expr {$rx0 + (($f0 - $rx0 + $step - 1) / $step) * $step}]
      set sites [expr {($f1 - $f0) / $step}]
      if {$sites * $step < $min} continue
      odb::dbRow_create $block ROW_$index $site $f0 $ry0 $orient HORIZONTAL $sites $step
      incr index
      incr made
    }
  }
  return $made
}

set keep_outs {}
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name box} [tile_l_boxes] {
  lappend keep_outs $box
}
set rows [cut_rows_around $block $site $keep_outs 1.0 2.0]
puts "rows: $rows segments, 1 um short of the banks and the tiles' L"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports go on M4, on every fourth track on the west edge and every second on
# the east edge, centred on the spine.
proc bus_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names side pitch die_width spine_bottom spine_top} {
  set count [llength $names]
  set span  [expr {($count - 1) * $pitch}]
  if {$span > $spine_top - $spine_bottom} {
    error "$count pins at $pitch um don't fit the $side edge of the spine"
  }
  set y [expr {($spine_bottom + $spine_top - $span) / 2}]
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  set x [expr {$side eq "west" ? 0.25 : $die_width - 0.25}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.5 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set west_pins [concat \
  [bus_bits $block scan_out*] [bus_bits $block scan_in*] scan_en \
  patch_ready patch_valid [bus_bits $block patch_data*] \
  rst_n clk pclk presetn \
  apb_sel apb_enable apb_write apb_ready apb_slverr \
  [bus_bits $block apb_addr*] [bus_bits $block apb_strb*] \
  [bus_bits $block apb_wdata*] [bus_bits $block apb_rdata*]]

# Each lane's 128 record bits and two keep bits lie on the side of the spine
# where its bank pair stands, lanes 1 and 3 south and lanes 2 and 0 north.
proc lane_pins {lane} {
  set names {}
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} { lappend names "rec_data\[$bit\]" }
  lappend names "rec_keep\[[expr {2 * $lane}]\]" "rec_keep\[[expr {2 * $lane + 1}]\]"
  return $names
}
set east_pins [concat [lane_pins 1] [lane_pins 3] rec_ready rec_valid rec_last [lane_pins 2] [lane_pins 0]]

set placed [concat $west_pins $east_pins]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on an edge"
  }
}
place_edge_pins $west_pins west 0.192 $die_width $south_top $north_y
place_edge_pins $east_pins east 0.096 $die_width $south_top $north_y

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

set record [open $::env(TOP_REPORTS)/die_um.txt w]
puts $record [format "%.3f %.3f" $die_width $die_height]
close $record

set record [open $::env(TOP_REPORTS)/floorplan.txt w]
puts $record [format "tile           %8.3f x %8.3f um" $tile_width $tile_height]
puts $record [format "notch          %8.3f x %8.3f um (%s)" $notch_width $notch_height $notch_side]
puts $record [format "tile gap       %8.3f um" $tile_gap]
puts $record [format "spine          %8.3f um, y %.3f to %.3f" $spine_height $south_top $north_y]
puts $record [format "bay            x %.3f to %.3f" $bay_x $die_width]
puts $record [format "die            %8.3f x %8.3f um" $die_width $die_height]
foreach name [concat $tiles $banks] {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts $record [format "%-40s %-5s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
                  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $record

save_stage 2_floorplan
