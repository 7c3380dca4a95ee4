# SRAM address and mask pin transitions at the typical corner
#
# The macro's Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which the
# design's constraints relax to 0.5 ns for every corner (design review, row
# T2). This check holds the routed block to the macro's own limit at the
# typical corner, the only one the macro's view has, on sign-off's typical
# parasitics (SLEW_SPEF) or, without them, on its own extraction at nominal
# RC. The timer gives the slew at the pin in the macro's own thresholds,
# 10% to 90%. The script writes one line for each pin that switches and
# exits 1 if any is over the limit or none is found.

set clock_tree_built 1
set pdk $::env(PDK_ROOT)/sky130A
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.040}]
set report $::env(SLEW_REPORT)

define_corners typical
read_liberty -corner typical $::env(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner typical $pdk/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_db $::env(DESIGN_DB)
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  read_spef -corner typical $::env(SLEW_SPEF)
} else {
  extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
}
read_sdc $::env(SDC_FILE)

set out [open $report w]
set over 0
set count 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins *u_sram/*] {
  set name [get_full_name $pin]
  if {![regexp {/(addr0|addr1|wmask0)\[\d+\]$} $name]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {![llength $drivers] || [get_property [get_cells -of_objects $drivers] ref_name] eq "sky130_fd_sc_hd__conb_1"} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  set verdict [expr {$slew > $limit ? "over" : "ok"}]
  if {$slew > $limit} {
    incr over
  }
  puts $out [format "%s %.4f %s" $name $slew $verdict]
}
close $out
puts [format "SRAM pin slew at tt: %d pins, %d over %.3f ns, worst %.4f ns at %s" $count $over $limit $worst $worst_pin]
if {$count == 0 || $over > 0} {
  exit 1
}
