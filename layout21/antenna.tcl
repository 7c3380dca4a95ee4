# Antennas kept in margin on the finished routes
#
# The rounds after the route stage (release 2.0's ECO rounds, the cut
# rounds and the EM rows) reroute nets and repair antennas only where the
# router's own check fails. In run r22 and again in r23 that left net4521
# at a met3 side-area ratio of 400.00 against 400, which sign-off's check
# fails. This stage repairs every net with the route stage's margin of
# 30%, on the detailed routes, and routes what it changed. The clock nets
# are left as they are, so their driver rows stay.

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir

set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend kept [$net getName]
  }
}
set_dont_touch [get_nets $kept]

remove_fillers
set diodes [repair_antennas -iterations 5 -ratio_margin 30 -spare_given]
puts "antenna margin: [llength $diodes] cells added, [llength $kept] clock nets kept"
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $report_dir/12_antenna_drc.rpt -verbose 1
set violations [check_antennas -report_file $report_dir/12_antenna.rpt]
puts "antenna check: $violations nets"
if {$violations} {
  error "antenna violations after the margin repair, see $report_dir/12_antenna.rpt"
}
filler_placement $fill_cells
check_placement -verbose

save_stage 12_antenna
