# ============================================================================
# open.tcl
# Session setup shared by the tile stages
# ============================================================================

# Every get_* in the SDC must match something. OpenSTA only warns, so the
# commands are wrapped while the SDC is read.
proc tile_read_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::tile_sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::tile_sdc_QUERY {*}$args]
      if {[llength $found] == 0} { error "SDC: QUERY $args matches nothing" }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::tile_sdc_$query ::$query
  }
  if {$failed} { error $message }
}

proc tile_open {database {sdc ""}} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib $::env(TILE_SLOW_LIBS) {
    read_liberty $lib
  }
  read_db $database
  if {$sdc eq ""} { set sdc $::env(TILE_FUNC_SDC) }
  tile_read_sdc $sdc
  source $::env(TILE_RC_TCL)
}

proc tile_save {name} {
  write_db $::env(TILE_DB)/$name.odb
}

# A stage ends here when any instance has a supply pin without a net.
proc tile_check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins have no net" }
}

# check_setup returns 1 when it finds nothing.
proc tile_check_setup {} {
  if {![check_setup -verbose]} { error "check_setup found unconstrained or unclocked paths" }
}
