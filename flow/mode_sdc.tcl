# A mode's constraints as the routed block is timed, written out resolved
#
# The mode's SDC takes its port budgets from the mean clock arrival through
# a sourced helper, which a chip team does not have. Read here on the
# routed block with both corners' parasitics, it is written back with the
# reference pins it chose and nothing sourced. Run again on the written
# file (no SDC_OUT), the session must report the same slack.

set clock_tree_built 1
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set final_dir $::env(PNR_DIR)/final

define_corners slow fast
foreach {corner lib} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_liberty -corner $corner $::env(LIB_DIR)/sky130_fd_sc_hd__$lib.lib
  read_liberty -corner $corner $::env(PNR_DIR)/views/${sram}_TT_1p8V_25C.lib
}
read_db $::env(DESIGN_DB)
read_spef -corner slow $final_dir/coreg_slow.spef
read_spef -corner fast $final_dir/coreg_fast.spef

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} [utl::teeStringEnd]]
if {[llength $sdc_warnings]} {
  error "[llength $sdc_warnings] warnings while reading $::env(SDC_FILE):\n[join $sdc_warnings \n]"
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -max -digits 4

set sdc_out [expr {[info exists ::env(SDC_OUT)] ? $::env(SDC_OUT) : ""}]
if {$sdc_out ne ""} {
  write_sdc -digits 6 $sdc_out
}
