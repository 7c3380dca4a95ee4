# Global and detailed routing on met1 to met4, clocks under their own rule

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir
set_placement_padding -masters $tie_cell -left 1 -right 1

# Clock rule, as in release 2.0
create_ndr -name CLOCK_EM -width {met1 0.17 met2 0.17} -spacing {met3 0.6 met4 0.64}
assign_ndr -ndr CLOCK_EM -all_clocks

# Pin access at the tree drivers
source [file join [file dirname [file normalize [info script]]] pin_access.tcl]
set blocked [block_driver_access [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]]
puts "pin access: $blocked met1 blockages at the tree drivers"

# Repairs within the EM budget
source [file join [file dirname [file normalize [info script]]] .. layout2 budget.tcl]

# Global route
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt \
  -guide_file $report_dir/route.guide

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all_modes
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -violators

# Antennas
repair_antennas -iterations 5 -ratio_margin 30

# Detailed route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $report_dir/route_drc.rpt -verbose 1

filler_placement $fill_cells
check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt

save_stage 9_route
