# An ECO round of release 2.0 with the clock nets kept as cut
#
# A sink resized or a buffer added on a clock net would send the net back
# to the router, and its driver's rows with it, so the clock nets and
# every cell on them are left alone.

set kept_cells {}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend kept_nets [$net getName]
  foreach iterm [$net getITerms] {
    lappend kept_cells [[$iterm getInst] getName]
  }
}
set_dont_touch [get_nets $kept_nets]
set_dont_touch [get_cells [lsort -unique $kept_cells]]
puts "ECO: [llength $kept_nets] clock nets and [llength [lsort -unique $kept_cells]] cells on them kept"

source $::env(ECO_ROUND)
