# Release 3.0: outline, macros, taps, SRAM pin drivers and channel blockages

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}
proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Cell area
#
# Flip-flops count at the size of their scan twin, because every one is
# swapped right after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline
#
# Release 3.0 is a drop-in for release 1.3's abstract, so the die, the core
# and the rows are release 1.3's (release 1.0's floorplan at 48% for the
# 6-tap netlist): 2802.96 by 1868.64 um, 679 rows of 6049 sites, with a
# margin of 4 rows and 22 sites. The grade's netlist, with its extra
# pipeline registers, only raises the utilization, which is reported.
set row_height 2.72
set site_width 0.46
set rows 679
set sites 6049
set die_w 2802.96
set die_h 1868.64
set margin_y [expr {4 * $row_height}]
set margin_x [expr {22 * $site_width}]
set tap_share [expr {[um [[$db findMaster $tap_cell] getWidth]] / 28.0}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $sites * $site_width}]
set core_y1 [expr {$margin_y + $rows * $row_height}]
set core [expr {$rows * $row_height * $sites * $site_width}]
set expected [expr {($cell_area + $tap_share * ($core - $macro_area) + $macro_area) / $core}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, %d rows of %d sites, expected utilization %.1f%%" \
  $cell_area $macro_area $die_w $die_h $rows $sites [expr {100 * $expected}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Routing tracks from the kit
set in [open $pdk/libs.tech/openlane/sky130_fd_sc_hd/tracks.info r]
set tracks {}
while {[gets $in line] >= 0} {
  if {[llength $line] == 4} {
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
  }
}
close $in
dict for {layer grid} $tracks {
  lassign [dict get $grid X] x_offset x_pitch
  lassign [dict get $grid Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
#
# Data flows west to east along the middle band, and the seven macros stand
# in three columns and in rows of three, one and three. The north row
# (u_lb0 to u_lb2) shows its port 0 pins (bottom edge) to the band, and the
# south row (u_lb3, u_coef0, u_coef1) is mirrored to do the same. In the
# band, u_phasor stands under u_lb0 at the west end, beside the ingest and
# the deramp, and reads deramp data from its bottom edge and reramp data
# from its top edge. The seven line-buffer reads come from the north row
# and from u_lb3, so they meet in the band under u_lb1, east of u_phasor,
# where the rotator stands. The kernel follows under u_lb1
# with the two coefficient macros south of it, and the reramp and output
# under u_lb2 at the east end.
set macro_plan {
  lb0    {0 north R0}
  lb1    {1 north R0}
  lb2    {2 north R0}
  phasor {0 band  R0}
  lb3    {0 south MX}
  coef0  {1 south MX}
  coef1  {2 south MX}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![regexp {u_(lb[0-9]|coef[01]|phasor)\W+u_sram$} [$inst getName] -> role] || ![dict exists $macro_plan $role]} {
    error "SRAM [$inst getName] has no place in the floorplan"
  }
  if {[dict exists $macros $role]} {
    error "two SRAMs for $role"
  }
  dict set macros $role $inst
}
if {[dict size $macros] != [dict size $macro_plan]} {
  error "expected [dict size $macro_plan] SRAMs, found [dict size $macros]"
}

# Columns stand 200 um apart. Those channels are blocked to the placer and
# carry the north row's port 1 data round the macros into the band, and the
# south row's port 1 data and the table writes up between the south macros.
# The width left over goes 60% to the west logic and 40% to the output. The north row keeps a 60 um channel under the core edge for
# its port 1 pins, the south strip 100 um for the south row's port 1
# registers and the pins, and the gaps above and below the band share the
# height left over.
set sram_master [$db findMaster $sram]
set macro_w [um [$sram_master getWidth]]
set macro_h [um [$sram_master getHeight]]
set column_gap 200.0
set north_channel 60.0
set south_strip 100.0
set spare_x [expr {$core_x1 - $core_x0 - 3 * $macro_w - 2 * $column_gap}]
set west [expr {0.6 * $spare_x}]
set band_gap [expr {($core_y1 - $core_y0 - $north_channel - $south_strip - 3 * $macro_h) / 2}]
if {$band_gap < 60 || $spare_x * 0.4 < 60} {
  error "the outline leaves no 60 um channels around the macros"
}

# An SRAM column routed where the top edge stood about 0.8 um above a
# multiple of 6.9 um, and overflowed at 2.5 and 3.6, so every top edge is
# moved onto that grid; the north row moves down to keep its channel.
proc top_on_grid {top mode} {
  set steps [expr {($top - 0.8) / 6.9}]
  set steps [expr {$mode eq "floor" ? floor($steps) : round($steps)}]
  format %.3f [expr {6.9 * $steps + 0.8}]
}
set row_top [dict create \
  south [top_on_grid [expr {$core_y0 + $south_strip + $macro_h}] round] \
  band  [top_on_grid [expr {$core_y0 + $south_strip + $band_gap + 2 * $macro_h}] round] \
  north [top_on_grid [expr {$core_y1 - $north_channel}] floor]]

dict for {role place} $macro_plan {
  lassign $place column row orient
  set x [expr {$core_x0 + $west + $column * ($macro_w + $column_gap)}]
  set x [format %.3f [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]]
  set y [format %.3f [expr {[dict get $row_top $row] - $macro_h}]]
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Macro legality
#
# Every SRAM must be fixed, inside the core, on the manufacturing grid, in
# an orientation that the power grid's SRAM rings take, and clear of the
# keep-out of the others.
set grid [[$db getTech] getManufacturingGrid]
set halo [dbu $macro_halo]
set core [$block getCoreArea]
set faults {}
set placed {}
dict for {role inst} $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name stands in [$inst getOrient]"
  }
  foreach other $placed {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      lappend faults "$name within the keep-out of [$other getName]"
    }
  }
  lappend placed $inst
}
if {[llength $faults]} {
  error "illegal macro placement: [join $faults {, }]"
}

