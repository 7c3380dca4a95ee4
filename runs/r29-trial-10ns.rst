=====================================================
r29: release 1.1's RTL at 10 ns, placed (the trial)
=====================================================

What was run
============

Release 1.1's patched RTL, unchanged, synthesized at core_clk 10.0 ns
and cfg_clk 20.0 ns with the grade's functional constraints, then laid
out up to detailed placement on the grade's outline (release 1.3's die,
rows and pins) with release 2.0's macro places, grid, buf_6 SRAM pin
drivers, scan flip-flops, the three clock gates, 5% OCV and 360 ps of
setup uncertainty, at ideal clocks. It is the build of
``make v3-trial-report V3_RTL_SET=release11`` at commit 9566985, in
``build/v3_trial``; the report is ``layout3/unit_slack.tcl``'s.

Synthesis gave 39,186 cells (6,445 registers, 2,384,052 um2 with the
macros) against 36,168 for the same RTL at 12 ns, and estimated the
clock met with 0.02 ns to spare. The floorplan counted 432,624 um2 of
cells with their scan twins, for an expected utilization of 48.2%.

Placed timing by unit
=====================

Slow corner, worst setup slack of each unit's endpoints:

================ ========= ======== ========= =============== =============================================
Unit             Worst, ns Failing  Endpoints Worst path from Worst endpoint
================ ========= ======== ========= =============== =============================================
u_phase_gen      -0.010    1        7,879     u_phase_gen     u_read_phase.low_product_reg[16]
u_reramp         +0.174    0        810       u_phasor_lookup re_sin_high[17]
u_deramp         +0.189    0        2,098     u_phasor_lookup im_sin_low[19]
u_kernel         +0.196    0        2,352     u_coef_store    re_low[4][21]
u_ingest         +0.216    0        536       ports           flush_ready
u_output         +0.732    0        2,342     u_reramp        m_axis_tdata[21]
u_line_buffer    +0.896    0        1,737     ports           u_lb2.p1_rdata[18] (scan enable)
u_regs           +1.268    0        2,394     ports           seeds[198] (scan enable)
u_phasor_lookup  +1.310    0        648       ports           reramp_sin[11] (scan enable)
u_coef_store     +1.714    0        933       ports           coefs[46] (scan enable)
u_rotator        +1.865    0        666       ports           taps[111] (scan enable)
output ports     +2.426    0        85        u_output        m_axis_tdata[7]
others           +2.949 or more      39
================ ========= ======== ========= =============== =============================================

Worst setup -0.010 ns with one failing endpoint (TNS -0.010 ns), worst
hold +0.012 ns. The SRAM read paths, whose data leaves the macro after
the falling edge, keep more than 1.1 ns: the line-buffer capture
registers' worst data path has +1.2 ns, the coefficient reads +1.6 ns
and the phasor +1.3 ns, and the worst endpoints listed for those units
are scan enables from the port.

The ten worst paths
===================

One per endpoint, with the cells from the launching register's output
to the capturing register:

== ======== ======================================================================================
#  Slack    Path and cells
== ======== ======================================================================================
1  -0.010   u_read_phase.square_reg[1] to low_product_reg[16], 30 cells: xnor2_1 buf_1 and2_4
            inv_2 inv_8 o2bb2ai_1 a21oi_1 buf_2 nand2_1 inv_1 o22ai_1 buf_1 fa_1 fa_1 xnor2_1 buf_1
            xor2_1 xnor2_1 buf_1 nor2_1 o21ai_0 buf_1 o21ai_0 buf_1 a21oi_1 nand2_1 a31oi_1 buf_1
            xnor2_1
2  +0.050   the same start to low_product_reg[12], 29 cells of the same multiplier
3  +0.057   the same start to low_product_reg[22], 29 cells
4  +0.058   the same start to low_product_reg[20], 30 cells
5  +0.072   the same start to low_product_reg[27], 31 cells
6  +0.078   the same start to low_product_reg[14], 29 cells
7  +0.111   u_read_phase.u_reg[17] to square_cross[29], 26 cells: inv_2 inv_8 nand2_1 o21ai_2
            inv_2 nand2_1 inv_2 inv_2 o221ai_1 buf_1 fa_1 fa_1 xnor2_1 inv_1 maj3_1 a21oi_1
            nand2b_1 and3b_1 a21o_2 a21boi_1 inv_1 inv_2 o21a_1 nand2_1 nand2_1
8  +0.111   u_read_phase.square_reg[1] to low_product_reg[24], 31 cells
9  +0.117   u_write_phase.u_reg[17] to square_high[29], 28 cells: inv_2 inv_2 inv_2 and2_4
            buf_4 inv_8 o221ai_1 buf_1 nand2_1 nor2_2 fa_1 fa_1 nand2_1 nor2_2 fa_2 a21oi_1
            clkbuf_1 a21o_1 a21oi_2 a21o_1 nand2_1 nand2_1 a21bo_1 nand2_1 o21ai_1 clkbuf_1
            xnor2_1
10 +0.119   u_read_phase.u_reg[17] to square_cross[31], 27 cells
== ======== ======================================================================================

All ten are multipliers of the phase calculators, each in one cycle: the
low half of the product (Kt by the low 15 bits of Q, 30 by 16 bits) and
the square's cross and high terms (16 by 17 and 16 by 16 bits).

The s_axis_tvalid cone
======================

The cone that held release 2.1 at +0.410 ns passed with +0.233 ns at
flush_ready (the ingest's worst, +0.216 ns, ends there too). From
the pin at x = 10 um, two inverters carry it 1,030 um east to the
ingest at x = 1,037 um, 0.77 ns after the port's 4.0 ns, and from there
15 levels of logic (3.9 ns) run through the beat, the period end, the
output credit's 5-bit add and compare and the ready decision to
flush_ready and s_axis_tready. The logic, not the wire, is most of it.

Cause and fix
=============

Both causes lie in the RTL. The multipliers need a shorter stage, and
the ingest needs s_axis_tvalid nearer its registers. The grade cuts the
product's low half and the square's cross term by bytes, and computes
the ingest's next state for both values of tvalid so that the port only
selects ("coreg: azimuth coregistration engine", 100 MHz grade, Changes
by unit). No path that touches a macro or crosses between macros came
near failing, so the macro places stay.
