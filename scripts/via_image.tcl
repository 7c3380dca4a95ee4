# Close-up of signal routing from li1 to met2, from a routed DEF
#
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/via_image.tcl
#
# IMAGE_DEF names the DEF, IMAGE_FILE the PNG and IMAGE_AREA the window
# in um (x0 y0 x1 y1).

set def $::env(IMAGE_DEF)
set image $::env(IMAGE_FILE)
set area $::env(IMAGE_AREA)

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $def

# Cells and wires up to met2
set shown {
  {Nets/Power false}
  {Nets/Ground false}
  {Layers/via2 false}
  {Layers/met3 false}
  {Layers/via3 false}
  {Layers/met4 false}
  {Layers/via4 false}
  {Layers/met5 false}
  {{Misc/Scale bar} true}
}
set options {}
foreach pair $shown {
  lappend options -display_option $pair
}
save_image -area $area -resolution 0.005 {*}$options $image
puts "wrote $image"
