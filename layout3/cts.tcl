# Releases 3.0 and 3.1: clock trees for core_clk and cfg_clk, on drivers planned with three cuts

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set_placement_padding -masters $tie_cell -left 1 -right 1

proc read_table {path} {
  set in [open $path r]
  set header {}
  set rows {}
  while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $in
  return $rows
}

# Cut budget and calibration
set budget {}
foreach row [read_table $::env(CUT_BUDGET)] {
  dict set budget [dict get $row cell] $row
}
set ratio {}
foreach row [read_table $::env(CALIBRATION)] {
  dict set ratio [dict get $row class] [dict get $row p95]
}

proc gate_of {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  error "no clock root behind [$net getName]"
}

# Registers above the north row
#
# The north row's port 1 capture and request registers stand beside their
# pins at the top edge, 3.4 mm of Manhattan distance from the clock port,
# where 99% of the registers lie within 2.6 mm. Balanced with the rest,
# they set every register's insertion delay (4.29 ns mean at the slow
# corner, against 3.91 ns without them). So they are taken off while the
# tree is built and hung on a branch of their own afterwards, which
# leaves them later than the rest. They take SRAM read data and feed the
# macro's request pins, and the paths into and out of them keep more
# than 1 ns of setup.
#
# Far registers
#
# With FAR_REGISTER_SHARE set, every register beyond the distance from
# core_clk's port within which that share of the registers lie is taken
# off too, and joins its group's tree of its own below. The tree builder
# balances every register to its latest branch, and which branch that is
# follows the placement: release 3.1's placement holds 500 registers
# beyond 2.3 mm, against release 3.0's 403 (408 of u_output against 297,
# by the m_axis pins), and its main tree came out 0.21 ns later than
# release 3.0's (run r44). Without the registers beyond 2.3 mm the tree
# builder reached the rest of release 3.1 by 3.92 ns, and without those
# beyond 2.2 mm by 3.75 ns, against 4.11 ns with all.
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
  }
}
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
proc port_distance {inst} {
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $::port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $::port_y)}
}
set far_share [setting FAR_REGISTER_SHARE ""]
set far_reach ""
if {$far_share ne ""} {
  set distances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend distances [port_distance $inst]
    }
  }
  set distances [lsort -integer $distances]
  set far_reach [lindex $distances [expr {int($far_share * [llength $distances])}]]
  puts [format "far registers: %.0f%% of the %d registers lie within %.0f um of core_clk's port" \
    [expr {100 * $far_share}] [llength $distances] [expr {$far_reach / double([$block getDbUnitsPerMicron])}]]
}
proc far_register {inst} {
  expr {$::far_reach ne "" && [port_distance $inst] > $::far_reach}
}
set north_registers {}
set far_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set north [expr {[lindex [$inst getLocation] 1] >= $north_top}]
  if {!$north && ![far_register $inst]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {!$north} {
    incr far_count
  }
  regsub {\.[^.]*$} [$inst getName] "" group
  dict lappend north_registers [list $group [gate_of [$clock getNet]]] $clock
  $clock disconnect
}
puts "north registers taken off the tree: [llength [concat {*}[dict values $north_registers]]] in [dict size $north_registers] groups, $far_count of them for their distance"

# SRAM clock pins
#
# Taken off while the tree is built, and given a clkbuf_4 leaf each beside
# the pin afterwards, as in release 2.0.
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
# The session reads a Liberty copy in which each tree cell's output limit
# is its planned load at three cuts over the calibration, so the builder's
# own limit, at a share of one, is the plan (clkbuf_16 96 fF, clkinv_8
# 134 fF estimated). Every tree cell keeps a free site on either side, so
# that the routes of its neighbours stay clear of the driver's via arrays.
set tree_cells [lmap cell [setting CTS_CELLS {clkinv_4 clkinv_8 clkbuf_4 clkbuf_8 clkbuf_16}] { string cat sky130_fd_sc_hd__ $cell }]
set_placement_padding -masters $tree_cells -left 1 -right 1
unset_dont_use $clock_only_cells
clock_tree_synthesis -buf_list $tree_cells -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size [setting CTS_CLUSTER_SIZE 64] -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER 300] \
  -sink_buffer_max_cap_derate 1.0 -max_sink_slew 0.25 -apply_ndr none
