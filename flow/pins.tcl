# Pin placement

source [file join [file dirname [info script]] setup.tcl]

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Macro edges
#
# Regions follow the macros that the floorplan placed, found by master and
# wrapper name: the band between the rows for the streams, and the south
# row for the register port, clocks and scan.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {[regexp {u_(lb[0-9]|coef[01]|phasor)\W+u_sram$} [$inst getName] -> role]} {
    set box [$inst getBBox]
    dict set edges $role [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
  }
}
lassign [dict get $edges lb3] lb3_x0 lb3_y0 lb3_x1 lb3_y1
lassign [dict get $edges coef0] coef0_x0 coef0_y0 coef0_x1 coef0_y1
lassign [dict get $edges lb0] lb0_x0 lb0_y0 lb0_x1 lb0_y1
set band_y0 [expr {$lb3_y1 + 60}]
set band_y1 [expr {$lb0_y0 - 60}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# SLC input on the west edge, in the band
set stream_in [concat [bus s_axis_tdata 32] s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready]
set_io_pin_constraint -region left:$band_y0-$band_y1 -pin_names $stream_in -group -order

# Resampled output on the east edge, in the band next to the output FIFO
set stream_out [concat [bus m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready]
set_io_pin_constraint -region right:$band_y0-$band_y1 -pin_names $stream_out -group -order

# AXI4-Lite on the south edge under u_lb3. The register file sits above
# the south row and is reached through the channel beside u_lb3.
set axil [concat \
  [bus s_axil_awaddr 16] s_axil_awvalid s_axil_awready \
  [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
  [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
  [bus s_axil_araddr 16] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready]
set_io_pin_constraint -region bottom:$lb3_x0-$lb3_x1 -pin_names $axil -group -order

# Clocks and resets in the mouth of the channel between u_lb3 and u_coef0,
# from where the trees rise to the band
set entry {cfg_rst_n cfg_clk core_clk core_rst_n}
set_io_pin_constraint -region bottom:$lb3_x1-$coef0_x0 -pin_names $entry -group -order

# Scan ports under u_coef0
set scan [concat scan_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set_io_pin_constraint -region bottom:$coef0_x0-$coef0_x1 -pin_names $scan -group -order

# Nothing on the north edge
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -exclude top:*

save_stage 3_pins
