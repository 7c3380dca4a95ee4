#!/usr/bin/env tclsh
# Netlist check against the qualified cell list

set usage "usage: tclsh check_cell_list.tcl \[-lists DIR\] \[-clocks PORTS\] \[-macros CELLS\] \[-top MODULE\] NETLIST.."

set list_dir build/lib
set clock_ports {core_clk cfg_clk}
set macros {sky130_sram_2kbyte_1rw1r_32x512_8}
set top ""
set netlists {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lists  { set argv [lassign $argv list_dir] }
        -clocks { set argv [lassign $argv clock_ports] }
        -macros { set argv [lassign $argv macros] }
        -top    { set argv [lassign $argv top] }
        default { lappend netlists $word }
    }
}
if {![llength $netlists]} {
    puts stderr $usage
    exit 2
}

proc read_list {file} {
    set in [open $file r]
    set names [lsearch -all -inline -not [split [read $in] \n] ""]
    close $in
    return $names
}

set qualified [dict create]
foreach cell [read_list [file join $list_dir cells_qualified.txt]] { dict set qualified $cell 1 }
set tree_only [read_list [file join $list_dir cells_clock_tree.txt]]

# Netlist reading
#
# Structural Verilog only: module headers, declarations, assigns and
# instances with pins connected by name. Escaped names end at white space.
set modules [dict create]
foreach file $netlists {
    set in [open $file r]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text " " text
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {[regexp {\mmodule\s+([^\s(;#]+)\s*[(;#](.*)} $chunk -> name body]} {
            dict set modules [string trimleft $name \\] $body
        }
    }
}

proc plain {net} {
    string trim [string trimleft [string trim $net] \\]
}

# {instance {type pins}} and net aliases of one module
proc parse_module {body} {
    set instances [dict create]
    set aliases {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            lappend aliases [plain $right] [plain $left]
            continue
        }
        if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|parameter|localparam|assign)\M} $statement]} continue
        if {![regexp {^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\((.*)\)$} $statement -> type instance connections]} continue
        set pins [dict create]
        foreach {-> pin net} [regexp -all -inline {\.\s*(\w+)\s*\(([^()]*)\)} $connections] {
            dict set pins $pin [plain $net]
        }
        dict set instances [plain $instance] [list [string trimleft $type \\] $pins]
    }
    return [list $instances $aliases]
}

set parsed [dict create]
dict for {name body} $modules { dict set parsed $name [parse_module $body] }

if {$top eq ""} {
    set inner {}
    dict for {name content} $parsed {
        dict for {instance entry} [lindex $content 0] { lappend inner [lindex $entry 0] }
    }
    set top [lindex [lmap name [dict keys $parsed] { expr {$name in $inner ? [continue] : $name} }] 0]
}
if {![dict exists $parsed $top]} {
    puts stderr "no module $top in [join $netlists]"
    exit 2
}

# Clock nets
#
# Clocks enter at the named ports of the top and pass through buffers,
# inverters, clock gates, assigns and module ports. A clock-tree-only cell
# passes only if its input is such a net.
proc passes_clock {type} {
    if {[regexp {__(sdlclkp|dlclkp)_\d+$} $type]} { return {CLK GCLK} }
    if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufbuf|bufinv)_\d+$} $type]} { return {A {X Y}} }
    return {}
}

set clocks [dict create]
foreach port $clock_ports { dict set clocks $top $port 1 }
set changed 1
while {$changed} {
    set changed 0
    dict for {module content} $parsed {
        if {![dict exists $clocks $module]} continue
        lassign $content instances aliases
        foreach {from to} $aliases {
            if {[dict exists $clocks $module $from] && ![dict exists $clocks $module $to]} {
                dict set clocks $module $to 1
                set changed 1
            }
        }
        dict for {instance entry} $instances {
            lassign $entry type pins
            set targets {}
            if {[dict exists $parsed $type]} {
                dict for {pin net} $pins {
                    if {[dict exists $clocks $module $net]} { lappend targets $type $pin }
                }
            } elseif {[llength [set arc [passes_clock $type]]]} {
                lassign $arc input outputs
                if {[dict exists $pins $input] && [dict exists $clocks $module [dict get $pins $input]]} {
                    foreach output $outputs {
                        if {[dict exists $pins $output]} { lappend targets $module [dict get $pins $output] }
                    }
                }
            }
            foreach {place net} $targets {
                if {![dict exists $clocks $place $net]} {
                    dict set clocks $place $net 1
                    set changed 1
                }
            }
        }
    }
}

# Offenders
set count 0
set offenders {}
dict for {module content} $parsed {
    dict for {instance entry} [lindex $content 0] {
        lassign $entry type pins
        incr count
        if {[dict exists $parsed $type] || $type in $macros} continue
        if {![dict exists $qualified $type]} {
            lappend offenders "$module/$instance $type: not on the qualified list"
        } elseif {$type in $tree_only} {
            set input [expr {[dict exists $pins A] ? [dict get $pins A] : ""}]
            if {![dict exists $clocks $module $input]} {
                lappend offenders "$module/$instance $type: clock-tree cell on $input, which is no clock net"
            }
        }
    }
}

if {$count == 0} {
    puts "FAIL: no instances read from [join $netlists]"
    exit 1
}
foreach line $offenders { puts $line }
if {[llength $offenders]} {
    puts "FAIL: [llength $offenders] of $count instances break the qualified cell list"
    exit 1
}
puts "PASS: $count instances, all on the qualified cell list"
