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

# Ungated registers
#
# The clocks named in UNGATED_TRUNKS reach nearly all their registers
# through clock gates. The tree builder balances the few registers that
# no gate drives to the gated trees below the gates, and at release 3.1's
# core_clk it did so for 143 registers with 38 cells of clkbuf_4 to
# clkbuf_16 above their 20 leaves, on long wires at the clock's full rate:
# 0.53 mW by the placement estimate, against 9.4 mW for all the trees. The
# tree builder builds no gated tree for a clock that reaches no register
# ungated, so it builds with them; their leaves are then taken off, with
# the cells above that served them alone, and a trunk (Ungated trunks,
# below) feeds the leaves instead, balanced with delay cells at the heads
# of its early branches.
set ungated_clocks [setting UNGATED_TRUNKS ""]
set ungated_leaves {}
if {[llength $ungated_clocks]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || ![string match *__clk* [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK"} continue
    set registers 0
    set others 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load isSequential] && ![string match *lclkp* [$load getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {!$registers || $others} continue
    set domain [gate_of $output]
    if {$domain ni $ungated_clocks} continue
    dict lappend ungated_leaves $domain $inst
  }
  dict for {domain leaves} $ungated_leaves {
    foreach leaf $leaves {
      [$leaf findITerm A] disconnect
    }
  }
  set pruned 0
  set more 1
  while {$more} {
    set more 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || ![string match *__clk* [$master getName]]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr pruned
      set more 1
    }
  }
  dict for {domain leaves} $ungated_leaves {
    puts "ungated registers of $domain: [llength $leaves] leaves taken off the tree, with $pruned cells above them"
  }
}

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

# Ungated trunks
#
# The leaves of an ungated clock's registers hang on a trunk from the
# driver of the net that feeds the clock's first gate. The trunk is a
# rectilinear Steiner arborescence: each leaf lies at its Manhattan
# distance from the source along it, and leaves share wire wherever their
# shortest paths can. A TRUNK_CELL (clkbuf_8 unless set) stands every
# TRUNK_STEP microns (350) of wire and load, and none stands on a macro; a
# trunk of clkbuf_4 reached release 3.1's west leaves 0.85 ns after
# core_clk's mean. With its clusters and delay cells (below), the trunk
# drew 0.15 mW less than the tree builder's branch by the placement
# estimate (run r48).
set trunk_roots {}
set trunk_sources {}
set cluster_count 0
dict for {domain leaves} $ungated_leaves {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [gate_of [[$inst findITerm CLK] getNet]] eq $domain} {
      set gate $inst
      break
    }
  }
  if {$gate eq ""} {
    error "$domain feeds no clock gate"
  }
  set feed [[$gate findITerm CLK] getNet]
  set feeder ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    }
  }
  if {$feeder eq ""} {
    error "nothing drives the net that feeds [$gate getName]"
  }
  dict set trunk_sources $domain [list $feed [center [$feeder getBBox]]]
  # Leaves close together share a clkbuf_4 at their centroid, so that they
  # lie at one depth of the trunk: a cluster takes each leaf whose joining
  # keeps it within TRUNK_CLUSTER microns (250) of Manhattan extent and
  # TRUNK_CLUSTER_LEAVES leaves (6), where it grows least, or starts one.
  set limit [expr {round([setting TRUNK_CLUSTER 250] * [$block getDbUnitsPerMicron])}]
  set most [setting TRUNK_CLUSTER_LEAVES 6]
  set clusters {}
  set items [lmap leaf $leaves { concat [center [$leaf getBBox]] [list $leaf] }]
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $items]] {
    lassign $item x y leaf
    set best ""
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] x0 y0 x1 y1 members
      if {[llength $members] >= $most} continue
      set grown [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
      if {$grown > $limit} continue
      set growth [expr {$grown - ($x1 - $x0 + $y1 - $y0)}]
      if {$best eq "" || $growth < [lindex $best 0]} {
        set best [list $growth $i]
      }
    }
    if {$best eq ""} {
      lappend clusters [list $x $y $x $y [list $leaf]]
    } else {
      set i [lindex $best 1]
      lassign [lindex $clusters $i] x0 y0 x1 y1 members
      lset clusters $i [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] \
        [concat $members [list $leaf]]]
    }
  }
  set master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
  foreach cluster $clusters {
    set members [lindex $cluster 4]
    if {[llength $members] == 1} {
      set leaf [lindex $members 0]
      dict lappend trunk_roots $domain [list {*}[center [$leaf getBBox]] [$leaf findITerm A]]
      continue
    }
    set sx 0
    set sy 0
    foreach leaf $members {
      lassign [center [$leaf getBBox]] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set name trunk_cluster_$cluster_count
    incr cluster_count
    set driver [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    foreach leaf $members {
      [$leaf findITerm A] connect $net
    }
    $driver setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    dict lappend trunk_roots $domain [list $cx $cy [$driver findITerm A]]
  }
  puts "ungated leaves of $domain: [llength $leaves] in [llength $clusters] clusters"
}

# A trunk edge runs on a path of straight pieces: of the L-shaped paths
# and the Z-shaped ones whose middle piece lies on the line of either end
# or just beside a macro, the shortest of those that cross the fewest
# microns of macro. A path over an SRAM would leave its piece unbuffered
# for the macro's whole width.
proc crossing {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  set total 0
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1} {
      if {$y0 <= $by0 || $y0 >= $by1} continue
      set total [expr {$total + max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
    } else {
      if {$x0 <= $bx0 || $x0 >= $bx1} continue
      set total [expr {$total + max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
    }
  }
  return $total
}
proc path_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}
proc trunk_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set levels_y [list $y0 $y1]
  set levels_x [list $x0 $x1]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    lappend levels_y [expr {$by0 - $::trunk_grain}] [expr {$by1 + $::trunk_grain}]
    lappend levels_x [expr {$bx0 - $::trunk_grain}] [expr {$bx1 + $::trunk_grain}]
  }
  set candidates {}
  foreach y $levels_y {
    lappend candidates [list $from [list $x0 $y] [list $x1 $y] $to]
  }
  foreach x $levels_x {
    lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
  }
  set best ""
  foreach path $candidates {
    set crossed 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set crossed [expr {$crossed + [crossing $a $b]}]
    }
    set cost [list $crossed [path_length $path]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
        || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost $path]
    }
  }
  lindex $best 1
}
proc trunk_point {path t} {
  # The point at distance t from the path's start.
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$t <= $piece} {
      lassign $a x y
      set dx [expr {[lindex $b 0] - $x}]
      set dy [expr {[lindex $b 1] - $y}]
      if {$piece == 0} {
        return $a
      }
      return [list [expr {round($x + $dx * $t / double($piece))}] [expr {round($y + $dy * $t / double($piece))}]]
    }
    set t [expr {$t - $piece}]
  }
  lindex $path end
}
proc in_macro {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc trunk_buffer {point loads} {
  set master [$::db findMaster $::trunk_cell]
  set name trunk_$::trunk_count
  incr ::trunk_count
  set buffer [odb::dbInst_create $::block $master clkbuf_$name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  lassign $point x y
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}
# A stub is the loads that one trunk net reaches below a point and the
# wire they hang on there, each load counted as the wire of its input.
proc trunk_edge {from to stub} {
  lassign $stub loads wire
  set path [trunk_path $from $to]
  set length [path_length $path]
  set position 0
  while {$position + $::trunk_step - $wire < $length} {
    set t [expr {$position + $::trunk_step - $wire}]
    if {[in_macro [trunk_point $path $t]]} {
      set back $t
      while {$back > $position && [in_macro [trunk_point $path $back]]} {
        set back [expr {$back - $::trunk_grain}]
      }
      if {$back > $position} {
        set t $back
      } else {
        while {$t < $length && [in_macro [trunk_point $path $t]]} {
          set t [expr {$t + $::trunk_grain}]
        }
        if {$t >= $length} break
      }
    }
    set loads [list [trunk_buffer [trunk_point $path $t] $loads]]
    set wire $::trunk_load
    set position $t
  }
  list $loads [expr {$wire + $length - $position}]
}
proc trunk_node {node} {
  # Buffers the trunk below a node and returns the node's stub.
  set point [list [dict get $node x] [dict get $node y]]
  if {[dict exists $node load]} {
    return [list [list [dict get $node load]] $::trunk_load]
  }
  set stubs {}
  foreach child [dict get $node kids] {
    set child_point [list [dict get $child x] [dict get $child y]]
    lappend stubs [trunk_edge $child_point $point [trunk_node $child]]
  }
  while {[tcl::mathop::+ {*}[lmap stub $stubs { lindex $stub 1 }]] > $::trunk_step} {
    set longest ""
    for {set i 0} {$i < [llength $stubs]} {incr i} {
      if {[lindex $stubs $i 1] > $::trunk_load && ($longest eq "" || [lindex $stubs $i 1] > [lindex $stubs $longest 1])} {
        set longest $i
      }
    }
    if {$longest eq ""} break
    lset stubs $longest [list [list [trunk_buffer $point [lindex $stubs $longest 0]]] $::trunk_load]
  }
  list [concat {*}[lmap stub $stubs { lindex $stub 0 }]] [tcl::mathop::+ {*}[lmap stub $stubs { lindex $stub 1 }]]
}
proc merge_point {source a b} {
  set point {}
  foreach axis {x y} i {0 1} {
    set s [lindex $source $i]
    set da [expr {[dict get $a $axis] - $s}]
    set db [expr {[dict get $b $axis] - $s}]
    if {$da * $db <= 0} {
      lappend point $s
    } elseif {$da > 0} {
      lappend point [expr {$s + min($da, $db)}]
    } else {
      lappend point [expr {$s + max($da, $db)}]
    }
  }
  # A merge point on a macro moves out of it toward the source, by the
  # shorter way; it stays on a shortest path to both nodes.
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {!($x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1)} continue
    set moves {}
    lassign $source sx sy
    if {$sx <= $bx0} { lappend moves [list [expr {$bx0 - $::trunk_grain}] $y] }
    if {$sx >= $bx1} { lappend moves [list [expr {$bx1 + $::trunk_grain}] $y] }
    if {$sy <= $by0} { lappend moves [list $x [expr {$by0 - $::trunk_grain}]] }
    if {$sy >= $by1} { lappend moves [list $x [expr {$by1 + $::trunk_grain}]] }
    set best ""
    foreach move $moves {
      set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $move]
      }
    }
    if {$best ne ""} {
      set point [lindex $best 1]
    }
    break
  }
  return $point
}
if {[dict size $trunk_roots]} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set trunk_step [expr {round([setting TRUNK_STEP 350] * [$block getDbUnitsPerMicron])}]
  set trunk_cell sky130_fd_sc_hd__[setting TRUNK_CELL clkbuf_8]
  if {![string match *clkbuf_* $trunk_cell]} {
    error "a trunk is built of buffers, not $trunk_cell"
  }
  set trunk_grain [expr {5 * [$block getDbUnitsPerMicron]}]
  # A load counts as the wire of its input's capacitance, at the clock
  # layer's capacitance per micron.
  set rc [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl r]
  set rules [read $rc]
  close $rc
  if {![regexp -line {^set_wire_rc -clock -layer (\S+)} $rules -> clock_layer]
      || ![regexp -line "^set_layer_rc -layer $clock_layer -capacitance (\\S+)" $rules -> clock_wire_pf]} {
    error "no clock layer capacitance in the platform's RC rules"
  }
  set trunk_load [expr {round([get_property [lindex [get_lib_pins */$trunk_cell/A] 0] capacitance] / $clock_wire_pf \
    * [$block getDbUnitsPerMicron])}]
  set trunk_count 0
  dict for {domain roots} $trunk_roots {
    lassign [dict get $trunk_sources $domain] feed source
    set nodes [lmap root $roots { dict create x [lindex $root 0] y [lindex $root 1] load [lindex $root 2] }]
    # Greedy arborescence: the two nodes whose merge point lies farthest
    # from the source meet there, until one node is left.
    while {[llength $nodes] > 1} {
      set best ""
      for {set i 0} {$i < [llength $nodes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
          set point [merge_point $source [lindex $nodes $i] [lindex $nodes $j]]
          set distance [expr {abs([lindex $point 0] - [lindex $source 0]) + abs([lindex $point 1] - [lindex $source 1])}]
          if {$best eq "" || $distance > [lindex $best 0]} {
            set best [list $distance $i $j $point]
          }
        }
      }
      lassign $best distance i j point
      set merged [dict create x [lindex $point 0] y [lindex $point 1] kids [list [lindex $nodes $i] [lindex $nodes $j]]]
      set nodes [lreplace [lreplace $nodes $j $j] $i $i $merged]
    }
    set top [lindex $nodes 0]
    set stub [trunk_edge [list [dict get $top x] [dict get $top y]] $source [trunk_node $top]]
    set first [trunk_buffer $source [lindex $stub 0]]
    $first connect $feed
    dict set trunk_tops $domain [[[$first getInst] findITerm X] getNet]
    puts "trunk of $domain: $trunk_count [string range $trunk_cell 17 end] to [llength $roots] leaves"
  }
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

