#!/usr/bin/env tclsh
# Hold-buffer share of the standard-cell area in a DEF

set usage "usage: tclsh check_hold_share.tcl \[-limit PERCENT\] \[-prefix NAME\] -lef LEF.. DEF"

# Timing repair names every hold buffer it inserts hold<N>, at the tree
# and at global route alike.
set limit 8.0
set prefix hold
set lefs {}
set def ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -limit  { set argv [lassign $argv limit] }
        -prefix { set argv [lassign $argv prefix] }
        -lef    { set argv [lassign $argv lef]; lappend lefs $lef }
        default { set def $word }
    }
}
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}
if {$def eq "" || ![llength $lefs]} {
    puts stderr $usage
    fail "no DEF or no LEF given"
}

# Sizes and classes of the masters
set sizes [dict create]
set classes [dict create]
foreach lef $lefs {
    if {[catch {open $lef r} in]} {
        fail "cannot read $lef"
    }
    set macro ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            dict set classes $macro ""
        } elseif {$macro ne "" && [regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class]} {
            dict set classes $macro $class
        } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
            set macro ""
        }
    }
    close $in
}

# Components
#
# Only plain CORE cells count, so fill, decap, taps, antenna diodes and the
# SRAMs are left out of both sides.
if {[catch {open $def r} in]} {
    fail "cannot read $def"
}
set declared -1
set listed 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set unknown {}
set inside 0
while {[gets $in line] >= 0} {
    if {!$inside} {
        if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
            set inside 1
        }
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} continue
    incr listed
    if {![dict exists $sizes $master]} {
        lappend unknown $master
        continue
    }
    if {[dict get $classes $master] ne "CORE"} continue
    set area [dict get $sizes $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "^${prefix}\[0-9\]+\$" $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters $master
    }
}
close $in

if {$declared < 0} {
    fail "no COMPONENTS section in $def"
}
if {$listed != $declared} {
    fail "$listed components read of the $declared that $def declares"
}
if {[llength $unknown]} {
    fail "[llength $unknown] components of masters missing from the LEFs: [lrange [lsort -unique $unknown] 0 4]"
}
if {$cell_area <= 0} {
    fail "no standard cells in $def"
}

dict for {master count} $hold_masters {
    puts [format "%-32s %6d" $master $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f%% (%d hold buffers, %.0f of %.0f um2 of standard cells)" $share $hold_count $hold_area $cell_area]
if {$share > $limit} {
    fail "$figure, above $limit%"
}
puts "PASS: $figure"
