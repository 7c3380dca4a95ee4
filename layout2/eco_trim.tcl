# Second timing round on extracted parasitics: hold padding given back
#
# The cfg_clk root chain is balanced at the slow corner, so cfg_clk comes
# early at the fast one and the crossings into core_clk were padded for
# hold. Where such padding shares a register input with a port path, the
# port path missed setup at sign-off by 34 ps while the input kept 0.39 ns
# of hold slack. Here the padding buffers on an input with less than
# 0.15 ns of setup slack are taken out, last first, as long as the input
# keeps 0.1 ns of hold slack. Then the electrical repair runs on the
# extracted wires of the first round's buffers.

source [file join [file dirname [file normalize [info script]]] budget.tcl]

proc pin_delay {buffer property} {
  expr {[get_property [get_pins $buffer/X] $property] - [get_property [get_pins $buffer/A] $property]}
}

set removed {}
foreach path [find_timing_paths -path_delay max -slack_max 0.15 -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set setup [get_property $path slack]
  set hold [get_property $endpoint slack_min]
  set pin_name [get_full_name $endpoint]
  if {[get_property $endpoint direction] ne "input"} continue
  set chain {}
  set net [get_nets -of_objects $endpoint]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^hold\d+$} [get_full_name $cell]] || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} break
    lappend chain [get_full_name $cell]
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  set taken {}
  foreach buffer $chain {
    if {$setup >= 0.15} break
    set fast [pin_delay $buffer arrival_min]
    if {$hold - $fast < 0.1} break
    set setup [expr {$setup + [pin_delay $buffer arrival_max]}]
    set hold [expr {$hold - $fast}]
    lappend taken $buffer
  }
  if {[llength $taken]} {
    puts [format "hold padding at %s: %d of %d buffers out, setup to %.3f, hold to %.3f ns" \
      $pin_name [llength $taken] [llength $chain] $setup $hold]
    lappend removed {*}$taken
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "hold padding given back: [llength $removed] buffers"

repair_design_all_modes -slew_margin 20
