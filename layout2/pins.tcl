# Pins of release 1.3, shape for shape
#
# The placer of pins follows the netlist, so release 1.1's netlist would
# move them. Chip integration takes release 2.0 as a drop-in for release
# 1.3, so every signal pin gets release 1.3's shape, to the database unit,
# which place_pin would round to its own grid.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set in [open $::env(PIN_DEF) r]
set text [read $in]
close $in
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
  error "no units in $::env(PIN_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "no PINS section in $::env(PIN_DEF)"
}

set placed 0
foreach statement [split [string map {";" \x01} $section] \x01] {
  if {![regexp {^\s*-\s+(\S+)\s} $statement -> name] || [string match "*+ SPECIAL*" $statement]} continue
  set name [string map {\\ ""} $name]
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1]} {
    error "pin $name has no shape in $::env(PIN_DEF)"
  }
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $statement -> px py]} {
    error "pin $name is not placed in orientation N in $::env(PIN_DEF)"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name in the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
  $bpin setPlacementStatus FIRM
  incr placed
}

set bterms 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr bterms
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin in $::env(PIN_DEF)"
  }
}
if {$placed != $bterms} {
  error "$placed pins placed for $bterms signal ports"
}
puts "pins: $placed placed as in $::env(PIN_DEF)"

save_stage 3_pins
