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
puts $out "net\tdriver\tslew_ns\tpin_cap_pf"
set count 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set slew ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set driver [string map {/ .} [get_full_name $pin]]
    set slew [fastest_slew $pin]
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
  puts $out "$name\t$driver\t$slew\t$pin_cap"
  incr count
}
close $out
puts "EM: $count nets written"
