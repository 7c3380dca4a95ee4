# Scan chains, stitched by location after the first placement

source [file join [file dirname [info script]] setup.tcl]

set chain_count 8
set band_height 50.0
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Walks back through buffers, inverters and clock gates to a port
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst anchor} {
  lassign [center $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Port buffers stand just inside the core, at their pin
proc place_at_port {inst port} {
  set pin [$port getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_cell {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [add_net $name]
    $iterm connect $net
  }
  return $net
}

# Scan flip-flops
#
# Each is told by its clock root (core_clk or cfg_clk, through the gates)
# and, for the two reset synchronizers, by a first stage whose D comes
# straight from a reset port. No chain may end on such a stage.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set root [source_port [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk cfg_clk}} {
    error "[$inst getName] is clocked from '$root'"
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  lassign [center $inst] x y
  lappend flops [list $inst $root $x $y]
  if {[source_port [[$inst findITerm D] getNet]] in {core_rst_n cfg_rst_n}} {
    lappend first_stages $inst
  }
}
puts "scan flip-flops: [llength $flops], synchronizer first stages: [llength $first_stages]"

# Order
#
# Each domain is walked in a serpentine over 50 um bands: core_clk from the
# north edge down, cfg_clk (the register file, low in the band) from the
# south up, so the one crossing is short. Cut in eight, the walk
# gives chains that differ by one at most, and only the chain at the seam
# changes domain, once.
proc serpentine {flops downward} {
  set band [expr {round($::band_height * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst root x y
    set row [expr {$y / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
set core_flops [lsearch -all -inline -index 1 $flops core_clk]
set cfg_flops [lsearch -all -inline -index 1 $flops cfg_clk]
set walk [concat [serpentine $core_flops 1] [serpentine $cfg_flops 0]]

set total [llength $walk]
set short [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$short + ($chain < $long_chains)}]
  set members [lrange $walk $start [expr {$start + $length - 1}]]
  incr start $length
  # A synchronizer first stage at the end trades places with the flop before it
  if {[lindex $members end 0] in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
}

# Stitch
#
# scan_in[k] enters through a buffer, each flop's Q feeds the next one's
# SCD, and the last Q leaves through a buffer onto scan_out[k], which the
# RTL ties low until now. Where the walk changes domain, a latch that is
# open while the launching clock is low (dlxtn) holds the bit for the
# other tree.
proc remove_if_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        remove_if_dead [$driver getInst]
      }
    }
  }
}

set chain_report {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set first [lindex $members 0 0]
  set last [lindex $members end 0]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [add_net "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set buffer [add_cell sky130_fd_sc_hd__buf_4 scan_in_${chain}_input]
  set net [add_net scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  place_at_port $buffer $port

  set previous ""
  foreach member $members {
    lassign $member inst root
    if {$previous ne "" && $root ne [lindex $previous 1]} {
      set launch [lindex $previous 0]
      set latch [add_cell sky130_fd_sc_hd__dlxtn_1 scan_lockup_$chain]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set net [add_net scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      place_near $latch $launch
      incr lockups
    }
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [output_net [$inst findITerm Q] [$inst getName]_scan_q]
    set previous $member
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set tie ""
  if {$port_net eq "NULL"} {
    set port_net [add_net "scan_out\[$chain\]"]
    $port connect $port_net
  } else {
    set old_driver [driver_of $port_net]
    if {$old_driver ne ""} {
      set tie [$old_driver getInst]
      $old_driver disconnect
    }
  }
  set buffer [add_cell sky130_fd_sc_hd__buf_4 scan_out_${chain}_output]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  place_at_port $buffer $port
  if {$tie ne ""} {
    remove_if_dead $tie
  }

  set domains [lsort -unique [lmap member $members { lindex $member 1 }]]
  lappend chain_report [format "chain %d: %5d flip-flops, %-16s first %s, last %s" \
    $chain [llength $members] [join $domains +] [$first getName] [$last getName]]
}

# scan_en tree
#
# The enable reaches every scan flip-flop and clock gate. Whatever buffers
# and inverters the first placement's repair hung on it are taken out, and
# the loads are grouped in 150 um bins, at most 24 to a buf_4, those
# buffers in 600 um bins, at most 16 to a buf_8, all under one buf_8 at
# the port.
proc unbuffered_loads {net inverted} {
  set found {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv)_\d+$} $master -> kind]} {
      lappend found [list $load $inverted]
      continue
    }
    set invert [string match *inv* $kind]
    set output [$inst findITerm [expr {$invert ? "Y" : "X"}]]
    set next [$output getNet]
    if {$next ne "NULL"} {
      lappend found {*}[unbuffered_loads $next [expr {$inverted ^ $invert}]]
      $output disconnect
      odb::dbNet_destroy $next
    }
    odb::dbInst_destroy $inst
  }
  return $found
}

proc buffer_groups {net loads bin most master prefix} {
  set size [expr {round($bin * $::dbu)}]
  set bins {}
  foreach load $loads {
    lassign [center [$load getInst]] x y
    dict lappend bins [list [expr {$x / $size}] [expr {$y / $size}]] [list $x $y $load]
  }
  set made {}
  set index 0
  dict for {key members} $bins {
    set members [lsort -integer -index 0 $members]
    set groups [expr {([llength $members] + $most - 1) / $most}]
    set per [expr {([llength $members] + $groups - 1) / $groups}]
    for {set from 0} {$from < [llength $members]} {incr from $per} {
      set group [lrange $members $from [expr {$from + $per - 1}]]
      set name ${prefix}_$index
      incr index
      set buffer [add_cell $master $name]
      set branch [add_net ${name}_out]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y load
        $load disconnect
        $load connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend made $buffer
    }
  }
  return $made
}

set port [$block findBTerm scan_en]
set port_net [$port getNet]
set loads [unbuffered_loads $port_net 0]
set trunk [add_net scan_en_buffered]
set root [add_cell sky130_fd_sc_hd__buf_8 scan_en_input]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
place_at_port $root $port
set inverted [lsearch -all -inline -index 1 $loads 1]
foreach load $loads {
  lassign $load iterm
  $iterm disconnect
  $iterm connect $trunk
}
if {[llength $inverted]} {
  set inverter [add_cell sky130_fd_sc_hd__inv_2 scan_en_inverted]
  set inverted_net [add_net scan_en_n]
  [$inverter findITerm A] connect $trunk
  [$inverter findITerm Y] connect $inverted_net
  foreach load $inverted {
    lassign $load iterm
    $iterm disconnect
    $iterm connect $inverted_net
  }
  place_near $inverter $root
}
set leaves [buffer_groups $trunk [loads_of $trunk] 150.0 24 sky130_fd_sc_hd__buf_4 scan_en_leaf]
set branches [buffer_groups $trunk [loads_of $trunk] 600.0 16 sky130_fd_sc_hd__buf_8 scan_en_branch]
puts "scan_en tree: [llength $leaves] leaf buffers under [llength $branches] branch buffers"

# Check and report
set open 0
foreach member $flops {
  if {[[[lindex $member 0] findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open scan flip-flops have no scan input"
}
puts [join $chain_report \n]
puts "lockup latches: $lockups"
check_endpoints 6_scan_stitch

set out [open $pnr_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach member [lindex $chains $chain] {
    puts $out "$chain [[lindex $member 0] getName] [lindex $member 1]"
  }
}
close $out

save_stage 6_scan_stitch
