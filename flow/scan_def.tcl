# Scan chains of the routed block, traced from the ports, as a DEF SCANCHAINS file

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_def $::env(SCAN_DEF)
set chain_report $::env(SCAN_REPORT)
set stitch_order $::env(SCAN_ORDER)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and inverters that repair and hold fixing may have put into a
# chain, with the output pin and whether it inverts
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv)_\d+$} $master -> kind]} {
    return ""
  }
  set invert [string match *inv* $kind]
  list [$inst findITerm [expr {$invert ? "Y" : "X"}]] $invert
}

# Clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# Next element on a scan net
#
# The net and every buffer or inverter below it are searched for the scan
# input of a flip-flop, the D pin of a lockup latch or a scan_out port.
# Functional loads of the same nets are passed over. Returns a list of
# {kind object inversions}, the inversions counted from the net.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      lappend found [list latch $inst $inversions]
    } elseif {[set through [repeater $inst]] ne ""} {
      lassign $through output invert
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inversions + $invert}]]
      }
    }
  }
  return $found
}

proc location {inst} {
  set box [$inst getBBox]
  format "%.2f %.2f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

# Scan flip-flops and lockup latches of the design
set scan_flops {}
set lockups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend lockups [$inst getName]
  }
}

# Chains, one for each scan_in and scan_out pair
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set output_count 0
while {[$block findBTerm "scan_out\[$output_count\]"] ne "NULL"} {
  incr output_count
}
if {$chain_count == 0 || $output_count != $chain_count} {
  error "$chain_count scan_in ports against $output_count scan_out ports"
}

# Trace
#
# Each chain is an ordered list of {instance in out clock}; it must reach
# its own scan_out port with every flip-flop taken once.
set chains {}
set inverting_links {}
set seen {}
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set inverting 0
  set stop ""
  while {$stop eq ""} {
    set where [expr {[llength $members] ? "after [lindex $members end 0]" : "at scan_in\[$chain\]"}]
    if {$net eq "NULL"} {
      lappend faults "chain $chain is open $where"
      break
    }
    set next [scan_loads $net 0]
    if {[llength $next] == 0} {
      lappend faults "chain $chain stops $where, short of scan_out\[$chain\]"
      break
    }
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks $where into [llength $next] scan inputs"
      break
    }
    lassign [lindex $next 0] kind object inversions
    incr inverting [expr {$inversions % 2}]
    switch $kind {
      port {
        set stop [$object getName]
      }
      flop {
        set name [$object getName]
        if {[dict exists $seen $name]} {
          lappend faults "chain $chain reaches $name again, which is on chain [dict get $seen $name]"
          break
        }
        dict set seen $name $chain
        lappend members [list $name SCD Q [dict get $scan_flops $name]]
        set net [[$object findITerm Q] getNet]
      }
      latch {
        set name [$object getName]
        dict set seen $name $chain
        lappend members [list $name D Q [clock_root [[$object findITerm GATE_N] getNet]]]
        set net [[$object findITerm Q] getNet]
      }
    }
  }
  if {$stop ne "" && $stop ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $stop"
  }
  lappend chains $members
  lappend inverting_links $inverting
}

# Cover
set missed {}
dict for {name clock} $scan_flops {
  if {![dict exists $seen $name]} {
    lappend missed $name
  }
}
if {[llength $missed]} {
  lappend faults "[llength $missed] of [dict size $scan_flops] scan flip-flops are on no chain: [join [lrange $missed 0 9] {, }]"
}
foreach name $lockups {
  if {![dict exists $seen $name]} {
    lappend faults "lockup latch $name is on no chain"
  }
}
if {[llength $faults]} {
  error "scan chains: [join $faults "\n  "]"
}

# The stitch's own order must be the one traced, since the shift check
# takes its lengths from it
set in [open $stitch_order r]
set stitched {}
foreach line [split [string trim [read $in]] \n] {
  # Names keep their backslashes, so the line is not read as a Tcl list
  if {![regexp {^(\d+)\s+(\S+)\s+\S+$} $line -> chain name]} {
    error "$stitch_order: cannot read '$line'"
  }
  dict lappend stitched $chain $name
}
close $in
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set traced [lmap member [lindex $chains $chain] {
    if {[string match scan_lockup_* [lindex $member 0]]} continue
    lindex $member 0
  }]
  if {![dict exists $stitched $chain] || [dict get $stitched $chain] ne $traced} {
    error "chain $chain as traced differs from the order in $stitch_order"
  }
}

# Scan DEF
#
# The chains are stitched and routed, so each is one ORDERED list in a
# partition of its own. A lockup latch holds no bit of the shift and is
# given BITS 0. The partition is optional in DEF, but OpenROAD's reader
# fails on a chain without one.
set out [open $scan_def w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN [$block getName] ;"
puts $out ""
puts $out "SCANCHAINS $chain_count ;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $out "- chain_$chain"
  puts $out "  + PARTITION chain_$chain"
  puts $out "  + START PIN scan_in\[$chain\]"
  puts $out "  + ORDERED"
  foreach member [lindex $chains $chain] {
    lassign $member name in out_pin
    set bits [expr {[string match scan_lockup_* $name] ? " ( BITS 0 )" : ""}]
    puts $out "    $name ( IN $in ) ( OUT $out_pin )$bits"
  }
  puts $out "  + STOP PIN scan_out\[$chain\] ;"
}
puts $out "END SCANCHAINS"
puts $out ""
puts $out "END DESIGN"
close $out

# Chain report
#
# Bits count from 1 at scan_in. An inverting link is a stretch between two
# chain elements that holds an odd number of inverters.
set out [open $chain_report w]
puts $out [format "%-6s %-7s %-12s %-13s %-17s %-16s %s" \
  chain length start stop clocks "inverting links" "lockup latches"]
set lockup_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set bit 0
  set latches {}
  set previous ""
  foreach member $members {
    lassign $member name in out_pin clock
    if {![string match scan_lockup_* $name]} {
      incr bit
      set previous $member
      continue
    }
    set following [lindex $members [expr {[lsearch -exact -index 0 $members $name] + 1}]]
    lappend latches "$name after bit $bit"
    lappend lockup_lines "$name: gate on $clock low, at ([location [$block findInst $name]]) um,\
      between bit $bit ([lindex $previous 0], [lindex $previous 3])\
      and bit [expr {$bit + 1}] ([lindex $following 0], [lindex $following 3])"
  }
  set clocks {}
  foreach member $members {
    lassign $member name in out_pin clock
    if {![string match scan_lockup_* $name] && $clock ni $clocks} {
      lappend clocks $clock
    }
  }
  puts $out [format "%-6d %-7d %-12s %-13s %-17s %-16d %s" $chain $bit "scan_in\[$chain\]" \
    "scan_out\[$chain\]" [join $clocks ,] [lindex $inverting_links $chain] \
    [expr {[llength $latches] ? [join $latches {, }] : "none"}]]
}
puts $out ""
puts $out [expr {[llength $lockup_lines] ? [join $lockup_lines \n] : "No lockup latches."}]
close $out

puts "scan chains: $chain_count, [dict size $scan_flops] flip-flops, [llength $lockups] lockup latches, all traced"
