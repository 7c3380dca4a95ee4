# Timing repair on the routed database, within the EM budget
#
# A round reads the routed design with extracted parasitics, makes its
# edits (ECO_EDITS, a script of its own, or timing repair when none is
# given), places only what changed, and reroutes only the nets whose pins
# changed or moved.

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir
set rules_dir $pdk/libs.tech/openlane
set_placement_padding -masters $tie_cell -left 1 -right 1

# Parasitics
#
# Slow timing takes the kit's maximum RC rules and fast timing the minimum,
# from the rules made against its reference extraction.
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $pnr_dir/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Snapshot
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Edits
remove_fillers
global_route -start_incremental
set edits [setting ECO_EDITS ""]
if {$edits ne ""} {
  source $edits
} else {
  repair_design_all_modes
  repair_timing -setup -hold -hold_margin 0.05
}

# Placement of what changed
#
# Untouched cells are locked while the legalizer runs, so only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to reroute
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $moved] cells new or moved, $rerouted nets rerouted"

global_route -end_incremental

# Antennas
#
# Every net that is not rerouted keeps its detailed wires. Rerouted nets
# can break the rule again after the route, so repair and route take up to
# three rounds, until the check is clean.
for {set round 1} {$round <= 3} {incr round} {
  repair_antennas -iterations 5
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
  set violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
}
if {$violations} {
  error "antenna violations after the ECO, see $report_dir/eco_antenna.rpt"
}
filler_placement $fill_cells
check_placement -verbose

save_stage [setting ECO_STAGE 10_eco]
