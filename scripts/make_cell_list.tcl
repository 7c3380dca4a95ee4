#!/usr/bin/env tclsh
# Qualified sky130_fd_sc_hd cell list and Liberty copies

set usage "usage: tclsh make_cell_list.tcl \[-kit DIR\] \[-corners LIST\] OUT_DIR
       tclsh make_cell_list.tcl -check LIBERTY.."

set kit_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set checked {}
set out_dir ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -kit     { set argv [lassign $argv kit_dir] }
        -corners { set argv [lassign $argv corners] }
        -check   { set checked $argv; set argv {} }
        default  { set out_dir $word }
    }
}
if {$out_dir eq "" && ![llength $checked]} {
    puts stderr $usage
    exit 2
}

# Removal rules
#
# In the order of the qualification list. A cell that no rule names is kept.
proc drive {name} {
    if {[regexp {_(\d+)$} $name -> strength]} { return $strength }
    return 0
}

proc stack_height {name} {
    # AOI and OAI cells are named by their input groups (a2111oi: one group
    # of two and three single inputs). The inner function stacks the largest
    # group on one side and the groups themselves on the other.
    if {![regexp {^[ao]((?:\d+b*)+)(?:oi|ai|o|a)_\d+$} $name -> groups]} { return 0 }
    set sizes [regexp -all -inline {\d} $groups]
    return [tcl::mathfunc::max [llength $sizes] {*}$sizes]
}

proc clock_tree_only {name} {
    expr {[regexp {^clk(buf|inv)_\d+$} $name] && [drive $name] > 8}
}

proc removal_reason {name} {
    if {[regexp {^lpflow_} $name]} {
        return "low-power-flow cell"
    }
    # Fill, tap, decap and antenna cells stay whatever their width (decap_12)
    if {[regexp {^(fill|tap|decap|diode)} $name]} {
        return ""
    }
    if {[regexp {^(dlygate|dlymetal|clkdlybuf)} $name]} {
        return "delay cell"
    }
    if {[regexp {^(nand|nor|and|or)4} $name]} {
        return "four-input NAND, NOR, AND or OR"
    }
    # The buffered forms (a41o, o2111a) are built on the same four-high stack
    if {[stack_height $name] >= 4} {
        return "AOI or OAI with a four-high stack"
    }
    if {[drive $name] > 8 && ![clock_tree_only $name]} {
        return "drive strength above 8"
    }
    return ""
}

# Liberty reading
#
# Cell groups sit at depth one inside the library group. Braces are counted
# outside strings and comments, and the text is copied line by line.
proc code_of {line} {
    regsub -all {/\*.*?\*/} $line "" line
    regsub -all {"[^"]*"} $line "" line
    return $line
}

proc depth_change {line} {
    set code [code_of $line]
    set without_opening [string length [string map [list "\{" ""] $code]]
    set without_closing [string length [string map [list "\}" ""] $code]]
    expr {$without_closing - $without_opening}
}

proc short_name {cell} {
    regsub {^sky130_(fd|ef)_sc_hd__} $cell "" name
    return $name
}

# Copy a Liberty file, leaving out the cells for which keep returns 0.
# Returns the names of the cells seen.
proc filter_liberty {source target keep_proc} {
    set in [open $source r]
    set out [expr {$target eq "" ? "" : [open $target w]}]
    set depth 0
    set skipping 0
    set seen {}
    while {[gets $in line] >= 0} {
        set header [expr {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]}]
        if {$header} {
            lappend seen $cell
            set skipping [expr {![$keep_proc [short_name $cell]]}]
        }
        incr depth [depth_change $line]
        if {!$skipping && $out ne ""} { puts $out $line }
        if {$skipping && $depth == 1} { set skipping 0 }
    }
    close $in
    if {$out ne ""} { close $out }
    if {$depth != 0} { error "$source: unbalanced braces" }
    return $seen
}

proc keep_all {name} { return 1 }
proc keep_qualified {name} { expr {[removal_reason $name] eq ""} }

# Check mode: fail on any cell of a Liberty file that the rules remove
if {[llength $checked]} {
    set bad 0
    foreach file $checked {
        foreach cell [filter_liberty $file "" keep_all] {
            set reason [removal_reason [short_name $cell]]
            if {$reason ne ""} {
                puts "$file: $cell ($reason)"
                incr bad
            }
        }
    }
    if {$bad} {
        puts "FAIL: $bad barred cells"
        exit 1
    }
    puts "PASS: [llength $checked] Liberty files hold qualified cells only"
    exit 0
}

# Qualified Liberty copies
file mkdir $out_dir
set reference ""
foreach corner $corners {
    set name sky130_fd_sc_hd__$corner.lib
    set source [file join $kit_dir lib $name]
    set target [file join $out_dir $name]
    set partial $target.partial
    set cells [filter_liberty $source $partial keep_qualified]
    if {$reference eq ""} {
        set reference [lsort $cells]
    } elseif {[lsort $cells] ne $reference} {
        error "$source holds other cells than the first corner"
    }
    file rename -force $partial $target
}

# Physical cells that have no Liberty view
set physical {}
foreach lef [glob [file join $kit_dir lef *.lef]] {
    set in [open $lef r]
    while {[gets $in line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> cell] && $cell ni $reference
                && [regexp {^(fill|tap|decap)} [short_name $cell]]} {
            lappend physical $cell
        }
    }
    close $in
}

# Lists
set kept {}
set tree {}
set removed {}
foreach cell $reference {
    set name [short_name $cell]
    set reason [removal_reason $name]
    if {$reason ne ""} {
        lappend removed "$cell\t$reason"
    } else {
        lappend kept $cell
        if {[clock_tree_only $name]} { lappend tree $cell }
    }
}
set kept [lsort -unique [concat $kept $physical]]

foreach {file lines} [list cells_qualified.txt $kept cells_clock_tree.txt $tree cells_removed.txt $removed] {
    set out [open [file join $out_dir $file] w]
    puts $out [join $lines \n]
    close $out
}

set counts [dict create]
foreach row $removed { dict incr counts [lindex [split $row \t] 1] }
dict for {reason count} $counts { puts [format "%4d %s" $count $reason] }
puts [format "%4d removed of %d, %d kept (%d for the clock tree only), %d physical cells added" \
    [llength $removed] [llength $reference] [expr {[llength $reference] - [llength $removed]}] [llength $tree] [llength $physical]]
