# Release 1.1 ECO on the routed release 1.0 database
#
# A write to ID or STATUS answers SLVERR, and ID's version field reads 0x02.
# We add the decode of the read-only words in front of three existing
# response flip-flops and touch nothing else: no flip-flop is added, no
# existing cell moves, and only the nets whose pins change are routed again.

set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir
set rules_dir $pdk/libs.tech/openlane
set dbu [$block getDbUnitsPerMicron]

# Parasitics and timing of the release layout
proc extract_corners {tag} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::pnr_dir/${tag}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::pnr_dir/${tag}_$corner.spef
  }
}

extract_corners release
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Snapshot
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Registers by their RTL names
#
# Synthesis appends the flip-flop kind to each register's name (for
# example u_regs.state[0]$_DFFE_PN0P_), so we match the part before the $.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_regs\.[^$]+)\$} $name -> rtl_name]} {
    dict lappend registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "no single register $name in the database"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc register_output {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return $net
}

# Edits
global_route -start_incremental

set added {}
proc add_gate {name master connections} {
  set cell [$::db findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell u_regs.eco_$name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create $::block u_regs.eco_net_$name]
}

# Word 0 or 1: address bits 15:3 all zero
set address {}
foreach bit {3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set address $bit [register_output u_regs.address\[$bit\]]
}
foreach {group bits} {high {15 14 13} middle {12 11 10} low {9 8 7} bottom {6 5 4}} {
  set zero_$group [new_net zero_$group]
  add_gate zero_$group nor3_1 [list \
    A [dict get $address [lindex $bits 0]] \
    B [dict get $address [lindex $bits 1]] \
    C [dict get $address [lindex $bits 2]] \
    Y [set zero_$group]]
}
set upper_nonzero [new_net upper_nonzero]
add_gate upper_nonzero nand3_1 [list A $zero_high B $zero_middle C $zero_low Y $upper_nonzero]
set lower_nonzero [new_net lower_nonzero]
add_gate lower_nonzero nand2b_1 [list A_N [dict get $address 3] B $zero_bottom Y $lower_nonzero]
set readonly_hit [new_net readonly_hit]
add_gate readonly_hit nor2_1 [list A $upper_nonzero B $lower_nonzero Y $readonly_hit]

# Execute state, code 3 of the access sequence
set execute [new_net execute]
add_gate execute and3b_1 [list \
  A_N [register_output u_regs.state\[2\]] \
  B [register_output u_regs.state\[0\]] \
  C [register_output u_regs.state\[1\]] \
  X $execute]

# Refused write and ID read
set is_write [register_output u_regs.is_write]
set write_refused [new_net write_refused]
add_gate write_refused and3_1 [list A $readonly_hit B $execute C $is_write X $write_refused]
set id_read_enable [new_net id_read_enable]
add_gate id_read_enable nor2_1 [list \
  A $is_write \
  B [register_output u_regs.address\[2\]] \
  Y $id_read_enable]
set id_read [new_net id_read]
add_gate id_read and3_1 [list A $readonly_hit B $execute C $id_read_enable X $id_read]

# Response flip-flops
#
# Each keeps its release next-state logic, now feeding one new gate in
# front of its D pin: BRESP[1] is forced to 1 on a refused write, and
# RDATA[9:8] of an ID read to the new version bits.
proc retarget {register_name gate master force_pin force_net} {
  set d_pin [[register $register_name] findITerm D]
  set old_d [$d_pin getNet]
  $d_pin disconnect
  set new_d [new_net ${gate}_d]
  $d_pin connect $new_d
  return [add_gate $gate $master [list $force_pin $force_net B $old_d X $new_d]]
}

set bresp_gate [retarget u_regs.s_axil_bresp\[1\] bresp_error or2_1 A $write_refused]
set rdata9_gate [retarget u_regs.s_axil_rdata\[9\] rdata_version_1 or2_1 A $id_read]
set rdata8_gate [retarget u_regs.s_axil_rdata\[8\] rdata_version_0 and2b_1 A_N $id_read]
puts "ECO: [llength $added] cells added"

# Supply pins of the new cells
if {[llength [$block getGlobalConnects]] == 0} {
  error "the database has no global connections for the new cells' supply pins"
}
global_connect
check_supply_pins

# Placement of the new cells
#
# The response flip-flops lie far apart (BRESP[1] beside the address
# registers, RDATA[9:8] about 0.9 mm away), so the three gates in front of
# them sit at their flip-flops, and every other gate starts at the mean of
# the cells that drive it, found by repeated averaging with the release
# cells fixed. The decode thus stays beside the registers that it reads.
# A release net that would reach a gate over more than 100 um gets a
# buffer beside its driver, so that its own loads keep their slew, and a
# new net over 300 um gets a buffer halfway.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drivers {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend result [$driver getInst]
    }
  }
  return $result
}

