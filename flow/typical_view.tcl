# Typical timing view and parasitics of the routed block

set clock_tree_built 1
set pdk $::env(PDK_ROOT)/sky130A
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set out_dir $::env(HANDOFF_DIR)

# The SRAM's only Liberty is its typical one, the copy that every stage reads
define_corners typical
read_liberty -corner typical $::env(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner typical $::env(PNR_DIR)/views/${sram}_TT_1p8V_25C.lib
read_db $::env(DESIGN_DB)

# Parasitics at nominal RC
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out_dir/coreg_nom.spef
read_spef -corner typical $out_dir/coreg_nom.spef

# Constraints, as for the slow and fast views: no driving cells, scan_en free
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} [utl::teeStringEnd]]
if {[llength $sdc_warnings]} {
  error "[llength $sdc_warnings] warnings while reading $::env(SDC_FILE):\n[join $sdc_warnings \n]"
}
unset_case_analysis [get_ports scan_en]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -corner typical $out_dir/coreg_tt_025C_1v80.lib