set_dont_use $clock_only_cells

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM leaves
#
# A leaf inverter's input is the inverted clock, so a macro that taps the
# net ahead of one takes an inverter too. Each macro pin taps the net ahead
# of the nearest leaf driver of its wrapper's clock domain. Taken among
# the wrapper's own leaves alone, as in release 2.1, lb3's clk1 tapped a
# clkbuf_16's net 450 um away and put it at 168% of its plan. The south
# strip holds few registers, so a pin may still find its nearest leaf
# 300 um away: there the new cell, of drive 8, stands beside that leaf and
# drives the long wire itself, so the tapped net keeps its planned load.
#
# Without far registers the leaves are made before the north trees, as in
# release 3.0. With them, a wrapper's own registers can all lie on a north
# tree, and the main tree's nearest leaf of its domain far from the macro
# (lb2's clk1 tapped one at 125% of its plan, run r44): the leaves are then
# made after the north trees, whose leaves they may tap too.
proc sram_leaves {} {
  uplevel #0 {
  set leaf_drivers {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      dict lappend leaf_drivers [gate_of $net] [list [$driver getInst] [$input getNet]]
    }
  }

  set tap_masters [dict create 0 [$db findMaster sky130_fd_sc_hd__clkbuf_4] 1 [$db findMaster sky130_fd_sc_hd__clkinv_4]]
  set far_masters [dict create 0 [$db findMaster sky130_fd_sc_hd__clkbuf_8] 1 [$db findMaster sky130_fd_sc_hd__clkinv_8]]
  set far_leaf [expr {150 * [$block getDbUnitsPerMicron]}]

  # Whether a tree net keeps its driver's planned load with one more input,
  # at the largest calibration of any class. With far registers, a tap that
  # stands at the pin also counts its wire from the leaf at the clock
  # layer's capacitance: lb0's clk0 and lb1's clk1 put north tree nets at
  # 108% and 100% of their plans without it (run r44).
  set tap_wire_pf 0.0
  if {[setting FAR_REGISTER_SHARE ""] ne ""} {
    set rc [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl r]
    set rules [read $rc]
    close $rc
    if {![regexp -line {^set_wire_rc -clock -layer (\S+)} $rules -> clock_layer]
        || ![regexp -line "^set_layer_rc -layer $clock_layer -capacitance (\\S+)" $rules -> tap_wire_pf]} {
      error "no clock layer capacitance in the platform's RC rules"
    }
  }
  proc has_room {net masters inverted {wire_um 0}} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![dict exists $::budget $driver]} {
      return 1
    }
    set input [get_property [lindex [get_lib_pins */[[dict get $masters $inverted] getName]/A] 0] capacitance]
    set wire [expr {$wire_um * $::tap_wire_pf}]
    set switched [expr {1000 * ([get_property [get_nets [$net getName]] capacitance] + $input + $wire) * $::largest_ratio}]
    set row [dict get $::budget $driver]
    expr {$switched <= min([dict get $row load_3], [dict get $row load_stack])}
  }
  set largest_ratio [tcl::mathfunc::max {*}[dict values $ratio]]
  foreach iterm $sram_clocks {
    set macro [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    regsub {u_sram$} [$macro getName] "" wrapper
    lassign [center [$iterm getBBox]] px py
    set domain ""
    foreach inst [$block getInsts] {
      if {[string first $wrapper [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} continue
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
      set domain [gate_of $leaf]
      break
    }
    if {$domain eq "" || ![dict exists $leaf_drivers $domain]} {
      error "no clock domain for [$macro getName]/$pin"
    }
    estimate_parasitics -placement
    set best ""
    foreach candidate [dict get $leaf_drivers $domain] {
      lassign $candidate driver input_net
      lassign [center [$driver getBBox]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      set inverted [string match *clkinv* [[$driver getMaster] getName]]
      set tap_um [expr {$distance > $far_leaf ? 0 : $distance / double([$block getDbUnitsPerMicron])}]
      if {![has_room $input_net [expr {$distance > $far_leaf ? $far_masters : $tap_masters}] $inverted $tap_um]} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $input_net $inverted $x $y]
      }
    }
    if {$best eq ""} {
      error "no tree net with room for [$macro getName]/$pin"
    }
    set far [expr {[lindex $best 0] > $far_leaf}]
    set leaf_master [dict get [expr {$far ? $far_masters : $tap_masters}] [lindex $best 2]]
    set output [expr {[lindex $best 2] ? "Y" : "X"}]
    set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]_$pin
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm $output] connect $net
    $iterm connect $net
    if {$far} {
      lassign [lrange $best 3 4] px py
    }
    $buffer setLocation [expr {$px - [$leaf_master getWidth] / 2}] [expr {$py - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM leaf %s/%s: %s fed from %s, %.0f um away" [$macro getName] $pin [$leaf_master getName] \
      [[lindex $best 1] getName] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  }
  }
}
if {[setting FAR_REGISTER_SHARE ""] eq ""} {
  sram_leaves
}

# North trees
#
# Each group's registers get a tree of their own, built by the tree
# builder on a net that a clkbuf_4 beside their clock gate drives from the
# gate's output. These trees start at the gate's time and reach the top
# edge sooner than the main tree's balanced branches would, and the
# balance below delays each to the main tree's mean.
set north_nets {}
set root_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set index 0
dict for {key clocks} $north_registers {
  lassign $key group domain
  set gate [$block findInst $domain]
  if {$gate eq "NULL"} {
    error "the registers of $group have no clock gate"
  }
  lassign [center [$gate getBBox]] gx gy
  set root [odb::dbInst_create $block $root_master clkbuf_north_$index]
  set net [odb::dbNet_create $block clknet_north_$index]
  $net setSigType CLOCK
  [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$root findITerm X] connect $net
  $root setLocation $gx $gy
  $root setPlacementStatus PLACED
  foreach iterm $clocks {
    $iterm connect $net
  }
  dict set north_nets [$net getName] $clocks
  incr index
}
detailed_placement
unset_dont_use $clock_only_cells
clock_tree_synthesis -clk_nets [dict keys $north_nets] -buf_list $tree_cells -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size [setting CTS_CLUSTER_SIZE 64] -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER 300] \
  -sink_buffer_max_cap_derate 1.0 -max_sink_slew 0.25 -apply_ndr none
