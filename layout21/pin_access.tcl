# Met1 blockages that steer the router onto the tree drivers' bars
#
# The router may reach an output anywhere on its li1, and on the narrow
# bars a via of three cuts has no room (release 2.0 doubled 2,798 of
# 4,561 driver cuts). Until the cut stage, met1 blockages cover a tree
# driver's output but for a 0.8 um window of the bar that holds the
# planned row, so the router's own via lands there. Parts of the output
# nearer the bar than 0.17 um stay open, since a via's met1 there could
# not keep its spacing unless its cut stood on the bar, and so do slivers
# too thin for a cut. An inverter's input runs along its output bar, so
# the input is blocked where its via would crowd a row through the window.
set bars {}
set in [open $::env(CUT_BUDGET) r]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[string match #* $line] || [lindex $fields 0] eq "cell"} continue
  set blocks [lmap rect [split [lindex $fields 13] ";"] { if {$rect eq ""} continue; set rect }]
  dict set bars [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 11] [lindex $fields 12] $blocks]
}
close $in

proc placed_box {inst x0 y0 x1 y1} {
  set outline [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 {}
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "tree cell [$inst getName] in orientation [$inst getOrient]" }
  }
  set x [$outline xMin]
  set y [$outline yMin]
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# The parts of an output's li1 to block, in the cell's own coordinates
set um [$block getDbUnitsPerMicron]
set clear [expr {round(0.17 * $um)}]
proc blocked_parts {mterm bar} {
  lassign $bar bx0 by0 bx1 by1
  set parts {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "li1"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 == $bx0 && $y0 == $by0 && $x1 == $bx1 && $y1 == $by1} continue
      if {$y0 >= $by1} { set y0 [expr {max($y0, $by1 + $::clear)}] }
      if {$y1 <= $by0} { set y1 [expr {min($y1, $by0 - $::clear)}] }
      if {$x0 >= $bx1} { set x0 [expr {max($x0, $bx1 + $::clear)}] }
      if {$x1 <= $bx0} { set x1 [expr {min($x1, $bx0 - $::clear)}] }
      if {$x1 - $x0 < $::clear || $y1 - $y0 < $::clear} continue
      lappend parts [list $x0 $y0 $x1 $y1]
    }
  }
  return $parts
}

proc microns_to_dbu {box} {
  lmap value $box { expr {round($value * $::um)} }
}

proc block_driver_access {nets} {
  set met1 [[ord::get_db_tech] findLayer met1]
  set blocked 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![dict exists $::bars $cell]} continue
      lassign [dict get $::bars $cell] pin bar window inputs
      set bar [microns_to_dbu $bar]
      lassign $bar bx0 by0 bx1 by1
      lassign [microns_to_dbu $window] wx0 wy0 wx1 wy1
      set parts [blocked_parts [$iterm getMTerm] $bar]
      if {$bx1 - $bx0 >= $by1 - $by0} {
        lappend parts [list $bx0 $by0 $wx0 $by1] [list $wx1 $by0 $bx1 $by1]
      } else {
        lappend parts [list $bx0 $by0 $bx1 $wy0] [list $bx0 $wy1 $bx1 $by1]
      }
      foreach input $inputs {
        lappend parts [microns_to_dbu $input]
      }
      foreach part $parts {
        lassign $part x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lassign [placed_box $inst {*}$part] x0 y0 x1 y1
        odb::dbObstruction_create $::block $met1 $x0 $y0 $x1 $y1
        incr blocked
      }
    }
  }
  return $blocked
}
