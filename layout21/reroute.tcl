# Nets that gave way to the driver cuts, routed again
#
# A clock net whose driver found no room for its planned row is routed
# again too, with its driver's access blockages back in place, so that
# the next cut stage finds a new way off the pin.

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir

proc read_names {path} {
  if {$path eq "" || ![file exists $path]} {
    return {}
  }
  set in [open $path r]
  set names [lsearch -all -inline -not [split [string trim [read $in]] \n] {}]
  close $in
  return $names
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the design"
  }
  return $net
}

# A first via that had no room is kept off its old place by a met1
# blockage, so that the router leaves the driver another way. With
# RETRY_MCON set, so is a pin's contact that had no room: in release 3.1's
# layout with its ungated trunk, clknet_leaf_237__1357_ came back to the
# same contact after the access blockages alone, with its own met1 too
# close for a second cut there.
set retried {}
set moved_vias {}
foreach line [read_names [setting RETRY ""]] {
  lassign [split $line \t] name layer x y
  set net [find_net $name]
  if {[lsearch -exact $retried $net] < 0} {
    lappend retried $net
  }
  if {$layer eq "via" || ($layer eq "mcon" && [setting RETRY_MCON 0])} {
    lappend moved_vias [list $x $y]
  }
}
set displaced [lmap name [read_names $::env(DISPLACED)] { find_net $name }]
set blocked 0
if {[llength $retried]} {
  source [file join [file dirname [file normalize [info script]]] pin_access.tcl]
  set blocked [block_driver_access $retried]
  set met1 [[ord::get_db_tech] findLayer met1]
  set um [$block getDbUnitsPerMicron]
  foreach point $moved_vias {
    lassign [lmap value $point { expr {round($value * $um)} }] x y
    set half [expr {round(0.35 * $um)}]
    odb::dbObstruction_create $block $met1 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr blocked
  }
}

if {![llength $displaced] && ![llength $retried]} {
  puts "reroute: 0 nets"
  save_stage [setting STAGE 10_reroute]
  exit
}

global_route -start_incremental
set rerouted 0
foreach net [concat $displaced $retried] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "reroute: $rerouted nets, [llength $retried] of them clock nets tried again with $blocked blockages"
global_route -end_incremental

for {set round 1} {$round <= 3} {incr round} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/[setting STAGE 10_reroute]_drc.rpt -verbose 1
  set violations [check_antennas -report_file $report_dir/[setting STAGE 10_reroute]_antenna.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 30
}
if {$violations} {
  error "antenna violations after the reroute, see $report_dir/[setting STAGE 10_reroute]_antenna.rpt"
}
check_placement -verbose

save_stage [setting STAGE 10_reroute]
