# Floorplan and scan targets of coreg, held against a placed or routed DEF
# and the layout scripts. Exits 1 when any check fails.
#
#   CHECK_DEF=build/pnr/7_place.def openroad -exit scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set pnr_dir [setting PNR_DIR $root/build/pnr]
set def [setting CHECK_DEF $pnr_dir/7_place.def]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pnr_dir/views/$sram.lef
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

# Outline and utilization
#
# Utilization counts cells, taps and macros over the core, without fill
# and decap. It starts at 48%, and placement repair adds a point or two.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs($aspect - 1.5) < 0.01}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
    continue
  } else {
    lappend cells $inst
  }
  set used [expr {$used + $area}]
}
set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {$utilization >= 46 && $utilization <= 52}] [format "%.1f%% (48%% at the start, 46%% to 52%% allowed)" $utilization]

# Macros
#
# Every SRAM of the plan, in R0, MX, MY or R180 only (their rings run on
# met4 along the left and right sides), top edges 0.8 um above a multiple
# of 6.9 um, and at least 60 um from each other and from the core edge, or
# flush with it.
set orients {}
set off_grid {}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend orients "$name [$macro getOrient]"
  }
  set top [um [[$macro getBBox] yMax]]
  set step [expr {$top - 0.8 - 6.9 * round(($top - 0.8) / 6.9)}]
  if {abs($step) > 0.05} {
    lappend off_grid [format "%s top %.3f" $name $top]
  }
}
set in [open $root/flow/floorplan.tcl r]
set planned [llength [regexp -all -inline -line {^\s+(?:lb\d|coef\d|phasor)\s+\{} [read $in]]]
close $in
check macro_count [expr {[llength $macros] == $planned}] "[llength $macros] SRAMs placed, $planned in the floorplan's plan"
check macro_orientation [expr {![llength $orients]}] [expr {[llength $orients] ? [join $orients ", "] : "all R0, MX, MY or R180"}]
check macro_top_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? [join $off_grid ", "] : "every top edge 0.8 um above a multiple of 6.9 um"}]

proc gap {a b} {
  set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  list $dx $dy
}
set narrow {}
set closest 1e9
foreach a $macros {
  set box [$a getBBox]
  foreach edge [list \
      [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$edge != 0} {
      set closest [expr {min($closest, [um $edge])}]
    }
    if {$edge != 0 && [um $edge] < 60} {
      lappend narrow "[$a getName] to the core edge [format %.2f [um $edge]] um"
    }
  }
  foreach b $macros {
    if {$a eq $b} continue
    lassign [gap $box [$b getBBox]] dx dy
    set facing [expr {max($dx, $dy)}]
    if {($dx < 0 || $dy < 0) && $facing < $dbu * 400} {
      set closest [expr {min($closest, [um $facing])}]
      if {[um $facing] < 60} {
        lappend narrow "[$a getName] to [$b getName] [format %.2f [um $facing]] um"
      }
    }
  }
}
check macro_channels [expr {![llength $narrow]}] [expr {[llength $narrow] ? [join [lsort -unique $narrow] ", "] : [format "narrowest channel %.2f um" $closest]}]

# Keep-outs
#
# No cell stands within the flow's keep-out of a macro, and a soft
# placement blockage covers each channel between side-by-side SRAMs of a
# row of three. The band keeps no blockage, since its logic stands there.
set in [open $root/flow/setup.tcl r]
regexp {set macro_halo ([0-9.]+)} [read $in] -> halo_um
close $in
set halo [expr {round($halo_um * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check macro_keepout [expr {$intruders == 0}] "$intruders cells within $halo_um um of a macro"

set open_channels 0
set channels 0
foreach a $macros {
  set left [$a getBBox]
  set row [lmap other $macros { expr {[[$other getBBox] yMin] == [$left yMin] ? $other : [continue]} }]
  if {[llength $row] < 3} continue
  foreach b $row {
    set right [$b getBBox]
    if {[$left xMax] >= [$right xMin]} continue
    set between 0
    foreach other $row {
      set box [$other getBBox]
      if {[$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin]} {
        set between 1
      }
    }
    if {$between} continue
    incr channels
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] &&
          [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      incr open_channels
    }
  }
}
check channel_blockages [expr {$channels > 0 && $open_channels == 0}] "$channels channels between side-by-side SRAMs in rows of three, $open_channels without a soft blockage"

# Pins
#
# SLC input on the west edge, output on the east, AXI4-Lite, clocks,
# resets and scan on the south, nothing on the north; all on met1 to met4.
set sides {}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    s_axis_* { set want west }
    m_axis_* { set want east }
    default  { set want south }
  }
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        lappend high_pins $name
      }
    }
  }
  dict incr sides $side
  if {$side ne $want} {
    lappend misplaced "$name on '$side'"
  }
}
check pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "west [dict get $sides west], east [dict get $sides east], south [dict get $sides south]"}]
check no_north_pins [expr {![dict exists $sides north]}] "[expr {[dict exists $sides north] ? [dict get $sides north] : 0}] pins on the north edge"
check pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above met4"

