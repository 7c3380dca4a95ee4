# Placed timing by unit
#
# Reads a placed database with the stage's SDC at the slow corner (OCV and
# setup uncertainty as the SDC gives them, ideal clocks before the tree),
# or a routed one with propagated clocks and the slow parasitics that
# UNIT_SPEF names, and writes REPORT_OUT: for each unit, the worst setup slack of its
# endpoints, the number that fail and their total negative slack, the
# unit that starts its worst path; then the ten worst paths with their
# cells. An endpoint belongs to the unit whose instance name it starts
# with (u_*), or to "ports" for an output port, or to "top".

set routed [expr {[info exists ::env(UNIT_SPEF)] && $::env(UNIT_SPEF) ne ""}]
if {$routed} {
  set clock_tree_built 1
}
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set report_out $::env(REPORT_OUT)
if {$routed} {
  read_spef -corner slow $::env(UNIT_SPEF)
} else {
  estimate_parasitics -placement
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9]+(_[A-Za-z0-9]+)*?)[./]} $name -> unit]} {
    # u_lb0.u_sram and the like belong to the line buffer, u_coef0 to the
    # coefficient store; the number only names the copy
    regsub {[0-9]+$} $unit {} unit
    return $unit
  }
  return top
}

set units {}
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1000]
if {[llength $paths] == 0} {
  error "no timed path found"
}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  set slack [get_property $path slack]
  if {[get_property $endpoint direction] eq "output" && [llength [get_ports -quiet $name]]} {
    set unit ports
  } else {
    set unit [unit_of $name]
  }
  set start [get_full_name [get_property $path startpoint]]
  set from [expr {[llength [get_ports -quiet $start]] ? "ports" : [unit_of $start]}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0.0 0 $from $name]
  }
  lassign [dict get $units $unit] worst failing tns count worst_from worst_end
  incr count
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_from $from
    set worst_end $name
  }
  dict set units $unit [list $worst $failing $tns $count $worst_from $worst_end]
}

set out [open $report_out w]
puts $out "[expr {$routed ? "Routed" : "Placed"}] timing by unit, slow corner, SDC [file tail $sdc_file], database [file tail $design_db]"
puts $out [format "%-18s %9s %8s %10s %9s  %-14s %s" unit "worst ns" failing "TNS ns" endpoints "worst from" "worst endpoint"]
foreach entry [lsort -real -index 1 [lmap {unit value} $units {list $unit [lindex $value 0]}]] {
  set unit [lindex $entry 0]
  lassign [dict get $units $unit] worst failing tns count from name
  puts $out [format "%-18s %9.3f %8d %10.3f %9d  %-14s %s" $unit $worst $failing $tns $count $from $name]
}
close $out

report_worst_slack -max -digits 3 >> $report_out
report_tns -max -digits 3 >> $report_out
report_worst_slack -min -digits 3 >> $report_out
# The ten worst endpoints, each with its worst path
set worst {}
foreach path $paths {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set out [open $report_out a]
puts $out "\nThe ten worst paths, one per endpoint"
close $out
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  set name [lindex $entry 1]
  set target [get_pins -quiet $name]
  if {![llength $target]} {
    set target [get_ports $name]
  }
  report_checks -path_delay max -to $target -fields {slew cap fanout} -digits 3 >> $report_out
}
