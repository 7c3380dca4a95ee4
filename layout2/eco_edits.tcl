# Timing repair on extracted parasitics, within the EM budget

source [file join [file dirname [file normalize [info script]]] budget.tcl]

repair_design_all_modes

# Sign-off read the input ports' paths up to 0.3 ns worse than this
# timer, with the port budgets taken from its own mean clock arrival on
# the deep tree, so setup is repaired with that margin. Hold buffers on
# long wires then broke the 0.5 ns slew limit by 35 ps at sign-off, so a
# last electrical repair keeps a fifth of the limit in hand.
repair_timing -setup -hold -setup_margin 0.5 -hold_margin 0.05
repair_design_all_modes -slew_margin 20
