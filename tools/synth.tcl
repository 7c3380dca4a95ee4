# coreg synthesis at the slow corner, with the qualified cell list

# Words: name=value
set settings [dict create threads 8 out build/synth lib build/lib sdc constraints/coreg_func.sdc]
foreach word $argv {
    lassign [split $word =] name value
    dict set settings $name $value
}
set out [dict get $settings out]
set lib_dir [dict get $settings lib]
file mkdir $out
set_thread_count [dict get $settings threads]

# Libraries, macros last
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

# LEF gives the wires, so no wire-load model is used
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef

# Cells left to other steps
#
# The strong clock buffers are qualified for the clock tree only, and the
# probe and spare cells are placed by hand if at all. and2_0 stays out for
# the layout: its nitride poly cut lies 0.1 to 0.2 um from its left edge,
# and beside a dozen common cells (buf_1, o21ai_0, decap_12 and more) the
# gap to theirs is under the 0.27 um of rule npc.2; and2_1 is its twin
# without that shape. The layout's repairs leave it out too.
set in [open $lib_dir/cells_clock_tree.txt r]
set tree_only [split [string trim [read $in]] \n]
close $in
set_dont_use [concat $tree_only {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__and2_0}]

# Sources, the package first
set sources [glob rtl/*.sv]
set sources [concat rtl/coreg_pkg.sv [lsort [lsearch -all -inline -not $sources rtl/coreg_pkg.sv]]]
read_rtl -top coreg $sources

# Registers stay as written, with their own polarity, so that sign-off's
# register-by-register comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay apart for the cell count
set units {coreg_ingest coreg_phase_gen coreg_phasor coreg_deramp coreg_line_buffer coreg_rotator
           coreg_coef_store coreg_kernel coreg_reramp coreg_output coreg_table_port coreg_regs}
set_keep_hierarchy $units

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Synthesis closes on a late derate 5% above the sign-off one, which leaves
# layout room for its wires for about 1.5% more cells
set_timing_derate -late 1.10

# Instantiated clock gates, reset bypass muxes and the SRAMs stay as
# placed. The wrappers name them u_cell, u_bypass and u_sram.
set kept {}
foreach instance [get_cells -hierarchical {*u_cell *u_sram *u_bypass}] {
    if {[regexp "^(sky130_fd_sc_hd__sdlclkp_\\d+|sky130_fd_sc_hd__mux2_1|$sram)\$" [get_property $instance ref_name]]} {
        lappend kept $instance
    }
}
set_dont_touch $kept

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells_by_unit.txt
report_check_types > $out/design_rules.txt

# Cell count by unit: cells, flip-flops and area of each module of the report
set in [open $out/cells_by_unit.txt r]
set rows {}
set module ""
while {[gets $in line] >= 0} {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        if {$module eq "design hierarchy"} { set module total }
        dict set rows $module {0 0 0}
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        dict set rows $module [lreplace [dict get $rows $module] 0 1 $count $area]
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+[\d.]+\s+sky130_fd_sc_hd__s?e?df} $line -> count]} {
        lassign [dict get $rows $module] cells area flops
        dict set rows $module [list $cells $area [expr {$flops + $count}]]
    }
}
close $in
set table [open $out/units.txt w]
puts $table [format "%-20s %8s %8s %14s" unit cells flops "area (um2)"]
dict for {module row} $rows {
    lassign $row cells area flops
    puts $table [format "%-20s %8d %8d %14.1f" $module $cells $flops $area]
}
close $table

write_netlist -flat -paths $out/coreg.v
