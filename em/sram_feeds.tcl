# Release 1.2: more via4 cuts where the grid feeds the macros
#
# Each macro's supply ring is a met4 stripe of its pin, joined to every met5
# strap that crosses it by a single via4 cut. At each crossing we add a met5
# patch along the ring and two more cuts on it, above and below the first,
# so that each feed has three. Only met5 and via4 change.

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set um [$block getDbUnitsPerMicron]
set ring_via [$block findVia via5_6_1740_1600_1_1_1600_1600]
if {$ring_via eq "NULL"} {
  error "no ring via in the database"
}

# Feed geometry
#
# The ring is 1.74 um wide and the cut 0.8 um, so the cuts stand in one
# column along the ring at the minimum pitch, with 0.4 um of met4 and met5
# beyond the outer cuts.
set pitch [expr {round(1.6 * $um)}]
set half_width [expr {round(0.87 * $um)}]
set half_length [expr {round(2.4 * $um)}]
set reach [expr {round(0.8 * $um)}]
set ring_inset [expr {round(1.36 * $um)}]

# Macro outlines, for the ends of each ring
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ring_span {x y} {
  foreach outline $::outlines {
    lassign $outline x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [list [expr {$y0 + $::ring_inset}] [expr {$y1 - $::ring_inset}]]
    }
  }
  error "ring via at [expr {$x / $::um}] [expr {$y / $::um}] lies on no macro"
}

# Patches and cuts
set feeds 0
set cuts_added 0
set short_feeds {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set places {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] eq $ring_via} {
        lappend places [$box getViaXY]
      }
    }
  }
  set patch_wire [odb::dbSWire_create $net ROUTED]
  foreach place $places {
    lassign $place x y
    lassign [ring_span $x $y] ring_bottom ring_top
    odb::dbSBox_create $patch_wire $met5 [expr {$x - $half_width}] [expr {$y - $half_length}] \
      [expr {$x + $half_width}] [expr {$y + $half_length}] STRIPE
    set added 0
    foreach offset [list -$pitch $pitch] {
      set cut_y [expr {$y + $offset}]
      if {$cut_y - $reach >= $ring_bottom && $cut_y + $reach <= $ring_top} {
        odb::dbSBox_create $patch_wire $ring_via $x $cut_y STRIPE
        incr added
      }
    }
    incr feeds
    incr cuts_added $added
    if {$added < 2} {
      lappend short_feeds "$net_name [expr {$x / double($um)}] [expr {$y / double($um)}] [expr {$added + 1}]"
    }
  }
}
puts "EM: $feeds macro feeds, $cuts_added via4 cuts added"
foreach feed $short_feeds {
  puts "EM: feed with fewer than three cuts: $feed"
}

save_stage 10_em
