# Clock nets of a placed tree: driver, class, level and estimated load

if {![info exists block]} {
  set clock_tree_built 1
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
  estimate_parasitics -placement
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tree cells and clock gates drive a clock net
proc child_net {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "CORE"} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      return [$output getNet]
    }
  }
  return ""
}

# Walk from each clock port
set rows {}
set sinks_below {}
proc walk {net clock level inverted} {
  set children {}
  set registers 0
  set macros 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set child [child_net $iterm]
    if {$child ne ""} {
      set master [[[$iterm getInst] getMaster] getName]
      if {$inverted && [string match *lclkp* $master]} {
        error "clock gate [[$iterm getInst] getName] takes the clock inverted"
      }
      set flip [string match *inv* $master]
      lappend children [list $child [expr {$inverted ^ $flip}]]
    } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr macros
    } else {
      incr registers
    }
  }
  set below [expr {$registers + $macros}]
  foreach child $children {
    incr below [walk {*}[lindex $child 0] $clock [expr {$level + 1}] [lindex $child 1]]
  }
  lappend ::rows [list $net $clock $level [llength $children] $registers $macros $below $inverted]
  return $below
}

set totals {}
foreach clock {core_clk cfg_clk} {
  dict set totals $clock [walk [[$block findBTerm $clock] getNet] $clock 0 0]
}

# Classes
#
# A net is trunk while it carries at least a tenth of its clock's sinks,
# a leaf where it reaches registers, an SRAM leaf where it reaches a macro
# clock pin, and a branch otherwise.
set out [open $::env(TREE_NETS) w]
puts $out "net\tclock\tlevel\tclass\tdriver\tcell\testimate_pf\tbuffers\tregisters\tmacros\tsinks_below\tinverted"
foreach row $rows {
  lassign $row net clock level buffers registers macros below inverted
  set driver [driver_of $net]
  if {$driver eq ""} {
    set label $clock
    set cell port
  } else {
    set label "[[$driver getInst] getName].[[$driver getMTerm] getName]"
    set cell [[[$driver getInst] getMaster] getName]
  }
  if {$macros > 0} {
    set class sram_leaf
  } elseif {$registers > 0} {
    set class leaf
  } elseif {$below >= 0.1 * [dict get $totals $clock]} {
    set class trunk
  } else {
    set class branch
  }
  set capacitance [get_property [get_nets [$net getName]] capacitance]
  puts $out [join [list [$net getName] $clock $level $class $label $cell $capacitance $buffers $registers \
    $macros $below $inverted] \t]
}
close $out
puts "tree nets: [llength $rows] clock nets written"
