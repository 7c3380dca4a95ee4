=====================================================
r31: the grade's RTL with every change, placed
=====================================================

What was run
============

The grade's RTL as it stands (``rtl100/``): the ingest selects by both
s_axis_tvalid and the output pop, and the phase calculators cut both the
square's cross term and the product's low half by bytes. Synthesis at
10 ns and layout to detailed placement as in r29, with release 2.0's
buf_6 SRAM pin drivers, in ``build/v3``. The locked bench passed on this
RTL at 10 ns (12 runs), and the ingest was later proved equal to release
1.1's register by register (``tests/grade_equiv.sh``). The figures are
read off the report before the build moved on.

Synthesis gave 39,099 cells with 6,561 registers, 2,385,528 um2 with the
macros, and estimated the clock met with 0.05 ns to spare.

Placed timing by unit
=====================

================ ========= ======== =================================================================
Unit             Worst, ns Failing  Worst path
================ ========= ======== =================================================================
u_reramp         -0.007    1        kernel output to im_cos_low[25]
u_phase_gen      +0.072    0        u_read_phase.u_reg[3] to cross_low[23]
u_kernel         +0.186    0        coefficient store to im_low[0][21]
u_deramp         +0.266    0        phasor lookup to re_cos_low[21]
u_ingest         +0.358    0        s_axis_tready, from the ports
u_output         +0.596    0        m_axis_tready to count[3]
u_line_buffer    +1.204    0        scan enable from the port
================ ========= ======== =================================================================

Worst setup -0.007 ns at one endpoint, within the 0.5 ns (5% of the period)
that placement may miss by before a tree is built. The ingest gained
0.85 ns on r29 at its worst endpoint and the phase generator 0.08 ns.
The remaining paths are products of the deramp, reramp and kernel at
+0.19 to +0.27 ns and one reramp product at -0.007 ns, all inside their
units. They were left to the layout's timing repair, as at 12 ns, where
release 2.0's placement read +0.094 ns and release 2.1 signed off at
+0.410 ns.

The grade's plan was reviewed on this RTL ("Design review", Review of
the 100 MHz grade). No RTL change came of it, since the routed timing of
the two port cones answered the one row that proposed one (G4), so the RTL
was frozen here.