set_dont_use $clock_only_cells
if {[setting FAR_REGISTER_SHARE ""] ne ""} {
  sram_leaves
}

global_connect
detailed_placement

set clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Balance between the clocks
#
# cfg_clk has a tenth of the sinks and comes out earlier, so its root gets
# a chain of buffers until the mean arrivals at the slow corner agree.
proc delay_root {clock} {
  set port [$::block findBTerm $clock]
  set location [list [ord::dbu_to_microns [[$port getBBox] xMin]] [ord::dbu_to_microns [[$::block getCoreArea] yMin]]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [[$port getNet] getName] \
    -buffer_name ${clock}_delay -net_name ${clock}_delay -location $location
  estimate_parasitics -placement
}
#
# With BALANCE_NEAREST set, a chain ends where the means lie nearest: a
# buffer that leaves the gap wider than it found it is taken out again.
# A clkbuf_8 at the port moved cfg_clk's mean by about 0.17 ns in release
# 3.1, far more than the 50 ps that the clocks may lie apart, so each
# buffer of the chain then becomes a clkbuf_4 or a clkbuf_16 where that
# narrows the gap. Each step is legalized before it is measured, since
# legalizing the stacked chain moved cfg_clk by 29 ps (run r44).
set nearest [setting BALANCE_NEAREST 0]
proc take_back {net_name} {
  # insert_buffer puts a buffer on a port's net at its loads, and on any
  # other net at its driver. A buffer at a port's loads is removed by
  # remove_buffers, which keeps the port's net; one at a driver is taken
  # out by hand, so that the net keeps its name.
  set net [$::block findNet $net_name]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] && [llength $loads] == 1 && [string match *_delay* [[lindex $loads 0] getName]]} {
    remove_buffers [get_cells [[lindex $loads 0] getName]]
  } elseif {$driver ne "" && [string match *_delay* [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set source ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || [llength [$input getITerms]] != 2} {
      error "the delay buffer [$buffer getName] on $net_name has no single driver"
    }
    $source disconnect
    odb::dbInst_destroy $buffer
    $source connect $net
    odb::dbNet_destroy $input
  } else {
    error "no delay buffer to take back on $net_name"
  }
  estimate_parasitics -placement
}
set latency [dict create core_clk [mean_clock_arrival core_clk slow] cfg_clk [mean_clock_arrival cfg_clk slow]]
set early [expr {[dict get $latency cfg_clk] < [dict get $latency core_clk] ? "cfg_clk" : "core_clk"}]
set late [expr {$early eq "cfg_clk" ? "core_clk" : "cfg_clk"}]
set step 0.0
if {!$nearest} {
  for {set count 0} {$count < 40} {incr count} {
    set gap [expr {[dict get $latency $late] - [dict get $latency $early]}]
    if {$gap < max(0.05, $step / 2)} break
    delay_root $early
    set before [dict get $latency $early]
    dict set latency $early [mean_clock_arrival $early slow]
    set step [expr {[dict get $latency $early] - $before}]
    if {$step <= 0} break
  }
} else {
  proc legal_gap {} {
    detailed_placement
    estimate_parasitics -placement
    expr {[mean_clock_arrival $::late slow] - [mean_clock_arrival $::early slow]}
  }
  set gap [legal_gap]
  for {set count 0} {$count < 40 && $gap > 0} {incr count} {
    delay_root $early
    set next [legal_gap]
    if {abs($next) > abs($gap)} {
      take_back [[[$block findBTerm $early] getNet] getName]
      set gap [legal_gap]
      break
    }
    set gap $next
  }
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match ${early}_delay* [$inst getName]]} {
      lappend chain $inst
    }
  }
  foreach inst $chain {
    if {abs($gap) <= 0.01} break
    set original [$inst getMaster]
    set best [list $original $gap]
    foreach cell {clkbuf_4 clkbuf_16} {
      $inst swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
      set trial [legal_gap]
      if {abs($trial) < abs([lindex $best 1])} {
        set best [list [$inst getMaster] $trial]
      }
    }
    $inst swapMaster [lindex $best 0]
    set gap [legal_gap]
  }
  dict set latency core_clk [mean_clock_arrival core_clk slow]
  dict set latency cfg_clk [mean_clock_arrival cfg_clk slow]
}
puts [format "balance between the clocks: %s delayed by %d buffers, means core_clk %.3f ns, cfg_clk %.3f ns" \
  $early $count [dict get $latency core_clk] [dict get $latency cfg_clk]]
