# ============================================================================
# model_check.tcl
# Unit Liberty model against flat timing of its ports
# ============================================================================

# ----------------------------------------------------------------------------
# Settings and report
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

set report_lines {}
proc line {{text ""}} {
  lappend ::report_lines $text
  puts $text
}

proc write_report {} {
  set file [open $::report_file w]
  puts $file [join $::report_lines \n]
  close $file
}

if {[catch {setting MODEL_REPORT} report_file]} {
  puts "ERROR: $report_file"
  exit 2
}
file mkdir [file dirname $report_file]

# Anything that can't be read or measured ends the run with status 2.
proc stop {message} {
  line ""
  line "ERROR: $message"
  line "RESULT: ERROR"
  write_report
  exit 2
}

set started [clock milliseconds]
proc progress {text} {
  puts [format "model_check: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# Linear in the load, and extended past either end of the axis as the
# timer does.
proc interpolate {axis values x} {
  if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
    error "table of [llength $values] values on an axis of [llength $axis]"
  }
  set last [expr {[llength $axis] - 2}]
  set index 0
  while {$index < $last && $x > [lindex $axis [expr {$index + 1}]]} { incr index }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
  set list {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} { error "'$item' is not a number" }
    lappend list $item
  }
  return $list
}

# Arcs as a dict {port {clock kind} value} in ps, kind being setup, hold
# or output. A check takes the larger of its rise and fall constraints, an
# output the later of its rise and fall delays at the given load.
proc read_model {file load} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "$file does not give times in ps" }
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} { error "$file does not give loads in fF" }

  set arcs {}
  set pin ""
  set depth 0
  set timing_depth -1
  set number 0
  foreach row [split $text \n] {
    incr number
    set opens  [regexp -all {\{} $row]
    set closes [regexp -all {\}} $row]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $row -> name]} { set pin $name }
    if {[regexp {^\s*timing\(\)\s*\{} $row]} {
      if {$pin eq ""} { error "$file line $number: timing group outside a pin" }
      set timing_depth $depth
      set arc [dict create related "" type "" start $number]
      set table ""
    } elseif {$timing_depth >= 0} {
      if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $row -> related]} {
        dict set arc related $related
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $row -> type]} {
        dict set arc type $type
      } elseif {[regexp {^\s*timing_sense\s*:} $row]} {
      } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $row -> table]} {
      } elseif {[regexp {^\s*index_1\("([^"]*)"\)\s*;} $row -> axis]} {
        dict set arc $table,axis [numbers $axis]
      } elseif {[regexp {^\s*values\("([^"]*)"\)\s*;} $row -> values]} {
        dict set arc $table,values [numbers $values]
      } elseif {[string trim $row] ne "\}"} {
        error "$file line $number: unparsed line in a timing group: [string trim $row]"
      }
    }
    set depth [expr {$depth + $opens - $closes}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
      set type [dict get $arc type]
      set clock [dict get $arc related]
      set start [dict get $arc start]
      switch $type {
        setup_rising - hold_rising {
          set kind [lindex [split $type _] 0]
          set value ""
          foreach table {rise_constraint fall_constraint} {
            if {![dict exists $arc $table,values]} continue
            set table_values [dict get $arc $table,values]
            if {[llength $table_values] != 1} { error "$file line $start: $pin $table is not a scalar" }
            set value [expr {$value eq "" ? [lindex $table_values 0] : max($value, [lindex $table_values 0])}]
          }
          if {$value eq ""} { error "$file line $start: $pin $type has no constraint" }
        }
        rising_edge {
          set kind output
          set value ""
          foreach table {cell_rise cell_fall} {
            if {![dict exists $arc $table,values]} continue
            set table_values [dict get $arc $table,values]
            if {[llength $table_values] == 1} {
              set delay [lindex $table_values 0]
            } else {
              if {![dict exists $arc $table,axis]} { error "$file line $start: $pin $table has no load axis" }
              set delay [interpolate [dict get $arc $table,axis] $table_values $load]
            }
            set value [expr {$value eq "" ? $delay : max($value, $delay)}]
          }
          if {$value eq ""} { error "$file line $start: $pin $type has no delay table" }
        }
        min_clock_tree_path - max_clock_tree_path {
          continue
        }
        default {
          error "$file line $start: $pin has a $type arc, which this check does not read"
        }
      }
      if {$clock eq ""} { error "$file line $start: $pin $type has no related pin" }
      if {[dict exists $arcs $pin [list $clock $kind]]} { error "$file line $start: $pin has a second $kind arc to $clock" }
      dict set arcs $pin [list $clock $kind] $value
    }
  }
  if {$depth != 0} { error "$file ends with $depth groups open" }
  if {![dict size $arcs]} { error "$file has no timing arc" }
  return $arcs
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# The SPEF's own divider is used while it is read, as in the flat timing
# script. A name that is not found means a SPEF of another netlist.
proc read_parasitics {file instance} {
  set channel [open $file]
  set divider /
  while {[gets $channel text] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
    if {[string match "\*D_NET*" $text]} break
  }
  close $channel
  sta::set_path_divider $divider
  sta::redirect_string_begin
  if {$instance eq ""} {
    set failed [catch {read_spef $file} message]
  } else {
    set failed [catch {read_spef -path $instance $file} message]
  }
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} { error "SPEF $file: $message" }
  set lost [regexp -all -line -inline {^Warning.*not found.*$} $text]
  if {[llength $lost]} {
    error "SPEF $file[expr {$instance eq "" ? "" : " at $instance"}]: [llength $lost] names not found, such as [lindex $lost 0]"
  }
}

