# Global and detailed routing on met1 to met4, clocks under their own rule

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir
set_placement_padding -masters $tie_cell -left 1 -right 1

# Clock rule
#
# Clocks route on met3 and met4. The wider met1 and met2 serve the ways
# into pins and off drivers. The spacing blocks the next track on either
# side of a clock wire on met3 (0.68 um pitch) and met4 (0.92 um), which
# cuts the coupling that the charge counts twice. See "Clock tree".
create_ndr -name CLOCK_EM -width {met1 0.17 met2 0.17} -spacing {met3 0.6 met4 0.64}
assign_ndr -ndr CLOCK_EM -all_clocks

# Repairs within the EM budget
source [file join [file dirname [file normalize [info script]]] budget.tcl]

# Global route
#
# met1 and met2 lose most to cell pins and rails, so they are derated
# more than met3 and met4.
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
#
# The SRAM inputs carry a gate area in the run-time LEF, so nets into them
# are judged too. The margin keeps later wire changes inside the rule.
repair_antennas -iterations 5 -ratio_margin 30

# Detailed route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $report_dir/route_drc.rpt -verbose 1

# Fill and checks
filler_placement $fill_cells
check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt

save_stage 9_route