detailed_placement
estimate_parasitics -placement
puts [format "after legalizing: core_clk %.3f ns, cfg_clk %.3f ns" [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]
# North trees against the main tree
#
# A north tree's root net gets a chain of clkbuf_8 until its registers' mean
# arrival at the slow corner comes within half a step of core_clk's mean.
# With BALANCE_NEAREST set, a clkbuf_8 that leaves the mean further from
# core_clk's than it found it is taken out again, and a clkbuf_4 and a
# clkbuf_16 are each tried in its place; the one that brings the mean
# nearest is kept, if any brings it nearer.
proc mean_arrival {clocks} {
  set sum 0.0
  foreach iterm $clocks {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
  }
  expr {$sum / [llength $clocks]}
}
set target [mean_clock_arrival core_clk slow]
dict for {name clocks} $north_nets {
  set step 0.0
  for {set count 0} {$count < 20} {incr count} {
    set arrival [mean_arrival $clocks]
    if {$target - $arrival < max(0.05, $step / 2)} break
    set root ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
    lassign [center [$root getBBox]] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $name -buffer_name ${name}_delay -net_name ${name}_delay \
      -location $location
    estimate_parasitics -placement
    set step [expr {[mean_arrival $clocks] - $arrival}]
    if {$nearest && abs($target - [mean_arrival $clocks]) > abs($target - $arrival)} {
      take_back $name
      set best ""
      foreach cell {clkbuf_4 clkbuf_16} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -net $name -buffer_name ${name}_delay -net_name ${name}_delay \
          -location $location
        estimate_parasitics -placement
        set trial [expr {abs($target - [mean_arrival $clocks])}]
        take_back $name
        if {$trial < abs($target - $arrival) && ($best eq "" || $trial < [lindex $best 1])} {
          set best [list $cell $trial]
        }
      }
      if {$best ne ""} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $best 0] -net $name -buffer_name ${name}_delay \
          -net_name ${name}_delay -location $location
        estimate_parasitics -placement
      }
      break
    }
    if {$step <= 0} break
  }
  puts [format "north tree %s: %d registers, mean arrival %.3f ns against core_clk's %.3f ns, %d delay buffers" \
    $name [llength $clocks] [mean_arrival $clocks] $target $count]
}
detailed_placement
estimate_parasitics -placement

