# Driver, transition and pin load of every signal net at the fast corner

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_spef -corner fast $::env(EM_SPEF)
set scene [sta::cmd_scene]

# The smallest transition at a pin, rise or fall
proc fastest_slew {object} {
  set slews {}
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    set value [get_property $object $property]
    if {$value ne "" && $value > 0} {
      lappend slews $value
    }
  }
  if {![llength $slews]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slews]
}

set out [open $::env(EM_NETS) w]
puts $out "net\tdriver\tslew_ns\tpin_cap_pf\tcell\tinput_slew_ns"
set pin_out [open $::env(EM_PINS) w]
puts $pin_out "net\tinstance\tpin\tcap_pf"
set count 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set slew ""
  set cell ""
  set input_slew ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set driver [string map {/ .} [get_full_name $pin]]
    set slew [fastest_slew $pin]

    # The driver's cell and its fastest input edge
    set instance [get_property $pin instance]
    set cell [get_property $instance ref_name]
    foreach input [get_pins -quiet -of_objects $instance -filter "direction==input"] {
      set value [fastest_slew $input]
      if {$value ne "" && ($input_slew eq "" || $value < $input_slew)} {
        set input_slew $value
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set driver [get_full_name $port]
      set slew [fastest_slew $port]
    }
  }

  # Pin capacitance includes an output port's load from the constraints
  set sta_net [sta::find_net $name]
  set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e12}]
  puts $out "$name\t$driver\t$slew\t$pin_cap\t$cell\t$input_slew"

  # Each load's own share, an output port taking what the cells leave
  set cell_cap 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cap [expr {[[$pin liberty_port] capacitance $scene max] * 1e12}]
    set cell_cap [expr {$cell_cap + $cap}]
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> instance port
    puts $pin_out "$name\t$instance\t$port\t$cap"
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    puts $pin_out "$name\tPIN\t[get_full_name $port]\t[expr {max(0.0, $pin_cap - $cell_cap)}]"
  }
  incr count
}
close $out
close $pin_out
puts "EM: $count nets written"