# Tree cells larger than their loads need
#
# With DOWNSIZE set, every clkbuf_16, clkbuf_8 and clkinv_8 of the trees
# becomes the next smaller cell of its kind where, at the slow corner, the
# slew stays within 200 ps at every register clock pin it drives and
# within 300 ps at every tree cell's input, or no worse than it was, and
# its output comes at most 20 ps later. The tree builder sizes its cells
# for the balance it builds; on release 3.1 the clock trees' cells draw
# 2.1 mW of internal power, half of it in cells of drive 8 and 16 (run
# r45), and a clkbuf_16 takes twice a clkbuf_8's internal energy. The
# registers' worst slew at the slow corner was 200 ps before (run r48),
# 126 ps at the typical corner by sign-off against its limit of 150 ps,
# and 95% of the tree cells' inputs were within 300 ps. Without the bound
# on the output, 213 cells became smaller and core_clk's mean came 0.6 ns
# later, most of it on the trunks' long wires. Two passes, so that a cell
# whose loads lost drive first is taken again.
if {[setting DOWNSIZE 0]} {
  set smaller [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4]
  proc load_slews {inst} {
    # The worst slew over the limit's share at the cell's loads
    set output [[$inst findITerm [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    set worst 0.0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      set limit [expr {[[$load getMaster] isSequential] && ![string match *lclkp* [[$load getMaster] getName]] ? 0.200 : 0.300}]
      set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
    }
    return $worst
  }
  set swapped 0
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $smaller $master]} continue
      set output [[$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set pin [get_pins [$inst getName]/[expr {[string match *clkinv* $master] ? "Y" : "X"}]]
      set before [load_slews $inst]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      replace_cell [get_cells [$inst getName]] [dict get $smaller $master]
      set after [load_slews $inst]
      set shift [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $arrival}]
      if {($after > 1.0 && $after > $before) || $shift > 0.020} {
        replace_cell [get_cells [$inst getName]] $master
      } else {
        incr swapped
      }
    }
  }
  estimate_parasitics -placement
  puts [format "tree cells made smaller: %d, means core_clk %.3f ns, cfg_clk %.3f ns" $swapped \
    [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]
}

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
proc mean_arrival {clocks} {
  set sum 0.0
  foreach iterm $clocks {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
  }
  expr {$sum / [llength $clocks]}
}

