# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every tile copy
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

proc optional {name} {
  if {[info exists ::env($name)]} { return [string trim $::env($name)] }
  return ""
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

if {[catch {setting FLAT_REPORT} report_file]} {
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
  puts [format "flat_timing: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc flat_run {} {
  set corner    [setting FLAT_CORNER]
  set mode      [setting FLAT_MODE]
  set root      [setting FLAT_ROOT [pwd]]
  set sdc       [setting FLAT_SDC "$root/constraints/tess_$mode.sdc"]
  set top_verilog  [setting FLAT_TOP_NETLIST]
  set tile_verilog [setting FLAT_TILE_NETLIST]
  set top_spef  [optional FLAT_TOP_SPEF]
  set tile_spef [optional FLAT_TILE_SPEF]
  set libraries [setting FLAT_LIBS]
  set skew_limit      [setting FLAT_SKEW_LIMIT_NS 0.100]
  set insertion_limit [setting FLAT_INSERTION_LIMIT_NS 0.595]
  set tile_cell   [setting FLAT_TILE_CELL tess_tile]
  set tile_count  [setting FLAT_TILE_COUNT 8]
  set macro_cell  [setting FLAT_MACRO_CELL fakeregfile_128x64]
  set macro_count [setting FLAT_MACRO_COUNT 8]
  set path_count  [setting FLAT_PATH_COUNT 10]

  if {$corner ni {SS FF}} { error "FLAT_CORNER is $corner, not SS or FF" }
  if {[optional FLAT_REQUIRE_PARASITICS] eq "1" && ($top_spef eq "" || $tile_spef eq "")} {
    error "parasitics of both levels are required, and FLAT_TOP_SPEF or FLAT_TILE_SPEF is empty"
  }

  line "Flat timing of tess with $tile_cell at $corner in mode $mode"
  line ""
  line [format "  %-14s %s" "Top netlist"  $top_verilog]
  line [format "  %-14s %s" "Top SPEF"     [expr {$top_spef eq "" ? "none" : $top_spef}]]
  line [format "  %-14s %s" "Tile netlist" $tile_verilog]
  line [format "  %-14s %s" "Tile SPEF"    [expr {$tile_spef eq "" ? "none" : $tile_spef}]]
  line [format "  %-14s %s" "SDC"          $sdc]
  line [format "  %-14s %d files" "Liberty" [llength $libraries]]

  # Files and corner
  foreach file [concat [list $top_verilog $tile_verilog $sdc] $top_spef $tile_spef $libraries] {
    if {![file readable $file]} { error "can't read $file" }
  }
  foreach library $libraries {
    if {![string match "*_${corner}_*" [file tail $library]] && ![string match "*$macro_cell*" [file tail $library]]} {
      error "Liberty [file tail $library] is not of corner $corner"
    }
  }

  # ------------------------------------------------------------------------
  # Netlists
  # ------------------------------------------------------------------------

  progress "reading Liberty"
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  progress "reading and linking netlists"
  read_verilog $tile_verilog
  read_verilog $top_verilog
  if {![link_design tess]} { error "tess does not link" }

  # Taps and end caps have no timing view and are linked as black boxes.
  # Any other cell without one is a netlist that did not link.
  set tiles {}
  set physical {}
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    set reference [get_property $instance ref_name]
    if {[get_property $instance is_hierarchical]} {
      if {$reference eq $tile_cell} { lappend tiles [get_full_name $instance] }
      continue
    }
    if {[get_property $instance liberty_cell] ne "NULL"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
      dict incr physical $reference
    } else {
      lappend unlinked "[get_full_name $instance] ($reference)"
    }
  }
  # Link check
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no timing view or netlist, such as [lrange $unlinked 0 2]"
  }
  if {[llength $tiles] != $tile_count} {
    error "found [llength $tiles] hierarchical $tile_cell instances, not $tile_count"
  }
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro_cell" *]
  if {[llength $macros] != $macro_count} {
    error "found [llength $macros] $macro_cell instances, not $macro_count"
  }
  set tiles [lsort -dictionary $tiles]
  line ""
  line "Linked: [llength $tiles] copies of $tile_cell ([join $tiles {, }]), [llength $macros] $macro_cell"
  if {[dict size $physical]} {
    line "Not timed, no timing view: [join [lmap {name count} $physical {format "%d %s" $count $name}] {, }]"
  }

  # ------------------------------------------------------------------------
  # Parasitics
  # ------------------------------------------------------------------------

  # Sign-off writes the divider '|' when the flat layout's names hold a
  # slash, as the top's do since its units keep their names
  # (u_apb_regs/net11439). The netlist reader stores such a name with the
  # slash escaped, and a SPEF read with '|' names it unescaped, so that in
  # top-route-12 all 376,771 names of the top's SPEF went unfound. Such a
  # SPEF is read from a copy beside the report with the divider '/' and
  # each slash in its name map escaped. A name that is not found means a
  # SPEF of another netlist. Other warnings are listed.
  proc read_parasitics {file instance} {
    set channel [open $file]
    set divider /
    while {[gets $channel text] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
      if {[string match "\*D_NET*" $text]} break
    }
    close $channel
    if {$divider ne "/"} {
      set copy [file join [file dirname $::report_file] [file tail $file].escaped]
      if {[catch {exec sed -E -e {s#^\*DIVIDER .*#*DIVIDER /#} -e {/^\*[0-9]+ /s#/#\\/#g} $file > $copy} message]} {
        error "SPEF $file: the copy with escaped names could not be written: $message"
      }
      line "  SPEF $file has the divider '$divider' and was read from a copy with '/' and its slashes escaped"
      set file $copy
      set divider /
    }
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
    set where "$file[expr {$instance eq "" ? "" : " at $instance"}]"
    set lost [regexp -all -line -inline {^Warning.*not found.*$} $text]
    if {[llength $lost]} {
      error "SPEF $where: [llength $lost] names not found, such as [lindex $lost 0]"
    }
    set warnings [regexp -all -line -inline {^Warning.*$} $text]
    if {[llength $warnings]} {
      dict incr ::spef_warnings $file [llength $warnings]
      if {![dict exists $::spef_examples $file]} { dict set ::spef_examples $file [lindex $warnings 0] }
    }
  }

  proc read_all_parasitics {top_spef tile_spef tiles} {
    set ::spef_warnings {}
    set ::spef_examples {}
    if {$top_spef ne ""} { read_parasitics $top_spef "" }
    if {$tile_spef ne ""} {
      foreach tile $tiles { read_parasitics $tile_spef $tile }
    }
  }

  progress "reading parasitics"
  read_all_parasitics $top_spef $tile_spef $tiles

  # ------------------------------------------------------------------------
  # Constraints
  # ------------------------------------------------------------------------

  # The SDC is read from the project's root with the tree taken as built,
  # so that its port budgets count from the propagated mean arrival.
  progress "reading constraints"
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set text [sta::redirect_string_end]
  cd $here
  if {$failed} { error "SDC $sdc: $message" }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    error "SDC $sdc: [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
  # Analysis as in sign-off
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  if {[llength [get_clocks -quiet clk]] != 1} { error "the SDC defines no clock clk" }

  # ------------------------------------------------------------------------
  # Scan inputs under a held scan enable
  # ------------------------------------------------------------------------

  # With SE held at 0, OpenSTA drops the SE-conditioned SI checks of the
  # kit's SDFHx* but keeps their unconditioned default copy, so CLK to SI is
  # disabled on exactly those flops. Default arcs can't be dropped for the
  # whole design, because ICGx1's rising CLK to GCLK arc is one of them.
  set scan_flops 0
  set enable_values {}
  set held_off 0
  foreach pin [get_pins -quiet -hierarchical */SI] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    set enable [get_pins -quiet $name/SE]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$enable eq "" || $clock_pin eq ""} continue
    incr scan_flops
    set value [sta::pin_sim_logic_value $enable]
    dict incr enable_values $value
    if {$value eq "0"} {
      set_disable_timing -from CLK -to SI $instance
      incr held_off
    }
  }
  if {!$scan_flops} { error "no scan flop (SI, SE and CLK pins) was found" }
  line ""
  line "Scan flops: $scan_flops, SE at [join [lmap {value count} [lsort -stride 2 $enable_values] {format "%s on %d" $value $count}] {, }]"
  line "  SI checks not timed, SE held at 0: $held_off"

  # An arrival asked for while the SDC was read leaves each net's reduced
  # model behind, which a later set_load does not reach. Read them again.
  read_all_parasitics $top_spef $tile_spef $tiles

  # A driver that reaches no load, such as an unused port or macro output,
  # has no net in the SPEF and is not counted as missing.
  line ""
  if {$top_spef eq "" && $tile_spef eq ""} {
    line "PARASITICS: NONE. This run read no SPEF. Wire delays are zero and nets load only"
    line "their pins, so slack and clock arrivals below are not those of the layout."
  } else {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing {}
    set unloaded 0
    foreach name [split $text \n] {
      set name [string trim $name]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { error "report_parasitic_annotation names $name, which is not in the netlist" }
      set net [get_nets -quiet -of_objects $pin]
      set loads {}
      if {$net ne "" && $net ne "NULL"} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {[llength $loads]} { lappend missing $name } else { incr unloaded }
    }
    line "Parasitics: top [expr {$top_spef eq "" ? "none" : "read"}], tiles [expr {$tile_spef eq "" ? "none" : "read at each copy"}]"
    line "  Drivers without parasitics: [llength $missing] with loads, $unloaded without"
    dict for {file count} $::spef_warnings {
      line "  $count warnings reading $file[expr {$file eq $tile_spef ? " at [llength $tiles] copies" : ""}], such as"
      line "    [dict get $::spef_examples $file]"
    }
    if {$top_spef ne "" && $tile_spef ne "" && [llength $missing]} {
      error "[llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 2]"
    }
  }

  # Reports in ns, with the tile boundary pins shown
  set_cmd_units -time ns
  sta::set_report_path_format full
  sta::set_report_path_digits 4
  sta::set_report_path_fields 0 1 0 0 0 0 0 0
  sta::set_report_path_no_split 0

  # ------------------------------------------------------------------------
  # Clock arrival at every register and queue macro
  # ------------------------------------------------------------------------

  # Each sink's latency is midway between its early and late arrival, as in
  # sign-off's clock figures. A register on the clock's falling edge counts
  # from that edge.
  progress "measuring clock arrivals"
  set fall_time [expr {[[sta::find_clock clk] time fall] * 1e9}]
  set levels [concat [list top] $tiles [list macros]]
  foreach level $levels {
    dict set sinks $level {}
    dict set unclocked $level 0
    dict set other $level 0
  }

  proc level_of {pin tiles} {
    set name [get_full_name $pin]
    set head [string range $name 0 [expr {[string first / $name] - 1}]]
    if {$head in $tiles} { return $head }
    return top
  }

  # Sinks
  set falling {}
  foreach pin [all_registers -fall_clock clk -clock_pins] { dict set falling [get_full_name $pin] 1 }

  # The queue macro's Liberty makes one of its clock pins a register's, so
  # sinks are kept by name to count each pin once.
  set sink_pins {}
  foreach pin [all_registers -clock_pins] { dict set sink_pins [get_full_name $pin] $pin }
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_clock]} { dict set sink_pins [get_full_name $pin] $pin }
    }
  }
  set macro_names [lmap macro $macros {get_full_name $macro}]

  dict for {name pin} $sink_pins {
    set level [level_of $pin $tiles]
    if {[file dirname $name] in $macro_names} { set level macros }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      dict incr unclocked $level
      continue
    }
    if {"clk" ni $clocks} {
      dict incr other $level
      continue
    }
    if {[llength $clocks] > 1} { error "$name is reached by clocks $clocks, so its clk arrival is not defined" }
    if {[dict exists $falling $name]} {
      set late  [expr {[get_property $pin arrival_max_fall] - $fall_time}]
      set early [expr {[get_property $pin arrival_min_fall] - $fall_time}]
    } else {
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
    }
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "$name has no arrival from clk"
    }
    set latency [expr {($late + $early) / 2.0}]
    dict lappend sinks $level $latency
    if {![info exists earliest] || $latency < [lindex $earliest 0]} { set earliest [list $latency $name] }
    if {![info exists latest] || $latency > [lindex $latest 0]} { set latest [list $latency $name] }
  }

  proc spread {values} {
    if {![llength $values]} { return {} }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
  }

  # Table by level
  line ""
  line "Clock arrival from clk at each register clock pin and queue macro clock pin (ns)"
  line ""
  line [format "  %-24s %8s %8s %8s %8s %10s %10s" Level Pins Min Mean Max "No clock" "Other clk"]
  set everything {}
  set failures {}
  foreach level $levels {
    set values [dict get $sinks $level]
    set everything [concat $everything $values]
    set label [expr {$level eq "top" ? "top registers" : ($level eq "macros" ? "queue macros" : $level)}]
    lassign [spread $values] count minimum mean maximum
    if {$count eq ""} {
      line [format "  %-24s %8d %8s %8s %8s %10d %10d" $label 0 - - - [dict get $unclocked $level] [dict get $other $level]]
    } else {
      line [format "  %-24s %8d %8.4f %8.4f %8.4f %10d %10d" $label $count $minimum $mean $maximum \
        [dict get $unclocked $level] [dict get $other $level]]
    }
    if {[dict get $unclocked $level]} {
      lappend failures "clock: [dict get $unclocked $level] clock pins of $label are reached by no clock"
    }
    if {$count eq "" || $count == 0} {
      lappend failures "clock: $label has no sink on clk"
    }
  }
  # Whole unit
  set tile_counts [lsort -unique [lmap tile $tiles {llength [dict get $sinks $tile]}]]
  if {[llength $tile_counts] > 1} {
    lappend failures "clock: the tile copies have different numbers of clk sinks ([join $tile_counts {, }])"
  }
  if {![llength $everything]} { error "no clock arrival from clk was found" }
  lassign [spread $everything] count minimum mean maximum
  set skew [expr {$maximum - $minimum}]
  line [format "  %-24s %8d %8.4f %8.4f %8.4f" "all sinks" $count $minimum $mean $maximum]
  lassign [spread [dict get $sinks top]] - - top_mean -
  line ""
  line [format "  %-34s %8.4f ns   limit %.4f ns" "Insertion delay, latest sink" $maximum $insertion_limit]
  line [format "  %-34s %8.4f ns   limit %.4f ns" "Skew, latest minus earliest" $skew $skew_limit]
  line [format "  %-34s %s" "Latest sink" [lindex $latest 1]]
  line [format "  %-34s %s" "Earliest sink" [lindex $earliest 1]]
  line ""
  line "The SDC's port budgets count from the mean arrival at every register that"
  line "the timer sees, here [format %.4f $mean] ns over both levels (the top's own: [format %.4f $top_mean] ns). A"
  line "top-level sign-off run counts the top's registers only."
  # Limits
  if {$maximum > $insertion_limit} {
    lappend failures [format "insertion delay %.4f ns is over the limit of %.4f ns" $maximum $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.4f ns is over the limit of %.4f ns" $skew $skew_limit]
  }

  # ------------------------------------------------------------------------
  # Slack
  # ------------------------------------------------------------------------

  progress "timing"
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns  [sta::worst_slack_cmd min]
  if {abs($setup_wns) > 1 || abs($hold_wns) > 1} { error "the run found no constrained path" }
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns  [sta::total_negative_slack_cmd min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing  [sta::endpoint_violation_count min]

  line ""
  line "Slack with the SDC's derates (ns)"
  line ""
  line [format "  %-6s %10s %12s %18s" Check WNS TNS "Failing endpoints"]
  line [format "  %-6s %10s %12s %18d" setup [ns $setup_wns] [ns $setup_tns] $setup_failing]
  line [format "  %-6s %10s %12s %18d" hold  [ns $hold_wns]  [ns $hold_tns]  $hold_failing]

  # Worst endpoints of the whole unit
  foreach {check side wns failing} [list setup max $setup_wns $setup_failing hold min $hold_wns $hold_failing] {
    set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no $check path was found" }
    line ""
    line "Worst $check endpoints"
    line ""
    line [format "  %10s  %-48s %s" "Slack (ns)" Startpoint Endpoint]
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      line [format "  %10.4f  %-48s %s" [get_property $end slack] $start $finish]
    }
    if {$wns < 0} {
      set worst [lindex $ends 0]
      lappend failures "$check: worst slack [ns $wns] ns at [get_full_name [get_property $worst endpoint]]\
        from [get_full_name [get_property $worst startpoint]], $failing endpoints failing"
    }
  }

  # ------------------------------------------------------------------------
  # Paths across the tile boundary
  # ------------------------------------------------------------------------

  # Pin properties that need a Liberty port crash the timer on a
  # hierarchical pin, so the tile's clock pin is left out by name.
  set tile_clock [setting FLAT_TILE_CLOCK clk]
  set boundary {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[file tail [get_full_name $pin]] ne $tile_clock} { lappend boundary $pin }
    }
  }
  foreach {check side} {setup max hold min} {
    progress "$check paths across the tile boundary"
    set ends [find_timing_paths -path_delay $side -through $boundary \
                -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    line ""
    line "Worst $check paths across a tile boundary"
    line ""
    if {![llength $ends]} {
      lappend failures "$check: no constrained path crosses a tile boundary"
      line "  none"
      continue
    }
    line [format "  %10s  %-48s %s" "Slack (ns)" Startpoint Endpoint]
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      line [format "  %10.4f  %-48s %s" [get_property $end slack] $start $finish]
    }
    sta::redirect_string_begin
    sta::report_path_ends [lrange $ends 0 0]
    set text [sta::redirect_string_end]
    line ""
    foreach row [split [string trimright $text] \n] { line "  $row" }
  }

  # ------------------------------------------------------------------------
  # Verdict
  # ------------------------------------------------------------------------

  line ""
  if {$top_spef ne "" && $tile_spef ne ""} {
    set parasitics spef
  } elseif {$top_spef ne "" || $tile_spef ne ""} {
    set parasitics partial
  } else {
    set parasitics none
  }
  line [format "SUMMARY corner=%s mode=%s parasitics=%s setup_wns_ns=%s setup_tns_ns=%s hold_wns_ns=%s hold_tns_ns=%s insertion_ns=%.4f skew_ns=%.4f sinks=%d" \
    $corner $mode $parasitics \
    [ns $setup_wns] [ns $setup_tns] [ns $hold_wns] [ns $hold_tns] $maximum $skew $count]
  foreach failure $failures { line "FAIL: $failure" }
  if {$parasitics ne "spef"} {
    line "NOTE: parasitics were not read for every level; this run does not stand for the layout."
  }
  line "RESULT: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  write_report
  exit [expr {[llength $failures] ? 1 : 0}]
}

if {[catch flat_run message]} {
  stop $message
}
