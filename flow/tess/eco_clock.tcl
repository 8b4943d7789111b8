# ============================================================================
# eco_clock.tcl
# Clock pins of the final top over the slew limit at TT
# ============================================================================

source $::env(TOP_DIR)/load.tcl

# Sign-off holds clock-pin slew to 60 ps at the typical corner, which the
# other sessions of the flow do not load, so this one reads it alone.
foreach lib $::env(TOP_TYPICAL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TOP_BANK_LIB)
read_liberty $::env(TOP_TILE_TYPICAL_LIB)
read_db $::env(TOP_DB)/12_final.odb
source $::env(TOP_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc_strict $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_DB)/12_final.spef

# Nets are listed with every clock pin of a register, clock gate or macro
# over the limit, in ps as the libraries give them. The ECO works to a
# margin, because the extraction here is the flow's and not sign-off's.
set limit [expr {[info exists ::env(TOP_ECO_CLOCK_SLEW)] ? $::env(TOP_ECO_CLOCK_SLEW) : 54.0}]
set block [ord::get_db_block]
set pins 0
set worst 0.0
set over [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} continue
    if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set slew [get_property $pin slew_max]
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} { dict lappend over [$net getName] [format "%s %.1f" [get_full_name $pin] $slew] }
  }
}
if {$pins == 0} { error "no clock pins found on CLOCK nets" }

set record [open $::env(TOP_REPORTS)/eco_clock_pins.txt w]
dict for {name loads} $over {
  puts $record "$name [llength $loads]"
  foreach load $loads { puts $record "  $load" }
}
close $record
puts [format "ECO clock: %d clock pins, worst slew %.1f ps at TT, %d nets with loads over %.1f ps" \
  $pins $worst [dict size $over] $limit]
