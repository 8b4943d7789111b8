# ============================================================================
# scan_stitch.tcl
# Stitch placed scan flops into balanced chains by location
# ============================================================================

proc scan_flops {{pattern SDFH*}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc scan_port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Chains are cut from one serpentine through horizontal bands, so each
# chain stays local and all differ in length by one flop at most. The RTL
# ties the scan outputs low, and those ties are taken off.
proc scan_stitch {args} {
  array set option {-flops {} -inputs {} -outputs {} -band 5.0 -loop false}
  array set option $args
  set block [ord::get_db_block]
  set count [llength $option(-inputs)]
  if {$count == 0 || $count != [llength $option(-outputs)]} {
    error "scan_stitch: give as many output ports as input ports"
  }
  if {[llength $option(-flops)] < $count} {
    error "scan_stitch: [llength $option(-flops)] flops for $count chains"
  }

  # Serpentine order
  set band [expr {round($option(-band) * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $option(-flops) {
    if {![$inst isPlaced]} { error "scan_stitch: [$inst getName] is not placed" }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }

  # Balanced runs
  set total [llength $ordered]
  set lengths {}
  set first 0
  for {set c 0} {$c < $count} {incr c} {
    set last [expr {($c + 1) * $total / $count - 1}]
    set run [lrange $ordered $first $last]
    set first [expr {$last + 1}]

    # A looped run goes out along its upper half and back along its lower
    # half, so that it ends near where it starts, beside ports that share
    # an edge.
    if {$option(-loop)} {
      set run [scan_loop $run]
    }

    # Start each run at the end nearer its input port
    set input [lindex $option(-inputs) $c]
    set output [lindex $option(-outputs) $c]
    lassign [scan_port_location $block $input] px py
    lassign [[lindex $run 0] getLocation] hx hy
    lassign [[lindex $run end] getLocation] tx ty
    if {abs($tx - $px) + abs($ty - $py) < abs($hx - $px) + abs($hy - $py)} {
      set run [lreverse $run]
    }

    # Input port to the first flop
    set previous [scan_port_net $block $input]
    foreach inst $run {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
    }

    # Last flop to the output port, in place of its tie
    set bterm [$block findBTerm $output]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $output" }
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
      $bterm disconnect
      scan_remove_tie $tied
    }
    $bterm connect $previous
    lappend lengths [llength $run]
  }
  return $lengths
}

proc scan_loop {run} {
  set keyed {}
  foreach inst $run {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x [$inst getName] $inst]
  }
  set by_height [lsort -integer -index 0 [lsort -index 2 $keyed]]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_height $half end]]
  set looped {}
  foreach item [concat $upper $lower] {
    lappend looped [lindex $item 3]
  }
  return $looped
}

# A net left with nothing but a tie behind it loses the tie, and any
# buffers or inverters that synthesis put between the tie and the port.
# Left in place, such a buffer drives a loose net under the port's name,
# which write_verilog prints as a second driver of the port.
proc scan_remove_tie {net} {
  while {$net ne "NULL"} {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} return
    set iterm [lindex $iterms 0]
    if {![$iterm isOutputSignal]} return
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master] && ![string match INV* $master]} return
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}
