# Layout picture of coreg for the README, from a DEF of the placed or routed
# block, with the macros, the cells and the signal wires and no supplies.
#
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl
#
# IMAGE_DEF names the DEF (build/pnr/7_place.def), IMAGE_FILE the PNG
# (build/pnr/coreg_layout.png) and IMAGE_WIDTH its width in pixels (800).

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set pnr_dir [setting PNR_DIR $root/build/pnr]
set def [setting IMAGE_DEF $pnr_dir/7_place.def]
set image [setting IMAGE_FILE $pnr_dir/coreg_layout.png]
set width [setting IMAGE_WIDTH 800]

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pnr_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $def

# Without the GUI running, save_image takes the display controls as
# options, one pair each. Cells are drawn only in the detailed view at
# this scale; taps and fill are left out.
set shown {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {{Shape Types/Pins} false}
  {{Misc/Detailed view} true}
  {{Misc/Scale bar} true}
}
set options {}
foreach pair $shown {
  lappend options -display_option $pair
}

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($width)}]
save_image -resolution $resolution {*}$options $image
puts "wrote $image"
