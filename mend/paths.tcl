# Timing of the tile-start paths on a routed database, one corner a session
#
# At the slow corner: the register file's table claim into the ingest, and
# the ingest's state into the phase generator's seed copy. At the fast
# corner: the cfg reset's clear of the tile set, through the clear pins of
# the set's registers, into the seed copy and the write context, which must
# see the set as it was at the edge that asserts the reset. The timer does
# not time the clear arcs by default, so the hook that TIMER_HOOKS names
# enables them.

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set corner [setting CORNERS slow]
read_spef -corner $corner $::env(PATHS_SPEF)
source $::env(TIMER_HOOKS)
time_clear_arcs

set report [open $::env(REPORT_OUT) w]

proc worst {title delay from to} {
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "$title: no timed path"
  }
  set path [lindex $paths 0]
  set line [format "%s: slack %.3f ns, %s to %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $::report $line
}

set set_registers [get_cells {u_regs.lines* u_regs.lag* u_regs.last* u_regs.seeds*}]
set seed_copy [get_cells {u_phase_gen.write_rate* u_phase_gen.write_time* u_phase_gen.write_offset*}]
set write_context [get_cells {u_ingest.write_lines* u_ingest.write_lag* u_ingest.write_last*}]

if {$corner eq "slow"} {
  worst "table claim into the ingest (setup)" max [get_cells {u_regs.state* u_regs.address*}] [get_cells u_ingest.*]
  worst "seed copy enable (setup)" max [get_cells u_ingest.state*] $seed_copy
} else {
  set reset [get_cells u_cfg_rst.*]
  worst "cfg reset into the seed copy (hold)" min $reset $seed_copy
  worst "cfg reset into the write context (hold)" min $reset $write_context
  worst "tile set into the seed copy (hold)" min $set_registers $seed_copy
}
close $report
