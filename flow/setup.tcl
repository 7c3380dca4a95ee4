# Views, design and constraints for every stage of the coreg layout

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set pdk $::env(PDK_ROOT)/sky130A

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set pnr_dir [setting PNR_DIR $root/build/pnr]
set view_dir $pnr_dir/views
set lib_dir [setting LIB_DIR $root/build/lib]
set netlist [setting NETLIST $root/build/synth/coreg.v]
set sdc_file [setting SDC_FILE $root/constraints/coreg_func.sdc]
set design coreg
file mkdir $view_dir

# Kit views
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_dir $pdk/libs.ref/sky130_sram_macros
set tech_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set corner_libs {}
foreach corner [setting CORNERS {slow fast}] {
  dict set corner_libs $corner [dict get {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
  } $corner]
}

# Run-time SRAM views
#
# The LEF states no antenna values, so nets into the macro could break the
# ratio in the GDS while the checker passes. Every input gets a gate area.
# The Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no cell meets
# at the slow corner; the copy drops that limit and the SDC sets its own.
proc write_if_changed {path text} {
  if {[file exists $path]} {
    set in [open $path r]
    set old [read $in]
    close $in
    if {$old eq $text} return
  }
  set temporary $path.[pid]
  set out [open $temporary w]
  puts -nonewline $out $text
  close $out
  file rename -force $temporary $path
}

set in [open $sram_dir/lef/$sram.lef r]
set text [read $in]
close $in
regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
set sram_lef $view_dir/$sram.lef
write_if_changed $sram_lef $text

set in [open $sram_dir/lib/${sram}_TT_1p8V_25C.lib r]
set text [read $in]
close $in
regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
set sram_lib $view_dir/${sram}_TT_1p8V_25C.lib
write_if_changed $sram_lib $text

# Run-time cell view
#
# The kit's LEF gives the diode's pin a gate area (0.43 um2) besides its
# diffusion, which the sign-off view of the cells does not. Each diode then
# counted as nearly three D pins of gate, and the router and the antenna
# repair passed nets with a diode that sign-off failed. The copy drops it.
set in [open $cell_lef r]
set text [read $in]
close $in
if {![regsub {(\n\s*PIN DIODE\s+DIRECTION INPUT ;\s+USE SIGNAL ;)\n\s*ANTENNAGATEAREA [0-9.]+ ;} $text {\1} text]} {
  error "no gate area on the diode pin in $cell_lef"
}
set cell_lef $view_dir/[file tail $cell_lef]
write_if_changed $cell_lef $text

# Timing views
define_corners {*}[dict keys $corner_libs]
dict for {corner lib} $corner_libs {
  read_liberty -corner $corner $lib_dir/$lib
  read_liberty -corner $corner $sram_lib
}

# Design
#
# A stage starts from the database of the stage before it (DESIGN_DB), or
# from the synthesized netlist at the floorplan.
set design_db [setting DESIGN_DB ""]
if {$design_db eq ""} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $netlist
  link_design $design
} else {
  read_db $design_db
}
set db [ord::get_db]
set block [ord::get_db_block]

# Constraints
#
# The flow reads the functional constraints with scan_en left free, so that
# the timer sees the shift paths through the scan inputs and holds them too.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}

# The timer drops a constraint whose objects the design lacks with only a
# warning, so any warning while the constraints are read stops the stage.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} [utl::teeStringEnd]]
if {[llength $sdc_warnings]} {
  error "[llength $sdc_warnings] warnings while reading $sdc_file:\n[join $sdc_warnings \n]"
}
unset_case_analysis [get_ports scan_en]

# Electrical repair in every mode
#
# With scan_mode held at 0 the timer gives the nets behind it (the SRAM
# chip-select hold and the reset bypass) no transition, so repair left one
# inverter driving them across the die at 0.8 ns. Sign-off holds every net
# to the slew limit in either value, so the case analysis is lifted while
# repair_design runs.
proc repair_design_all_modes {args} {
  unset_case_analysis [get_ports scan_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
}

# Parasitics estimates
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Cells
#
# The qualified Liberty holds only cells the customer allows. Of those, the
# drive-16 clock cells are kept for the clock tree.
set clock_only_cells [list sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16]
set_dont_use $clock_only_cells

# and2_0 breaks rule npc.2 (nitride poly cut spacing, 0.27 um) beside about
# a dozen common cells, whose cut comes within that of its own at the shared
# edge; synthesis leaves it out for the same reason, so repairs do too
set_dont_use sky130_fd_sc_hd__and2_0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set fill_cells [list sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8]
set site unithd

# Keep-out around the macros, for cells and for the core grid alike
set macro_halo 3.0

# Every flip-flop of the kit has a scan twin of the same drive, named with
# a leading s (dfrtp_1 and sdfrtp_1, edfxtp_1 and sedfxtp_1)
proc scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix cell]} {
    return ${prefix}s$cell
  }
  return ""
}

# Routing layers, set once the tracks exist
set signal_layers met1-met4
set clock_layers met3-met4
if {$design_db ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Unconstrained endpoints
#
# The timer also lists an endpoint that only a set_max_delay from an
# asynchronous port bounds, such as a reset synchronizer's first stage, so
# an endpoint counts only if it has no setup slack either.
proc check_endpoints {stage} {
  set report $::pnr_dir/reports/${stage}_endpoints.rpt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints > $report
  set in [open $report r]
  set lines [split [read $in] \n]
  close $in
  set bounded 0
  set open {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
    }
    if {$object ne "" && [get_property $object slack_max] ne "INF"} {
      incr bounded
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconstrained endpoints: [join [lrange $open 0 19] {, }]"
  }
  puts "unconstrained endpoints: none, $bounded bounded by a path delay alone"
}

# Supply pins
#
# The grid check passes a cell whose supply pins are on no net at all, so
# every supply pin is held to a net of its kind here.
proc check_supply_pins {} {
  set open {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [join [lrange $open 0 19] {, }]"
  }
}

# Stage output
proc save_stage {name} {
  if {[llength [$::block getGlobalConnects]]} {
    global_connect
  }
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}
