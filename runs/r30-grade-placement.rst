==================================================
r30: the first changes to the grade's RTL, placed
==================================================

What was run
============

The grade's RTL with its first two changes, both at causes that run r29
showed: the ingest computes its beat-dependent next state for both values
of s_axis_tvalid and lets the port select, and the phase calculators cut
the low half of the product by bytes of Q. Synthesis at 10 ns and layout
to detailed placement as in r29 (buf_6 SRAM pin drivers), in
``build/v3``; the locked bench passed on the RTL at 10 ns. The build's
tree was replaced by r31's, so the figures below were read off its
report while it stood.

Synthesis gave 39,209 cells with 6,529 registers and estimated the clock
met with 0.03 ns to spare.

Placed timing by unit
=====================

================ ========= ======== =================================================================
Unit             Worst, ns Failing  Worst path
================ ========= ======== =================================================================
u_ingest         -0.096    1        m_axis_tready to s_axis_tready, through u_output's pop and the
                                    ingest's credit
u_phase_gen      -0.086    2        u_write_phase.u_reg[23] to square_cross[29]
u_deramp         +0.131    0        phasor lookup to im_sin_low[19]
u_reramp         +0.177    0        kernel to im_cos_low[22]
u_kernel         +0.333    0        coefficient store to im_high[4][15]
u_output         +0.463    0        m_axis_tready to m_axis_tdata[0]
================ ========= ======== =================================================================

Worst setup -0.096 ns, TNS -0.203 ns. The s_axis_tvalid cone now ends in a
select and no longer shows among the worst paths of the ingest. The low
product left the list.

Cause and fix
=============

Two paths of the same kinds remained. m_axis_tready enters at the east
edge, 5.0 ns into the cycle, and crosses 1.7 mm of die to the ingest,
where the output pop took part in the credit's add and compare. The
square's cross term (16 by 17 bits in one cycle) was the next multiplier
in line. The ingest's next state is computed for both values of the pop
as well, and the cross term is cut by bytes of Ul like the product (run
r31).
