# Picture of the clock trees in a routed DEF of coreg, and their buffers per level
#
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/clock_tree_image.tcl
#
# IMAGE_DEF names the DEF (build/pnr/final/coreg.def), IMAGE_FILE the PNG
# (build/pnr/coreg_clock_tree.png), IMAGE_WIDTH its width in pixels (1600)
# and IMAGE_NAME the layout in the title (the DEF's design name).
# IMAGE_BAND sets the levels that share a colour (enough for 8 colours at
# most). The drawing is done by clock_tree_image.py with KLayout.

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set pnr_dir [setting PNR_DIR $root/build/pnr]
set def [setting IMAGE_DEF $pnr_dir/final/coreg.def]
set image [setting IMAGE_FILE $pnr_dir/coreg_clock_tree.png]

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pnr_dir/views/sky130_fd_sc_hd.lef
read_lef $pnr_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $def
set block [ord::get_db_block]

# Tree walk
#
# A cell on the tree that drives a clock net is a buffer or an inverter if
# it has one signal input and one output, and a clock gate otherwise. The
# gates count as a level, since the cells after them are one stage further
# from the port. A buffer with an open output, placed as a dummy load, is
# a sink like a register and is not counted.
set cells {}
set net_level {}
set clocks {core_clk cfg_clk}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock in $def"
  }
  set front [list [$port getNet]]
  dict set net_level [[$port getNet] getName] 0
  set level 0
  while {[llength $front] > 0} {
    incr level
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output [$pin getNet]
          }
        }
        if {$output eq "" || [$output getSigType] ne "CLOCK"} continue
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
          }
        }
        if {$inputs == 1 && $outputs == 1} {
          set kind [expr {[string match *inv* [$master getName]] ? "inverter" : "buffer"}]
        } else {
          set kind gate
        }
        set box [$inst getBBox]
        lappend cells [list $level $clock $kind [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![dict exists $net_level [$output getName]]} {
          dict set net_level [$output getName] $level
          lappend next $output
        }
      }
    }
    set front $next
  }
}

if {[llength $cells] == 0} {
  error "no clock buffer on the trees of $def"
}

# Buffers per level
set per_level {}
foreach clock $clocks {
  dict set depth $clock 0
  dict set tree_buffers $clock 0
  dict set tree_gates $clock 0
}
foreach cell $cells {
  lassign $cell level clock kind
  if {$level > [dict get $depth $clock]} {
    dict set depth $clock $level
  }
  if {$kind eq "gate"} {
    dict incr tree_gates $clock
  } else {
    dict incr per_level $level
    dict incr tree_buffers $clock
  }
}
foreach level [lsort -integer [dict keys $per_level]] {
  puts "level $level: [dict get $per_level $level] buffers"
}
foreach clock $clocks {
  puts "$clock: max depth [dict get $depth $clock], buffers [dict get $tree_buffers $clock],\
    clock gates [dict get $tree_gates $clock]"
}

# Shapes for the drawing
#
# Wires are written as centre lines, because a clock wire is well under a
# pixel wide at this scale. The points of a path join into segments across
# its vias, and a junction or a new path starts afresh. Deleting a decoder
# from Tcl frees it twice and aborts the session, so one serves every net.
set decoder [odb::dbWireDecoder]
proc wire_segments {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  $decoder begin $wire
  set segments {}
  set last ""
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend segments [concat $last $point]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return $segments
}

set data [file tempfile data_file]
puts $data "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $data "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $data "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach clock $clocks {
  set box [[$block findBTerm $clock] getBBox]
  puts $data "port $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}
foreach cell $cells {
  puts $data "cell $cell"
}
set loose 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set level -1
  if {[dict exists $net_level [$net getName]]} {
    set level [dict get $net_level [$net getName]]
  } else {
    incr loose
  }
  foreach segment [wire_segments $net] {
    puts $data "wire $level $segment"
  }
}
close $data
if {$loose > 0} {
  puts "clock nets off the trees, drawn in grey: $loose"
}

# Drawing
set helper [file rootname [file normalize [info script]]].py
try {
  exec [setting PYTHON_EXE python3] $helper $data_file $image \
    --name [setting IMAGE_NAME [$block getName]] --width [setting IMAGE_WIDTH 1600] \
    --band [setting IMAGE_BAND 0] >@ stdout 2>@ stderr
} finally {
  file delete $data_file
}
puts "wrote $image"
