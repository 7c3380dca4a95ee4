# cfg_clk's root chain trimmed on the routed block
#
# The tree stage grows cfg_clk's root chain from clkbuf_8 until its
# placement-based timer puts the two clocks' mean arrivals at the slow
# corner within 50 ps. A step of that chain is about 220 ps, coarse
# against that window: the stage stopped at 38 ps by its estimate, and
# sign-off read 53 ps on the routed block (run r23). Every buffer of the
# chain but the last drives a single buffer input (5 to 10 fF), so a
# clkbuf_8 there has twice the drive that its load needs. This stage makes
# each such buffer the plan's smallest tree buffer, clkbuf_4, in the same
# place, which delays cfg_clk alone by some 10 ps a buffer. The last
# buffer, which drives the tree, keeps its drive. The stage's own
# extracted timer states the two means before and after; sign-off's mean
# at the port registers decides.
#
# The freed sites are filled, the nets of the changed buffers are routed
# again with the route stage's pin access blockages, and the tree's driver
# plan is written again with the new cells, their planned loads from the
# cut budget and the planned cut count unchanged.

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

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

set budget {}
foreach row [read_table $::env(CUT_BUDGET)] {
  dict set budget [dict get $row cell] $row
}

proc slow_means {tag} {
  extract_parasitics -ext_model_file $::pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $::pnr_dir/12_balance_$tag.spef
  read_spef -corner slow $::pnr_dir/12_balance_$tag.spef
  set core [mean_clock_arrival core_clk slow]
  set cfg [mean_clock_arrival cfg_clk slow]
  puts [format "balance %s: mean clock arrival at the slow corner, core_clk %.4f ns, cfg_clk %.4f ns, core_clk later by %.1f ps" \
    $tag $core $cfg [expr {1000 * ($core - $cfg)}]]
}

set weak_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set strong_name sky130_fd_sc_hd__clkbuf_8

# The chain, from the port along the buffers that the tree stage named
proc root_chain {clock} {
  set chain {}
  set net [[$::block findBTerm $clock] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${clock}_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

slow_means before
set chain [root_chain cfg_clk]
if {[llength $chain] < 2} {
  error "cfg_clk's root chain has [llength $chain] buffers: nothing to trim"
}
puts "balance: cfg_clk root chain [lmap inst $chain { $inst getName }]"

set changed {}
set nets {}
foreach inst [lrange $chain 0 end-1] {
  if {[[$inst getMaster] getName] ne $strong_name} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a $strong_name"
  }
  set load [llength [[[$inst findITerm X] getNet] getITerms]]
  if {$load != 2} {
    error "[$inst getName] drives [expr {$load - 1}] pins, not one buffer"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $weak_master
  $inst setDoNotTouch 1
  lappend changed [$inst getName]
  foreach pin {A X} {
    set name [[[$inst findITerm $pin] getNet] getName]
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
}
puts "balance: [llength $changed] buffers made clkbuf_4: $changed"

# The freed sites
filler_placement $fill_cells
check_placement -verbose

# The nets on the changed pins, routed again, with the new drivers'
# outputs open only at the window of their planned row, as at the route
# stage; the cut stage after this one takes the blockages off
source [file join [file dirname [file normalize [info script]]] pin_access.tcl]
set drivers [lmap name $changed { [[$block findInst $name] findITerm X] getNet }]
puts "pin access: [block_driver_access $drivers] met1 blockages at the changed drivers"
set out [open $pnr_dir/12_balance_drivers.txt w]
puts $out [join [lmap net $drivers { $net getName }] \n]
close $out
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set report_dir $pnr_dir/reports
file mkdir $report_dir
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/12_balance_drc.rpt -verbose 1
  set violations [check_antennas -report_file $report_dir/12_balance_antenna.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 30
}
if {$violations} {
  error "antenna violations after the reroute, see $report_dir/12_balance_antenna.rpt"
}
puts "reroute: [llength $nets] nets: $nets"

# The driver plan with the new cells
set in [open $pnr_dir/8_driver_plan.tsv r]
set out [open $pnr_dir/12_driver_plan.tsv w]
puts $out "# Generated by layout21/balance.tcl: the tree stage's driver plan with cfg_clk's trimmed root chain"
set header {}
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    puts $out $line
    continue
  }
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  set instance [lindex [split [dict get $row driver] .] 0]
  if {[lsearch -exact $changed $instance] >= 0} {
    set cell [$weak_master getName]
    set cuts [dict get $row cuts]
    set planned [expr {min([dict get $budget $cell load_$cuts], [dict get $budget $cell load_stack])}]
    dict set row cell $cell
    dict set row planned_ff [format %.1f $planned]
    dict set row use [format %.3f [expr {[dict get $row switched_ff] / $planned}]]
    dict set row rows [dict get $budget $cell cuts]
  }
  puts $out [join [lmap key $header { dict get $row $key }] \t]
}
close $in
close $out

slow_means after
save_stage 12_balance
