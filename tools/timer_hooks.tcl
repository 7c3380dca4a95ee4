# Timer settings of laypnr's own, beyond OpenROAD's commands, for the
# scripts that need them. Another tool would define these procedures with
# its own means, or as no-ops.

# Time the paths through registers' asynchronous set and clear pins to
# their outputs (laypnr's sta_preset_clear_arcs_enabled, off by default)
proc time_clear_arcs {} {
  set ::sta_preset_clear_arcs_enabled 1
}