proc position {inst} {
  if {[dict exists $::start [$inst getName]]} {
    return [dict get $::start [$inst getName]]
  }
  return [center $inst]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

proc mean {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set anchored [list $bresp_gate $rdata9_gate $rdata8_gate]
set start {}
foreach inst $added {
  dict set start [$inst getName] {0 0}
}
foreach inst $anchored {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      dict set start [$inst getName] [center [$iterm getInst]]
    }
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $anchored $inst] >= 0} continue
    dict set start [$inst getName] [mean [lmap driver [drivers $inst] {position $driver}]]
  }
}

# Buffers beside far release drivers
set buffers 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $added [$driver getInst]] >= 0} continue
    if {[distance [center [$driver getInst]] [position $inst]] <= 100} continue
    set buffered [new_net buffer_$buffers]
    $iterm disconnect
    $iterm connect $buffered
    set buffer [add_gate buffer_$buffers buf_4 [list A $net X $buffered]]
    dict set start [$buffer getName] [center [$driver getInst]]
    puts "ECO: [$buffer getName] beside [[$driver getInst] getName] drives [$inst getName]"
    incr buffers
  }
}

# Buffers halfway along long new nets
foreach inst $added {
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]}
  }] 0]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : [position [$iterm getInst]]} }]
  set far [mean $loads]
  if {[distance [position $inst] $far] <= 300} continue
  set repeated [new_net buffer_$buffers]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $repeated
  }
  set buffer [add_gate buffer_$buffers buf_4 [list A $net X $repeated]]
  dict set start [$buffer getName] [mean [list [position $inst] $far]]
  puts "ECO: [$buffer getName] halfway from [$inst getName]"
  incr buffers
}
global_connect

# Drive strengths
#
# Drive 1 of these gates gave 0.8 ns transitions at the slow corner over
# 60 um, so logic gates take drive 2, and drive 4 where the output spans
# more than 150 um.
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![regexp {_1$} $master]} continue
  set points [list [position $inst]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    foreach other [[$iterm getNet] getITerms] {
      lappend points [position [$other getInst]]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set master [regsub {_1$} $master [expr {$span > 150 ? "_4" : "_2"}]]
  $inst swapMaster [$db findMaster $master]
  puts [format "ECO: %-28s %-26s output span %6.1f um" [$inst getName] $master $span]
}

set window [expr {round(8.0 * $dbu)}]
set fill_removed 0
foreach inst $added {
  lassign [dict get $start [$inst getName]] x y
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
    set box [$fill getBBox]
    if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
    if {[$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
    odb::dbInst_destroy $fill
    incr fill_removed
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts "ECO: $fill_removed fill cells taken out around the new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement -verbose

# No release cell may have moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] release cells moved: [join [lrange $moved 0 9] {, }]"
}

set distance {}
foreach inst $added {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [center $inst] x y
  lappend distance [format %.1f [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
}
puts "ECO: new cells placed [join $distance {, }] um from their starts"

# Routing of the touched nets
#
# A net is routed again when its pins changed. Every other net keeps its
# detailed wires, which the router loads as they are.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched] nets to route: [join [lmap net $touched {$net getName}] {, }]"

global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $report_dir/eco_drc.rpt -verbose 1
if {[file exists $report_dir/eco_drc.rpt] && [file size $report_dir/eco_drc.rpt] > 0} {
  error "routing violations left after the ECO, see $report_dir/eco_drc.rpt"
}
if {[check_antennas -report_file $report_dir/eco_antenna.rpt]} {
  error "antenna violations after the ECO, see $report_dir/eco_antenna.rpt"
}

# Timing and electrical checks of the touched logic
#
# The new gates drive one load each over a few microns, so no repair is
# expected. Any slew, capacitance or hold miss on a touched net stops the
# stage rather than letting a repair reach into the release's logic.
extract_corners eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set endpoints [lmap name {u_regs.s_axil_bresp[1] u_regs.s_axil_rdata[9] u_regs.s_axil_rdata[8]} {
  format %s/D [[register $name] getName]
}]
foreach endpoint $endpoints {
  report_checks -path_delay max -to [get_pins $endpoint] -format end -digits 3
  report_checks -path_delay min -to [get_pins $endpoint] -format end -digits 3
  foreach delay {max min} {
    set slack [get_property [get_pins $endpoint] slack_$delay]
    if {$slack < 0} {
      error "$delay slack $slack at $endpoint"
    }
  }
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [utl::teeStringEnd]
set touched_pins {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    dict set touched_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [$net getName]
  }
}
set failed {}
foreach line [split $violations \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && [dict exists $touched_pins $pin]} {
    lappend failed "$pin on [dict get $touched_pins $pin]"
  }
}
if {[llength $failed]} {
  error "electrical violations on touched nets: [join $failed {, }]"
}

save_stage 10_eco
