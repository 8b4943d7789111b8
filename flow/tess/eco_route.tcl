# ============================================================================
# eco_route.tcl
# Detailed route, fill and final database of the top after its ECO
# ============================================================================

source $::env(TOP_DIR)/load.tcl

# TOP_ECO_TRY counts the sessions. The first reads the ECO's placed
# database; a later one reads the database that the session before it
# wrote after DRT-1231. TOP_ECO_RESUME names a pass database (drt_iterN)
# to go on from, for a route that a session could not finish.
set try [expr {[info exists ::env(TOP_ECO_TRY)] ? $::env(TOP_ECO_TRY) : 1}]
set passes $::env(TOP_DB)/13_eco_passes
if {[info exists ::env(TOP_ECO_RESUME)] && $::env(TOP_ECO_RESUME) ne ""} {
  set resume [file rootname [file tail $::env(TOP_ECO_RESUME)]]
  if {![file exists $passes/$resume.odb]} { error "no pass database $passes/$resume.odb to resume" }
  load_corners 13_eco_passes/$resume
  puts "ECO route resumes from $resume"
} elseif {$try > 1} {
  load_corners 13_eco_retry
} else {
  load_corners 13_eco_placed
  file delete -force $passes
}
file mkdir $passes
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set final $::env(TOP_FINAL)

set flag [open $::env(TOP_DB)/13_eco_placed.repair r]
set repair [string trim [read $flag]]
close $flag
if {$repair ni {0 1}} { error "13_eco_placed.repair holds '$repair', not 0 or 1" }

# ----------------------------------------------------------------------------
# Pin without access
# ----------------------------------------------------------------------------

# In top-route-7's ECO the route stopped in its second pass, 154 minutes
# in, on a pin that the ECO had not touched:
#   [ERROR DRT-1231] Pin <instance>/SE does not have access point
# The router's Tcl error carries only the message's number, and names the
# pin only in the log, so the session reads the pin from its own log (the
# file that the make rule writes, TOP_ECO_LOG), takes up the wires of
# every net on the pin's cell, writes the database and ends with status
# 3, on which the make rule starts the next session, at most three times.
# Any other error, a log without the line or a cell that the block does
# not hold stops the stage.
proc top_access_instance {block log} {
  if {![file readable $log]} { error "ECO route: DRT-1231, and the session log $log cannot be read" }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set matches [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $matches] == 0} { error "ECO route: DRT-1231, but $log names no pin" }
  set pin [lindex $matches end]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "ECO route: DRT-1231 on $pin, whose cell the block does not hold"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {$repair && $try == 1 && ![info exists resume]} {
  # Every signal net is routed again from its guides. In top-route-13 the
  # route of the ECO's changed nets alone met DRT-1231 at the start of its
  # third pass in each of three sessions, each time on a pin of a cell
  # that the ECO had neither moved nor connected, after two passes of 22
  # and 29 minutes that left about 700 markers. Routed from its guides
  # alone, the same top ended clean in ten passes (its detailed route
  # stage). The guides are those of the main global route, with the
  # ECO's incremental route for the nets it changed; the supply nets keep
  # their special wires.
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr nets
  }
  puts "ECO: wires of $nets signal nets taken up; every net is routed from its guides"
}

if {$repair} {
  # The pass cap and the leave to carry markers on are those of the
  # detailed route (detail_route.tcl): on a route that already holds
  # markers, the ECO's route cannot end clean either.
  set end_iter [expr {[info exists ::env(TOP_DRT_END_ITER)] ? $::env(TOP_DRT_END_ITER) : 64}]
  detailed_route_debug -snapshot_dir $passes
  set_debug_level DRT snapshot 1
  set failed [catch {
    detailed_route \
      -output_drc           $::env(TOP_REPORTS)/eco_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter      $end_iter \
      -verbose              1
  } message]
  if {$failed} {
    if {![string match *DRT-1231* $message]} { error "ECO route stopped: $message" }
    if {$try >= 3} { error "ECO route: DRT-1231 in session $try, the last" }
    set log [expr {[info exists ::env(TOP_ECO_LOG)] ? $::env(TOP_ECO_LOG) : ""}]
    set inst [top_access_instance $block $log]
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr nets
    }
    puts "ECO: DRT-1231 on [$inst getName] in session $try: wires of its $nets nets taken up, routing again in a new session"
    save_stage 13_eco_retry
    exit 3
  }

  set markers [detailed_route_num_drvs]
  set allow [expr {[info exists ::env(TOP_DRT_ALLOW_MARKERS)] && $::env(TOP_DRT_ALLOW_MARKERS) eq "1"}]
  if {![design_is_routed -verbose] || ($markers > 0 && !$allow)} {
    save_stage 13_eco_failed
    error "ECO route left $markers markers or open nets"
  }
  if {$markers > 0} {
    puts "WARNING: ECO route left $markers markers (TOP_DRT_ALLOW_MARKERS=1); see eco_drc.rpt"
  }

  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  require_supplies
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The database and DEF are written before any extraction, and the GDS is
# streamed from the DEF after this session.
write_db      $final/tess.odb
write_def     $final/tess.def
write_verilog $final/tess.v
save_stage 13_eco

if {$repair} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $final/tess.spef
  read_spef -corner slow $final/tess.spef
  read_spef -corner fast $final/tess.spef
} else {
  read_spef -corner slow $::env(TOP_DB)/12_final.spef
  read_spef -corner fast $::env(TOP_DB)/12_final.spef
}
report_corners $::env(TOP_REPORTS)/eco_after.rpt "ECO, after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
