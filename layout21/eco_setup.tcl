# Fourth ECO round of release 2.1: setup repair by sizing alone
#
# Release 2.0's rounds leave the worst setup paths at about +0.38 ns by
# sign-off: the phase generator's products and the s_axis_tvalid cone
# from the west edge to the ingest registers. Their repair stops where a
# gain of 1% of the period costs about 3% of area, while the rows hold
# four times the cells' area free. A full repair that may spend 20 times
# the period's share in area lifted the products but added repeaters on
# the s_axis_tvalid cone, which sign-off read 0.1 ns worse (run r23).
# This round gives that area to sizing only: no buffers and no copies of
# gates, so the cone keeps its repeaters. The tool's setting stands in
# the hooks that PNR_HOOKS names.

source [file join [file dirname [file normalize [info script]]] .. layout2 budget.tcl]
source $::env(PNR_HOOKS)

repair_area_per_period 20
repair_timing -setup -setup_margin 0.5 -skip_buffering -skip_gate_cloning
repair_design_all_modes -slew_margin 20