# The model was written from the functional SDC without its drivers, and
# the writer sets aside port delays, loads and derates. The copy read here
# leaves out drivers and port budgets alike, because OpenSTA can't unset an
# input delay that has a reference pin.
proc model_sdc {source target} {
  set input [open $source]
  set output [open $target w]
  puts $output "# Written by model_check.tcl from $source, without drivers and port budgets"
  set dropped 0
  foreach row [split [read $input] \n] {
    set command [lindex [split [string trim $row]] 0]
    if {$command in {set_driving_cell set_input_delay set_output_delay} || [string match "*at_mean_arrival*" $row] \
        || [string match "*signoff/sdc.tcl*" $row]} {
      incr dropped
      continue
    }
    puts $output $row
  }
  close $input
  close $output
  if {!$dropped} { error "$source has no driver or port budget to leave out" }
}

# ----------------------------------------------------------------------------
# Figures of the flat design
# ----------------------------------------------------------------------------

proc ps {seconds} { expr {$seconds * 1e12} }

# The writer's own measure at each end reached from an input: data
# arrival less the capture clock's delay plus the setup margin, or the
# capture clock's delay less the arrival plus the hold margin. The
# largest of each capture clock is returned, {clock value ...}.
proc input_margins {port side} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 1]
  set margins {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set clock [$end target_clk]
    if {$clock eq "NULL" || $clock eq ""} continue
    set name [get_name $clock]
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set margin  [$end margin]
    if {$side eq "max"} {
      set value [ps [expr {$arrival - $latency + $margin}]]
    } else {
      set value [ps [expr {$latency - $arrival + $margin}]]
    }
    if {![dict exists $margins $name] || $value > [dict get $margins $name]} { dict set margins $name $value }
  }
  return $margins
}

# The latest (max) or earliest (min) arrival at an output after each
# launching clock's edge, {clock value ...}.
proc output_arrivals {port side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side \
              -group_path_count 1000 -endpoint_path_count 1000]
  set arrivals {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} continue
    set name [get_name $clock]
    set value [ps [expr {[$end data_arrival_time] - [[sta::find_clock $name] time rise]}]]
    if {![dict exists $arrivals $name]} {
      dict set arrivals $name $value
    } elseif {$side eq "max"} {
      dict set arrivals $name [expr {max($value, [dict get $arrivals $name])}]
    } else {
      dict set arrivals $name [expr {min($value, [dict get $arrivals $name])}]
    }
  }
  return $arrivals
}

# Port groups as the interface names them, with the scan chains that run
# through the tiles (0 to 31) apart from the top's own
proc group_of {port} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> - chain] && $chain < 32} { return scan-tile }
  foreach {group pattern} {patch patch_* rec rec_* apb apb_* scan-top scan_* reset rst_n reset presetn} {
    if {[string match $pattern $port]} { return $group }
  }
  return other
}