puts [format "mean clock arrival at the slow corner: core_clk %.3f ns, cfg_clk %.3f ns" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]
report_clock_skew

# Tree nets and their plan
#
# Each driver's estimated load, times its class's calibration, is held
# against the cell's planned load at its planned cuts.
set ::env(TREE_NETS) $pnr_dir/8_tree_nets.tsv
source [file join [file dirname [file normalize [info script]]] .. layout21 tree_nets.tcl]

# A driver is planned with the fewest cuts, two at least, whose load
# covers its estimate times its class's calibration. The cut stage lays
# three where the bar holds them.
set plan [open $pnr_dir/8_driver_plan.tsv w]
puts $plan "# Generated by layout21/cts.tcl: the cuts that every clock tree driver was planned with"
puts $plan "net\tdriver\tcell\tclass\testimate_ff\tswitched_ff\tplanned_ff\tuse\tcuts\trows"
set worst {0 ""}
set over 0
set drivers 0
set counts {}
foreach row [read_table $pnr_dir/8_tree_nets.tsv] {
  if {[dict get $row inverted] && [dict get $row class] in {leaf sram_leaf}} {
    error "[dict get $row net] reaches registers with the clock inverted"
  }
  set cell [dict get $row cell]
  if {![dict exists $budget $cell]} continue
  set estimate [expr {1000 * [dict get $row estimate_pf]}]
  set switched [expr {$estimate * [dict get $ratio [dict get $row class]]}]
  set stack [dict get $budget $cell load_stack]
  set rows [dict get $budget $cell cuts]
  set cuts $rows
  foreach count {2 3} {
    if {$count <= $rows && $switched <= min([dict get $budget $cell load_$count], $stack)} {
      set cuts $count
      break
    }
  }
  set planned [expr {min([dict get $budget $cell load_$cuts], $stack)}]
  set use [expr {$switched / $planned}]
  dict incr counts $cuts
  puts $plan [join [list [dict get $row net] [dict get $row driver] $cell [dict get $row class] \
    [format %.1f $estimate] [format %.1f $switched] [format %.1f $planned] [format %.3f $use] $cuts $rows] \t]
  incr drivers
  if {$use > [lindex $worst 0]} {
    set worst [list $use "[dict get $row net] ($cell, [format %.1f $switched] fF)"]
  }
  if {$use > 1.0} {
    incr over
  }
}
close $plan
puts [format "clock drivers against the cut budget: %d drivers, worst %.0f%% on %s, %d over" \
  $drivers [expr {100 * [lindex $worst 0]}] [lindex $worst 1] $over]
puts "clock drivers by planned cuts: $counts"

# Strong signal drivers left from placement
#
# Placement's timing repair put in buffers and inverters of drive 6 to 16
# before any EM limit applied. Release 2.0's deep tree gave the repair
# below reason to take most of them out; a shallow tree leaves them on
# their long wires (net4092, an inv_8, read 174% on a via cut in run
# r22). Each becomes its drive-4 twin here, and the repair below, which
# picks nothing stronger, mends the timing. The SRAM pins' own drivers
# are kept as the floorplan placed them.
set weakened 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(buf|inv)_(6|8|12|16)$} [[$inst getMaster] getName] -> kind drive]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [$inst isDoNotTouch]} continue
  $inst swapMaster [$db findMaster sky130_fd_sc_hd__${kind}_4]
  incr weakened
}
puts "signal drivers: $weakened buffers and inverters above drive 4 made drive 4"
estimate_parasitics -placement

# Repair
source [file join [file dirname [file normalize [info script]]] .. layout2 budget.tcl]
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

save_stage 8_cts
