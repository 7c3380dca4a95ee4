# Third round on extracted parasitics: slew only
#
# A net that the second round rerouted came back 94 um longer and broke the
# 0.5 ns slew limit by 19 ps, where the repair before it had seen 0.35 ns.
# This round repairs the routed wires' slews alone, with a tenth of the
# limit in hand, and reroutes only what it changes.

source [file join [file dirname [file normalize [info script]]] budget.tcl]

repair_design_all_modes -slew_margin 10