# SRAM address and mask drivers
#
# Each addr0, addr1 and wmask0 pin that switches has a buffer of its own,
# or an inverter pair of its own, whose output lies within about 10 um of
# the pin.
proc inverter_pair {output} {
  set first [[$output getInst] getMaster]
  if {![string match *inv* [$first getName]]} {
    return 0
  }
  set net [[[$output getInst] findITerm A] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set paired 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set paired [string match *inv* [[[$other getInst] getMaster] getName]]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  expr {$paired && $loads == 1}
}

set far {}
set shared {}
set driven 0
set farthest 0.0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    incr driven
    if {$loads > 1 || !([string match *buf* [[[$driver getInst] getMaster] getName]] || [inverter_pair $driver])} {
      lappend shared "[$macro getName]/[[$iterm getMTerm] getName]"
    }
    set a [$iterm getBBox]
    set b [$driver getBBox]
    set distance [um [expr {hypot(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0,
                                  ([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 11} {
      lappend far [format "%s/%s %.1f um" [$macro getName] [[$iterm getMTerm] getName] $distance]
    }
  }
}
check sram_pin_drivers [expr {$driven > 0 && ![llength $shared] && ![llength $far]}] \
  [format "%d pins, %d without a buffer or inverter pair of their own, %d farther than 11 um, farthest %.1f um %s" \
    $driven [llength $shared] [llength $far] $farthest [lrange $far 0 3]]

# Scan chains
#
# Eight chains from scan_in[k] to scan_out[k] through every scan flip-flop
# once, lengths within one, at most one change of clock domain a chain and
# that through a dlxtn lockup latch, and no chain ending on a reset
# synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Release 2.0's tree is up to 32 cells deep, with cfg_clk's root chain on
# top, so the walk goes far beyond that
proc source_port {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} {
      set through [$inst findITerm A]
    }
    if {$through eq "NULL" || [llength [$inst getITerms]] > 8} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}
# Repair may have put buffers or inverter pairs into the scan path
proc through {inst} {
  if {![regexp {__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
    return ""
  }
  [$inst findITerm [expr {[string match *inv* $kind] ? "Y" : "X"}]] getNet
}
proc next_scan {net} {
  # The scan input or lockup latch that this net feeds
  for {set depth 0} {$depth < 16 && $net ni {"" NULL}} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
        return $iterm
      }
      set out [through [$iterm getInst]]
      if {$out ne ""} {
        set found [next_scan $out]
        if {$found ne ""} {
          return $found
        }
      }
    }
    return ""
  }
  return ""
}
proc reaches_port {net port} {
  if {$net in {"" NULL}} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set out [through [$iterm getInst]]
      if {$out ne "" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set latches 0
  set last ""
  while {1} {
    set iterm [next_scan $net]
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      incr latches
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain revisits or leaves the flops at $name"
      break
    }
    dict set scan_flops $name 1
    incr length
    set domain [source_port [[$inst findITerm CLK] getNet]]
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  lappend lengths $length
  if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[llength $domains] > 2 || ([llength $domains] == 2 && $latches != 1)} {
    lappend chain_faults "chain $chain crosses [expr {[llength $domains] - 1}] times with $latches latches"
  }
  if {$last ne "" && [source_port [[$last findITerm D] getNet]] in {core_rst_n cfg_rst_n}} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan_chains [expr {![llength $chain_faults] && $unchained == 0}] \
  "lengths [join $lengths /], [dict size $scan_flops] scan flip-flops, $unchained on no chain[expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 4] {, }]" : ""}]"
check scan_balance [expr {$spread <= 1}] "longest and shortest differ by $spread"

# Routing layers
#
# Signals and clocks on met1 to met4, supplies on met1, met4 and met5: in
# the flow's settings, and in the DEF's wires where it has any.
set in [open $root/flow/setup.tcl r]
set setup [read $in]
close $in
set layer_settings [expr {[regexp {set signal_layers met1-met4\n} $setup] && [regexp {set clock_layers met[1-4]-met4\n} $setup]}]
set in [open $root/flow/route.tcl r]
set route [read $in]
close $in
set layer_settings [expr {$layer_settings && [regexp -- {-top_routing_layer met4} $route]}]
set in [open $def r]
set text [read $in]
close $in
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
set nets_text [expr {$first < 0 ? "" : [string range $text $first $last]}]
unset text
set high_wires [llength [regexp -all -inline {(?:ROUTED|NEW) met5 } $nets_text]]
set wired [llength [regexp -all -inline { \+ ROUTED } $nets_text]]
unset nets_text
check routing_layers [expr {$layer_settings && $high_wires == 0}] \
  "flow settings [expr {$layer_settings ? "met1 to met4" : "not met1 to met4"}], $high_wires wires above met4 in $wired routed nets"

set strap_faults {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met4 met5} && max([$box dx], [$box dy]) > 10 * $dbu} {
        lappend strap_faults "[$net getName] on $layer"
      }
    }
  }
}
check supply_layers [expr {![llength $strap_faults]}] "[llength $strap_faults] supply wires off met1, met4 and met5 [lrange [lsort -unique $strap_faults] 0 3]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
