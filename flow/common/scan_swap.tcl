# ============================================================================
# scan_swap.tcl
# Replace plain flops with scan flops by odb
# ============================================================================

# The scan cell has other pins than the flop, so swapMaster refuses it. Each
# flop is rebuilt under its own name with the same threshold voltage, and SI
# stays open for the stitch. Synchronizers are kept out by -exclude globs.
proc scan_swap {args} {
  array set option {-flops DFFHQN* -scan_cell SDFHx1 -exclude {} -enable scan_en}
  array set option $args

  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $option(-enable)]
  if {$enable_term eq "NULL"} {
    error "scan_swap: no port $option(-enable)"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $option(-enable)]
    $enable_term connect $enable_net
  }

  # Plain flops
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $option(-flops) $master]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $option(-exclude) {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {!$skip} { lappend flops $inst }
  }

  # Rebuild each as a scan flop
  set swapped 0
  foreach inst $flops {
    set master [[$inst getMaster] getName]
    if {![regexp {_(ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
      error "scan_swap: $master has no kit suffix"
    }
    set scan_master [$db findMaster "$option(-scan_cell)_$suffix"]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no master $option(-scan_cell)_$suffix"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan_swap: $name ($master) has no pin $pin"
      }
      dict set nets $pin [$iterm getNet]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrigin {*}$origin
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}
