# Power grid, with three via4 cuts at every macro feed

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# The straps follow the chip grid: met4 vertical at 27.14 um and met5
# horizontal at 27.2 um, both 1.6 um wide. The met5 straps run out to the
# die edge, where the chip grid continues them and feeds this block.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
#
# Each ring runs on met4 along the macro's left and right sides, where the
# met5 straps cross it. That holds in R0, MX, MY and R180 only.
define_pdn_grid -name sram -macro -cells $sram -orient {R0 MX MY R180} \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Macro feeds
#
# pdngen joins each macro's met4 ring to a crossing met5 strap with one
# via4 cut, which carries up to 132% of its limit at 100 C. The ring is
# 1.74 um wide, so the cuts stand in a column along it at the minimum
# pitch: a met5 patch along the ring at each feed takes two more cuts,
# above and below the first. A strap that crosses a ring near its end
# (the north row's top feeds) takes both below.
set met5 [[ord::get_db_tech] findLayer met5]
set um [$block getDbUnitsPerMicron]
set ring_via [$block findVia via5_6_1740_1600_1_1_1600_1600]
if {$ring_via eq "NULL"} {
  error "no ring via in the grid"
}
set pitch [expr {round(1.6 * $um)}]
set half_width [expr {round(0.87 * $um)}]
set reach [expr {round(0.8 * $um)}]

# Ring ends, from the macro's own supply pins on met4: the ground ring runs
# outside the power ring, so the two end at different insets
set sram_master [$db findMaster $sram]
set ring_insets {}
foreach mterm [$sram_master getMTerms] {
  set kind [$mterm getSigType]
  if {$kind ni {POWER GROUND}} continue
  set low ""
  set high ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4"} continue
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  dict set ring_insets [expr {$kind eq "POWER" ? "VDD" : "VSS"}] \
    [list $low [expr {[$sram_master getHeight] - $high}]]
}

proc ring_span {net_name x y} {
  lassign [dict get $::ring_insets $net_name] inset_low inset_high
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {[$inst getOrient] in {MX R180}} {
        lassign [list $inset_high $inset_low] inset_low inset_high
      }
      return [list [expr {[$box yMin] + $inset_low}] [expr {[$box yMax] - $inset_high}]]
    }
  }
  error "ring via at [expr {$x / $::um}] [expr {$y / $::um}] lies on no macro"
}

set feeds 0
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
    lassign [ring_span $net_name $x $y] ring_bottom ring_top
    set offsets {0}
    foreach offset [list -$pitch $pitch [expr {-2 * $pitch}] [expr {2 * $pitch}]] {
      set cut_y [expr {$y + $offset}]
      if {[llength $offsets] < 3 && $cut_y - $reach >= $ring_bottom && $cut_y + $reach <= $ring_top} {
        lappend offsets $offset
      }
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    odb::dbSBox_create $patch_wire $met5 [expr {$x - $half_width}] [expr {$y + $low - $reach}] \
      [expr {$x + $half_width}] [expr {$y + $high + $reach}] STRIPE
    foreach offset [lrange $offsets 1 end] {
      odb::dbSBox_create $patch_wire $ring_via $x [expr {$y + $offset}] STRIPE
    }
    set cuts [llength $offsets]
    incr feeds
    if {$cuts < 3} {
      lappend short_feeds "$net_name at [expr {$x / double($um)}] [expr {$y / double($um)}] with $cuts"
    }
  }
}
if {[llength $short_feeds]} {
  error "macro feeds with fewer than three via4 cuts: [join $short_feeds {, }]"
}
puts "grid: $feeds macro feeds with three via4 cuts each"

# Supplies
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_pdn