# Trunks of ungated registers against the clock
#
# Each trunk is balanced from its top down: a trunk cell, cluster cell or
# leaf whose latest leaf below lies short of core_clk's mean (theirs
# included) gets a TRUNK_DELAY_CELL (clkbuf_4 unless set) at its head,
# shared by all below it, while each brings that leaf nearer the mean; then
# each cell below it is taken the same way. The leaves beside the source
# would otherwise lead those across the die by the trunk's depth: a trunk
# balanced on its leaves' mean alone left 1.7 ns between them at the slow
# corner, and sign-off's port skew check failed (run r48).
proc trunk_leaves {inst} {
  if {[lsearch -exact $::all_leaves $inst] >= 0} {
    return [list $inst]
  }
  set leaves {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend leaves {*}[trunk_leaves [$iterm getInst]]
    }
  }
  return $leaves
}
proc leaf_mean {leaf} {
  set registers {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers $iterm
    }
  }
  mean_arrival $registers
}
proc latest_leaf {leaves} {
  tcl::mathfunc::max {*}[lmap leaf $leaves { leaf_mean $leaf }]
}
proc delay_head {inst} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set name trunk_delay_$::trunk_delays
  incr ::trunk_delays
  set buffer [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__[setting TRUNK_DELAY_CELL clkbuf_4]] clkbuf_$name]
  set head [odb::dbNet_create $::block clknet_$name]
  $head setSigType CLOCK
  $input disconnect
  $input connect $head
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $head
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}
proc undo_head {inst buffer} {
  set input [$inst findITerm A]
  set net [[$buffer findITerm A] getNet]
  set head [$input getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $head
  $input connect $net
  incr ::trunk_delays -1
  estimate_parasitics -placement
}
proc balance_trunk {inst} {
  set leaves [trunk_leaves $inst]
  while {1} {
    set late [latest_leaf $leaves]
    set target [mean_clock_arrival core_clk slow]
    if {$target - $late < 0.05} break
    set buffer [delay_head $inst]
    set next [latest_leaf $leaves]
    if {$next - $target > $target - $late} {
      undo_head $inst $buffer
      break
    }
  }
  if {[lsearch -exact $::all_leaves $inst] < 0} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        balance_trunk [$iterm getInst]
      }
    }
  }
}
if {[info exists trunk_tops]} {
  set trunk_delays 0
  set all_leaves [concat {*}[dict values $ungated_leaves]]
  dict for {domain top} $trunk_tops {
    set first ""
    foreach iterm [$top getITerms] {
      if {[$iterm isOutputSignal]} {
        set first [$iterm getInst]
      }
    }
    balance_trunk $first
    set means [lmap leaf [dict get $ungated_leaves $domain] { leaf_mean $leaf }]
    puts [format "trunk of %s: %d delay cells, leaves' means %.3f to %.3f ns against core_clk's %.3f ns" \
      $domain $trunk_delays [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean_clock_arrival core_clk slow]]
  }
  detailed_placement
  estimate_parasitics -placement
}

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
#
# With BALANCE_FINE set as well, the chain stops short of the crossing, so
# that the gap left is one the early clock still leads by and the cells
# tried in place of the chain's can close it: on a chain that crossed by
# 95 ps, they left the clocks 100 ps apart.
set nearest [setting BALANCE_NEAREST 0]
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
  set fine [setting BALANCE_FINE 0]
  for {set count 0} {$count < 40 && $gap > 0} {incr count} {
    delay_root $early
    set next [legal_gap]
    if {abs($next) > abs($gap) || ($fine && $next < 0)} {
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
