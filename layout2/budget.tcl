# Repair within the EM budget
#
# In the first layouts of release 2.0, every signal net over its EM limit
# was driven by a buffer or inverter of drive 8 that a repair had put on a
# long wire (see "Signal drivers"). The repairs of the route and ECO
# stages pick no buffer or inverter above drive 4. Gates may still be
# sized up.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_6 */sky130_fd_sc_hd__buf_8 */sky130_fd_sc_hd__buf_12
  */sky130_fd_sc_hd__buf_16 */sky130_fd_sc_hd__inv_6 */sky130_fd_sc_hd__inv_8 */sky130_fd_sc_hd__inv_12
  */sky130_fd_sc_hd__inv_16 */sky130_fd_sc_hd__bufbuf_8 */sky130_fd_sc_hd__bufbuf_16 */sky130_fd_sc_hd__bufinv_8
  */sky130_fd_sc_hd__bufinv_16 */sky130_fd_sc_hd__clkbuf_8 */sky130_fd_sc_hd__clkinv_8}]

# The probe cells are pads for test probes with their pin up on met5, and
# an antenna repair that took one as a buffer left a net that extraction
# could not join to it
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8}]