# Taps and the keep-out around the macros
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Free row positions
#
# Cells placed here by script go to the nearest free site in the rows,
# which the taps and the keep-out around the macros leave.
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_h [dbu $row_height]

proc free_span {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# The place whose pin (at pin_x, pin_y in the cell, or its centre) comes
# nearest the point px, py
proc nearest_place {px py width pin_x pin_y} {
  foreach reach [list [dbu 20] [dbu 40]] {
    set best ""
    foreach span $::row_spans {
      lassign $span rx0 ry rx1 orient step
      set cy [expr {$orient eq "MX" ? $ry + $::row_h - $pin_y : $ry + $pin_y}]
      if {abs($cy - $py) > $reach} continue
      set from [expr {max($rx0, $px - $reach)}]
      set to [expr {min($rx1 - $width, $px + $reach)}]
      set from [expr {$rx0 + (($from - $rx0 + $step - 1) / $step) * $step}]
      for {set x $from} {$x <= $to} {incr x $step} {
        if {![free_span $ry $x [expr {$x + $width}]]} continue
        set distance [expr {abs($x + $pin_x - $px) + abs($cy - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $ry $orient]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no free place near ([um $px], [um $py])"
}

proc place_at {inst px py width {pin ""}} {
  set pin_x [expr {$width / 2}]
  set pin_y [expr {$::row_h / 2}]
  if {$pin ne ""} {
    set box [[[$inst getMaster] findMTerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [nearest_place $px $py $width $pin_x $pin_y] distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_cell} {
      return 1
    }
  }
  return 0
}

# A flip-flop's width once it is swapped for its scan twin
proc flop_width {inst} {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    return ""
  }
  [$::db findMaster $twin] getWidth
}

# SRAM address and mask drivers
#
# addr0, addr1 and wmask0 carry the macro's 0.04 ns limit, which it takes
# from 10% to 90% of the swing, while the cells' tables give 20% to 80%.
# A buf_6 gives 32 ps there at the typical corner, 43 ps at the pin, and
# the qualified list stops at drive 8, where a buf_8 still gives 40 ps. So
# each pin gets an inverter pair of its own: an inv_8 at the nearest free
# place outside the keep-out, whose output gives about 25 ps (33 ps at the
# pin), driven by an inv_4 beside it, which keeps the inv_8's input edge
# sharp. Both are fixed before placement and kept from repair. Pins tied
# to a constant never switch and get none.
set driver_master [$db findMaster sky130_fd_sc_hd__inv_8]
set predriver_master [$db findMaster sky130_fd_sc_hd__inv_4]
set drivers {}
dict for {role inst} $macros {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[(\d+)\]$} $pin -> bus bit]} continue
    set net [$iterm getNet]
    if {[tied $net]} continue
    set stem ${role}_${bus}_$bit
    set driver [odb::dbInst_create $block $driver_master ${stem}_driver]
    set predriver [odb::dbInst_create $block $predriver_master ${stem}_predriver]
    set driven [odb::dbNet_create $block $stem]
    set inner [odb::dbNet_create $block ${stem}_inverted]
    $iterm disconnect
    $iterm connect $driven
    [$driver findITerm Y] connect $driven
    [$driver findITerm A] connect $inner
    [$predriver findITerm Y] connect $inner
    [$predriver findITerm A] connect $net
    place_at $driver {*}[pin_center $iterm] [$driver_master getWidth] Y
    place_at $predriver {*}[pin_center [$driver findITerm A]] [$predriver_master getWidth] Y
    foreach object [list $driver $predriver $driven $inner] {
      $object setDoNotTouch 1
    }
    lappend drivers $driver
  }
}
puts "SRAM pin drivers: [llength $drivers]"

# SRAM pin registers
#
# The wrapper registers every request at the macro pins and captures read
# data beside the macro, after the falling edge. Left to the placer, these
# registers follow their logic into the band, and a north-row macro's port
# 1 data would run round the macro from its top edge. So each capture
# register is fixed next to its dout pin, and each request register next
# to its pin or to the pin's driver, with room for its scan twin.
set registers 0
dict for {role inst} $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set targets {}
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend targets [$load getInst]
        }
      }
      set at [pin_center $iterm]
      set register_pin D
    } else {
      set source $iterm
      foreach stage {driver predriver} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match *_$stage [[$driver getInst] getName]]} {
            set source [[$driver getInst] findITerm A]
            set net [$source getNet]
            break
          }
        }
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "Q"} {
          lappend targets [$driver getInst]
        }
      }
      set at [pin_center $source]
      set register_pin Q
    }
    foreach register $targets {
      set width [flop_width $register]
      if {$width eq "" || [$register isPlaced]} continue
      place_at $register {*}$at $width $register_pin
      incr registers
    }
  }
}
puts "SRAM pin registers: $registers"

