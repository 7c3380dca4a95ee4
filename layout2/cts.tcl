# Clock trees for core_clk and cfg_clk, within the EM budget

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set_placement_padding -masters $tie_cell -left 1 -right 1

# EM budget
#
# Each cell's largest switched load at 80% of a single via cut, from the
# fast Liberty (see "Clock tree" in the specification)
set budget {}
set in [open $::env(EM_BUDGET) r]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || [string match cell* $line]} continue
  lassign [split $line \t] cell pin clock_pf signal_pf
  dict set budget $cell [list $clock_pf $signal_pf]
}
close $in

# SRAM clock pins
#
# The macros register their inputs on the rising edge and give read data
# about 0.4 ns after the falling edge, into a register beside them. They
# should see the clock when their own pin and capture registers do, not
# earlier on a macro branch of their own, so they are taken off the tree
# while it is built. Each pin then gets a leaf buffer of its own beside it,
# fed from the net that feeds the nearest leaf of its wrapper's registers,
# so that no register leaf carries a macro pin and its wire on top of its
# load. The two pins of a macro stand some 690 um apart.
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

# Tree
#
# Buffers only, and no drive-16 cell, since those allow the least charge
# (see "Clock tree"). The load limit of 0.10 of each cell's slow Liberty
# limit gives clkbuf_8 59 fF and clkbuf_4 33 fF of the builder's estimate,
# which prices wire at 0.148 to 0.215 fF/um against 0.2225 switched. The
# load limit, not the distance, then sets the spacing of the trunk's
# buffers, about 270 um.
set tree_cells [list sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8]
clock_tree_synthesis -buf_list $tree_cells -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -sink_clustering_size 12 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 400 -sink_buffer_max_cap_derate 0.10 -apply_ndr none

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM leaves
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
foreach iterm $sram_clocks {
  set macro [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  regsub {u_sram$} [$macro getName] "" wrapper
  lassign [center [$iterm getBBox]] px py
  set best ""
  foreach inst [$block getInsts] {
    if {[string first $wrapper [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      lassign [center [[$driver getInst] getBBox]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$input getNet]]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf clock for [$macro getName]/$pin"
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]_$pin
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$px - [$leaf_master getWidth] / 2}] [expr {$py - [$leaf_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "SRAM leaf [$macro getName]/$pin: clkbuf_4 fed from [[lindex $best 1] getName]"
}
global_connect
detailed_placement

# Constraints with the tree
#
# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again before any timing repair.
set clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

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
report_clock_skew

# Charge against the budget
#
# The estimate prices wire at 0.148 to 0.215 fF/um, and the switched charge
# reads 0.2225 with twice the coupling, so the estimate is taken 1.5 times
# over, pins included. The routed layout's check decides.
set worst {0.0 ""}
set over 0
foreach iterm_net [get_nets -hierarchical *] {
  set db_net [$block findNet [get_full_name $iterm_net]]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
  set driver [lindex [get_pins -quiet -of_objects $iterm_net -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  if {![dict exists $budget $cell]} continue
  set switched [expr {1.5 * [get_property $iterm_net capacitance]}]
  set use [expr {$switched / [lindex [dict get $budget $cell] 0]}]
  if {$use > [lindex $worst 0]} {
    set worst [list $use "[get_full_name $iterm_net] ($cell, [format %.1f [expr {$switched * 1000}]] fF)"]
  }
  if {$use > 1.0} {
    incr over
  }
}
puts [format "clock nets against the EM budget: worst %.0f%% on %s, %d over" \
  [expr {100 * [lindex $worst 0]}] [lindex $worst 1] $over]

# Repair
#
# Hold is padded by 0.1 ns at either corner, so that routing and
# extraction leave it met. From here on, no repair picks a strong buffer.
source [file join [file dirname [file normalize [info script]]] budget.tcl]
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

save_stage 8_cts