# A port given by name, brackets and all, or by a glob pattern
proc selected {port patterns} {
  foreach pattern $patterns {
    if {$port eq $pattern || [string match $pattern $port]} { return 1 }
  }
  return 0
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

proc model_run {} {
  set corner       [setting MODEL_CORNER]
  set root         [setting MODEL_ROOT [pwd]]
  set model_lib    [setting MODEL_LIB]
  set sdc          [setting MODEL_SDC "$root/constraints/tess_func.sdc"]
  set tolerance    [setting MODEL_TOLERANCE_PS 10]
  set load         [setting MODEL_LOAD_FF 10]
  set patterns     [setting MODEL_PORTS *]
  set top_verilog  [setting FLAT_TOP_NETLIST]
  set tile_verilog [setting FLAT_TILE_NETLIST]
  set top_spef     [setting FLAT_TOP_SPEF]
  set tile_spef    [setting FLAT_TILE_SPEF]
  set libraries    [setting FLAT_LIBS]
  set tile_cell    [setting FLAT_TILE_CELL tess_tile]
  set tile_count   [setting FLAT_TILE_COUNT 8]

  line "Model check of tess at $corner, mode func"
  line ""
  line [format "  %-14s %s" Model $model_lib]
  line [format "  %-14s %s" "Top netlist" $top_verilog]
  line [format "  %-14s %s" "Top SPEF" $top_spef]
  line [format "  %-14s %s" "Tile netlist" $tile_verilog]
  line [format "  %-14s %s" "Tile SPEF" $tile_spef]
  line [format "  %-14s %s" SDC $sdc]
  line [format "  %-14s %s fF on every output" Load $load]
  line [format "  %-14s %s ps, model against flat, every arc" Tolerance $tolerance]
  if {$patterns ne "*"} { line [format "  %-14s %s" Ports $patterns] }

  foreach file [concat [list $model_lib $top_verilog $tile_verilog $top_spef $tile_spef $sdc] $libraries] {
    if {![file readable $file]} { error "can't read $file" }
  }
  foreach library $libraries {
    if {![string match "*_${corner}_*" [file tail $library]] && ![string match "*fakeregfile*" [file tail $library]]} {
      error "Liberty [file tail $library] is not of corner $corner"
    }
  }

  # Model
  progress "reading the model"
  set arcs [read_model $model_lib $load]
  set checked 0
  foreach port [dict keys $arcs] { incr checked [selected $port $patterns] }
  if {!$checked} { error "no arc of the model matches MODEL_PORTS $patterns" }

  # Netlists
  progress "reading Liberty and netlists"
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $tile_verilog
  read_verilog $top_verilog
  if {![link_design tess]} { error "tess does not link" }

  # Taps and end caps have no timing view; any other such cell is a
  # netlist that did not link.
  set tiles {}
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    set reference [get_property $instance ref_name]
    if {[get_property $instance is_hierarchical]} {
      if {$reference eq $tile_cell} { lappend tiles [get_full_name $instance] }
      continue
    }
    if {[get_property $instance liberty_cell] ne "NULL"} continue
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} { lappend unlinked "[get_full_name $instance] ($reference)" }
  }
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no timing view or netlist, such as [lrange $unlinked 0 2]"
  }
  if {[llength $tiles] != $tile_count} { error "found [llength $tiles] $tile_cell instances, not $tile_count" }

  # Constraints
  progress "reading constraints"
  set copy [file join [file dirname $::report_file] model.sdc]
  model_sdc $sdc $copy
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $copy]} message]
  set text [sta::redirect_string_end]
  cd $here
  if {$failed} { error "SDC $copy: $message" }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} { error "SDC $copy: [llength $warnings] warnings, such as [lindex $warnings 0]" }
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set_operating_conditions -analysis_type on_chip_variation
  unset_timing_derate
  set_load $load [all_outputs]

  # Parasitics
  progress "reading parasitics"
  read_parasitics $top_spef ""
  foreach tile $tiles { read_parasitics $tile_spef $tile }

  # Every data port against the clock of its model arc, clk where it has
  # none, so that a path that the model lacks is found too.
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] in {power ground}} continue
    set clocks {}
    if {[dict exists $arcs $name]} {
      foreach key [dict keys [dict get $arcs $name]] { lappend clocks [lindex $key 0] }
    }
    if {![llength $clocks]} { set clocks clk }
    foreach clock [lsort -unique $clocks] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
    if {[get_property $port direction] eq "input"} { lappend inputs $name } else { lappend outputs $name }
  }

  # ------------------------------------------------------------------------
  # Comparison
  # ------------------------------------------------------------------------

  progress "timing"
  sta::worst_slack_cmd max
  set rows {}
  set failures {}
  set missing {}
  foreach port [concat $inputs $outputs] {
    if {![selected $port $patterns]} continue
    set model [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
    if {$port in $inputs} {
      set flat {}
      foreach {side kind} {max setup min hold} {
        dict for {clock value} [input_margins $port $side] { dict set flat [list $clock $kind] $value }
      }
    } else {
      set flat {}
      dict for {clock value} [output_arrivals $port max] { dict set flat [list $clock output] $value }
      dict for {clock value} [output_arrivals $port min] { dict set earliest $port $clock $value }
    }
    dict for {key value} $flat {
      if {![dict exists $model $key]} { lappend missing "$port [lindex $key 1] to [lindex $key 0] (flat [format %.1f $value] ps)" }
    }
    dict for {key value} $model {
      lassign $key clock kind
      if {![dict exists $flat $key]} {
        lappend failures "$port: the model has a $kind arc to $clock, and flat timing finds no such path"
        continue
      }
      set difference [expr {$value - [dict get $flat $key]}]
      lappend rows [list [group_of $port] $kind $port $clock $value [dict get $flat $key] $difference]
    }
  }
  foreach entry $missing { lappend failures "no arc in the model for $entry" }
  if {![llength $rows]} { error "no arc was compared" }

  # Agreement by port group
  line ""
  line "Agreement of model and flat timing by port group (ps; difference is model minus flat)"
  line ""
  line [format "  %-10s %-7s %6s %10s %10s %10s %12s" Group Check Arcs Lowest Highest "Worst |d|" "Median |d|"]
  set worst_all 0.0
  foreach group {patch rec apb scan-tile scan-top reset other} {
    foreach kind {setup hold output} {
      set differences {}
      foreach row $rows {
        if {[lindex $row 0] eq $group && [lindex $row 1] eq $kind} { lappend differences [lindex $row 6] }
      }
      if {![llength $differences]} continue
      set sizes [lmap value $differences {expr {abs($value)}}]
      set worst [tcl::mathfunc::max {*}$sizes]
      set worst_all [expr {max($worst_all, $worst)}]
      line [format "  %-10s %-7s %6d %+10.2f %+10.2f %10.2f %12.2f" $group $kind [llength $differences] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $worst [median $sizes]]
    }
  }

  # Largest differences
  set ranked [lsort -real -decreasing -index end [lmap row $rows {concat $row [expr {abs([lindex $row 6])}]}]]
  line ""
  line "Largest differences (ps)"
  line ""
  line [format "  %-20s %-7s %-5s %10s %10s %10s" Port Check Clock Model Flat Difference]
  foreach row [lrange $ranked 0 9] {
    lassign $row group kind port clock value flat difference
    line [format "  %-20s %-7s %-5s %10.2f %10.2f %+10.2f" $port $kind $clock $value $flat $difference]
  }
  foreach row $rows {
    lassign $row group kind port clock value flat difference
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s to %s: model %.2f ps, flat %.2f ps, %+.2f ps beyond the tolerance of %s ps" \
        $port $kind $clock $value $flat $difference $tolerance]
    }
  }

  # The model gives each output one delay, the latest, which a
  # neighbour's hold check reads as well.
  if {[info exists earliest]} {
    line ""
    line "Outputs: model delay less the flat earliest arrival (ps), what a neighbour's hold check"
    line "reading the model is given over the layout; reported, not judged"
    line ""
    line [format "  %-10s %6s %10s %10s %10s" Group Arcs Lowest Median Highest]
    foreach group {patch rec apb scan-tile scan-top other} {
      set values {}
      dict for {port clocks} $earliest {
        if {[group_of $port] ne $group} continue
        dict for {clock value} $clocks {
          if {[dict exists $arcs $port [list $clock output]]} {
            lappend values [expr {[dict get $arcs $port [list $clock output]] - $value}]
          }
        }
      }
      if {![llength $values]} continue
      line [format "  %-10s %6d %10.2f %10.2f %10.2f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
    }
  }

  # Verdict
  line ""
  line [format "SUMMARY corner=%s arcs=%d worst_ps=%.2f tolerance_ps=%s missing=%d failures=%d" \
    $corner [llength $rows] $worst_all $tolerance [llength $missing] [llength $failures]]
  foreach failure [lrange $failures 0 49] { line "FAIL: $failure" }
  if {[llength $failures] > 50} { line "FAIL: and [expr {[llength $failures] - 50}] more" }
  line "RESULT: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  write_report
  exit [expr {[llength $failures] ? 1 : 0}]
}

if {[catch model_run message]} {
  stop $message
}
