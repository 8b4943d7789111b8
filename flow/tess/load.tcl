# ============================================================================
# load.tcl
# Views, stage databases and strict constraints
# ============================================================================

set ::stage_start [clock seconds]

# The kit's Liberty has output-pin timing groups that OpenSTA skips.
suppress_message STA 1212

proc load_libraries {} {
  foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(TOP_BANK_LIB)
  if {$::env(TOP_TILE_LIB) eq ""} {
    error "no Liberty view of tess_tile; set TOP_TILE_LIB"
  }
  read_liberty $::env(TOP_TILE_LIB)
}

proc load_views {} {
  read_lef $::env(TOP_TECH_LEF)
  foreach lef $::env(TOP_CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(TOP_BANK_LEF)
  if {![file exists $::env(TOP_TILE_LEF)]} {
    error "no abstract of tess_tile at $::env(TOP_TILE_LEF)"
  }
  read_lef $::env(TOP_TILE_LEF)
  load_libraries
}

# A query in the SDC that matches nothing stops the stage, where OpenSTA
# itself would only warn.
proc read_sdc_strict {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "$path: $message"
  }
}

proc load_stage {name} {
  load_libraries
  read_db $::env(TOP_DB)/$name.odb
  source $::env(TOP_RC_TCL)
  # The platform gives the supply-only layers no resistance, which stops
  # the grid analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  read_sdc_strict $::env(TOP_FUNC_SDC)
  # The platform's bars for repair and port buffering, as in synthesis
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

proc save_stage {name} {
  write_db $::env(TOP_DB)/$name.odb
  puts "stage $name took [expr {[clock seconds] - $::stage_start}] s"
}

# Every timing endpoint must be constrained.
proc require_constrained {} {
  sta::with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "check_setup found unconstrained or unclocked timing points"
  }
}

# Every supply pin must sit on VDD or VSS.
proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
}
