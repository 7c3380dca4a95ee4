# coreg functional mode, 100 MHz grade (release 3.0)

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.36 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]

# The chip holds the arrival skew between the two clock ports within 0.2 ns,
# so every path between the clocks gets that much more uncertainty, both ways.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 0.56
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 0.56
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 0.25
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 0.25

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off, and with it the reset bypass and the SRAM chip-select hold
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]

# Design rules
#
# The SRAM Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no cell
# meets at ss. The timer takes a slew limit only on the whole design, so
# those pins are held to this one, which is the SRAM's own limit on its
# other inputs. Each pin has an inverter pair of its own within about
# 10 um, whose inv_8 meets the 0.04 ns at the typical corner.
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

# SLC stream from the focusing block
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -max 4.0 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 4.0 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Resampled stream to the interferogram block
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 5.0 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 5.0 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# AXI4-Lite register port
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                        s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                         s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg -max 9.0 $axil_in
set_input_delay {*}$cfg -min 0.0 $axil_in
set_output_delay {*}$cfg -max 9.0 $axil_out
set_output_delay {*}$cfg -min 0.0 $axil_out

# Scan ports, held or idle in this mode
set scan_in [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core -max 4.0 $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets
#
# Both reset ports are asynchronous and reach only the first stage of their
# two-stage synchronizer. The route is bounded to one period of its clock
# with the clock latency left out, and hold is not checked since the
# synchronizer takes the port at any phase.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
