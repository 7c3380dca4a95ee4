# Hand-off views of the routed block
#
# With both corners loaded: parasitics, netlists, abstract LEF, constraints
# and the final DEF. With CORNERS naming one corner: that corner's timing
# view alone, since a session with several corners gives the fast view the
# slow clock-to-output. The views are written from constraints without the
# ports' driving cell, which the chip times itself.

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set final_dir $pnr_dir/final
file mkdir $final_dir
set rules_dir $pdk/libs.tech/openlane
set loaded [dict keys $corner_libs]
set extraction {slow max fast min}

# Parasitics
foreach corner $loaded {
  set spef $final_dir/${design}_$corner.spef
  if {[llength $loaded] > 1 || ![file exists $spef]} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $extraction $corner].calibre
    write_spef $spef
  }
}
foreach corner $loaded {
  read_spef -corner $corner $final_dir/${design}_$corner.spef
}

if {[llength $loaded] == 1} {
  write_timing_model -corner $loaded $final_dir/${design}_$loaded.lib
} else {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3

  # Netlists, the one for simulation without taps and fill
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final_dir/$design.v
  write_verilog -include_pwr_gnd $final_dir/${design}_power.v

  # Abstract, constraints and layout
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
  write_sdc $final_dir/$design.sdc
  write_db $final_dir/$design.odb
  write_def $final_dir/$design.def
}
