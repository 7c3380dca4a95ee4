# coreg scan shift mode

# Clocks
#
# The tester drives both clock ports at 25 MHz in phase.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.36 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]

# The chip holds the arrival skew between the two clock ports within 0.2 ns,
# so every path between the clocks, lockup latches included, gets that much
# more uncertainty, both ways.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 0.56
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 0.56
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 0.25
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 0.25

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: every flip-flop takes its scan input, the clock gates are open,
# the reset ports bypass their synchronizers and the SRAMs are deselected
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]

# Design rules
#
# Held as in the functional mode, where the SRAM's addr and mask pins are
# explained.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical-corner Liberty only, so its arcs get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Tester ports, 40% of the period
set scan_in [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core -max 16.0 $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Reset ports
#
# In scan mode the reset ports reach the registers' clear pins through the
# bypass muxes, and the synchronizers' first stages still take them on D.
# The test protocol changes a reset only while both clocks are stopped and
# holds it inactive through shift and capture, so the ports are
# asynchronous here as in the func mode: each route is bounded to one
# period of its clock without the clock latency, and hold is not checked,
# since no clock edge comes near a reset change. This replaces a timing
# against the tester's clock that left the first stage's hold at -0.049 ns
# (fast corner) and could not be met without holding the port's capture.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 24.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Streams
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 16.0 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 16.0 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# AXI4-Lite register port
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                        s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                         s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg -max 16.0 $axil_in
set_input_delay {*}$cfg -min 0.0 $axil_in
set_output_delay {*}$cfg -max 16.0 $axil_out
set_output_delay {*}$cfg -min 0.0 $axil_out
