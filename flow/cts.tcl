# Clock trees for core_clk and cfg_clk

source [file join [file dirname [info script]] setup.tcl]

unset_dont_use $clock_only_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# SRAM clock pins
#
# The macros register their inputs on the rising edge and give read data
# about 0.4 ns after the falling edge, into a register beside them. They
# should see the clock when their own pin and capture registers do, not
# earlier on a macro branch of their own, so they are taken off the tree
# while it is built and hung afterwards on the nearest leaf net that clocks
# their wrapper's registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# The tree builder picks its buffers and inverters from the qualified
# libraries, the drive-16 clock cells included. At the slow corner that
# gave 3.3 ns of insertion, against 5.5 ns with clkbuf_4 and clkbuf_8 only.
clock_tree_synthesis

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sram_leaves {}
foreach iterm $sram_clocks {
  set macro [$iterm getInst]
  regsub {u_sram$} [$macro getName] "" wrapper
  lassign [center [$iterm getBBox]] px py
  set best ""
  foreach inst [$block getInsts] {
    if {[string first $wrapper [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [center [[$driver getInst] getBBox]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf clock for [$macro getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [lindex $best 1]
  lappend sram_leaves [[lindex $best 1] getName]
}

# Constraints with the tree
#
# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again before any timing repair.
set clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Leaves with an SRAM
#
# A leaf buffer is sized for its registers alone. The SRAM pin and its wire
# came on top, up to twice the load, and the capture registers beside the
# macro then saw 170 ps at the typical corner, against 150 allowed and
# 110 elsewhere in the tree. Each such buffer is sized up within its own
# family until its registers are no slower than the worst register clock
# pin on the other leaves, which also keeps its delay near the one that the
# tree was balanced with.
proc register_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] ref_name] ne $::sram} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set sram_leaves [lsort -unique $sram_leaves]
set tree_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_full_name [get_nets -of_objects $pin]] ni $sram_leaves} {
    set tree_slew [expr {max($tree_slew, [get_property $pin slew_max])}]
  }
}
foreach leaf $sram_leaves {
  set driver ""
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set before [register_slew $leaf]
  set master [[$driver getMaster] getName]
  if {$before > $tree_slew} {
    # Larger cells of the same logic: the driver's own family first, then
    # the clock buffers or clock inverters, where a family such as
    # clkinvlp ends at a drive of 4
    set kind [expr {[string match *inv* $master] ? "clkinv" : "clkbuf"}]
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set larger {}
    foreach cell [get_lib_cells [list */[regsub {_\d+$} $master _]* */sky130_fd_sc_hd__${kind}_*]] {
      set name [get_name $cell]
      if {[regexp {lp_|lpflow} $name] && ![string match [regsub {_\d+$} $master _]* $name]} continue
      if {[get_property $cell area] > $area} {
        lappend larger [list [get_property $cell area] $name]
      }
    }
    foreach candidate [lsort -real -index 0 -unique $larger] {
      replace_cell [$driver getName] [lindex $candidate 1]
      if {[register_slew $leaf] <= $tree_slew} break
    }
  }
  puts [format "SRAM leaf %s: %s to %s, slew %.3f to %.3f ns (tree %.3f)" $leaf $master \
    [[$driver getMaster] getName] $before [register_slew $leaf] $tree_slew]
}

# Balance between the clocks
#
# core_clk and cfg_clk are synchronous and register values cross between
# them directly, but the trees are built one at a time and cfg_clk, with a
# tenth of the sinks, comes out about 1.5 ns earlier at the slow corner.
# Every crossing would then need hold padding, so the earlier tree gets a
# chain of buffers at its root until the mean arrivals agree.
proc delay_root {clock} {
  set port [$::block findBTerm $clock]
  set location [list [ord::dbu_to_microns [[$port getBBox] xMin]] [ord::dbu_to_microns [[$::block getCoreArea] yMin]]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [[$port getNet] getName] \
    -buffer_name ${clock}_delay -net_name ${clock}_delay -location $location
  estimate_parasitics -placement
}
set latency [dict create core_clk [mean_clock_arrival core_clk slow] cfg_clk [mean_clock_arrival cfg_clk slow]]
set early [expr {[dict get $latency cfg_clk] < [dict get $latency core_clk] ? "cfg_clk" : "core_clk"}]
set late [expr {$early eq "cfg_clk" ? "core_clk" : "cfg_clk"}]
set step 0.0
for {set count 0} {$count < 40} {incr count} {
  set gap [expr {[dict get $latency $late] - [dict get $latency $early]}]
  if {$gap < max(0.05, $step / 2)} break
  delay_root $early
  set before [dict get $latency $early]
  dict set latency $early [mean_clock_arrival $early slow]
  set step [expr {[dict get $latency $early] - $before}]
  if {$step <= 0} break
}
puts [format "mean clock arrival at the slow corner: core_clk %.3f ns, cfg_clk %.3f ns" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]
set_dont_use $clock_only_cells
report_clock_skew

# Repair
#
# Hold is padded by 0.1 ns at either corner, so that routing and
# extraction leave it met.
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

save_stage 8_cts
