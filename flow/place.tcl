# Placement, in two passes around the scan stitching
#
# PLACE_STEP=global places the swapped netlist so that the chains can be
# stitched by location; PLACE_STEP=detail then repairs and legalizes.

source [file join [file dirname [info script]] setup.tcl]

set place_step [setting PLACE_STEP global]

# The cells take about 15% of the free core. A target density of 0.45
# keeps each unit compact and still leaves the rotator, where the
# line-buffer read buses meet, room to route.
set density [setting PLACE_DENSITY 0.45]

if {$place_step eq "global"} {
  # Port buffers
  #
  # buffer_ports leaves out inputs under case analysis, so scan_mode gets
  # its buffer by hand. Scan inputs and outputs get theirs at the stitch.
  buffer_ports -inputs -outputs
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net scan_mode \
    -buffer_name scan_mode_input -net_name scan_mode_buffered

  global_placement -timing_driven -density $density
  estimate_parasitics -placement
  report_design_area
  report_worst_slack -max -digits 3
  save_stage 5_global_place
} else {
  # Electrical repair and ties
  estimate_parasitics -placement
  repair_design
  repair_tie_fanout -separation 5 $tie_cell/LO
  repair_tie_fanout -separation 5 $tie_cell/HI

  # Legalization
  #
  # A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2, so it
  # keeps one site clear on either side.
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  # Supplies and constraints
  global_connect
  check_supply_pins
  check_power_grid -net VDD
  check_power_grid -net VSS
  check_endpoints 7_place

  # Reports
  estimate_parasitics -placement
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 10 -format end -corner slow

  save_stage 7_place
  write_verilog $pnr_dir/7_place.v
}