# Units
#
# The units are left to the placer. Held in the south strip, the register
# file's tile set (about 500 bits) choked the channels between the south
# macros, with 30,000 tracks of global-route overflow against 2,400 and
# 0.4 ns more setup loss. An ingest held west of the phasor doubled the
# overflow and lost 0.3 ns. The placer puts both in the band's lower gap,
# beside the phase generator.

# Channel blockages
#
# Side-by-side SRAMs of the north and south rows face each other with
# control pins only, and the placer would fill the channel between them
# and choke its mouths. A soft blockage keeps the placer out and leaves room
# to the buffers of later steps. The band stays open, since the rotator,
# the kernel and the reramp stand in it.
foreach row {north south} {
  set boxes {}
  dict for {role place} $macro_plan {
    if {[lindex $place 1] eq $row} {
      lappend boxes [[dict get $macros $role] getBBox]
    }
  }
  foreach left $boxes {
    foreach right $boxes {
      if {[$left xMax] >= [$right xMin]} continue
      set between 0
      foreach other $boxes {
        if {[$other xMin] >= [$left xMax] && [$other xMax] <= [$right xMin]} {
          set between 1
        }
      }
      if {$between} continue
      set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
      $blockage setSoft
    }
  }
}

report_design_area
check_endpoints 1_floorplan
save_stage 1_floorplan
