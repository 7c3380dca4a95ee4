==============================================
r35: release 3.0's layout and whole sign-off
==============================================

What was run
============

r34's layout with its EM rows laid: ``layout3/em_fix.tsv`` lists the
three clock wires that r34's gate read over 90% (94.7% and 91.6%), and
the stage after the cut rounds widens them to 85% of their limits. Then
``make v3-gate``, ``signoff run signoff/coreg_100.toml --record`` (whole,
04:06 to 04:33), ``make v3-own-checks``, ``make v3-equiv``,
``make v3-handoff``, ``make v3-images`` and ``make v3-unit-report``, at
commit 808739b's flow.

Verdicts
========

::

    SIGNOFF PASS coreg_100: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_line_cycles=272 synth_cells=39092 cell_area_um2=5.7118e+05 wire_length_um=2.9159e+06
             power_mw=124.48 period_ns=10 setup_slack_ns=0.29416 hold_slack_ns=0.10946
    EM gate: PASS: highest use 88.9%, 0 items over their limits, 0 of them listed as open
    driver cuts: 818 drivers, 0 below plan
    make v3-equiv: Verdict: EQUIVALENT (exit 0), routed netlist against the grade's RTL, scan_en and scan_mode held at 0
    SRAM pin slew at tt: 154 pins, 0 over 0.040 ns, worst 0.0336 ns at u_line_buffer.u_lb1.u_sram/addr1[8]

The record check wrote the configuration's 14 figures to
``runs/signoff.csv`` on this run. The own checks:

::

    scan_shift  | lengths 821/820/820/820/820/820/820/820, all out in order | pass
    reset_x     | no X on the 11 control outputs in 288 samples after the resets | pass
    hold_share  | 2.56% (3083 hold buffers, 14608 of 571173 um2 of standard cells) | pass
    cell_list   | 62557 instances, all on the qualified cell list | pass
    latency     | 11 cycles (11 to 11 over 4096 samples) | pass
    floorplan   | 16 passed, 0 failed | pass
    em          | highest use 88.9%, 0 items over their limits, 0 of them listed as open | pass

The em own check failed once in this run with "the check could not
run" (a supply current file missing), when it ran beside the sign-off
that writes those files; run again after the sign-off it passed.
``make v3-slew-probe`` ran the SRAM pin check with its limit lowered to
30 ps, and it failed as it must (154 of 154 over).

Release 2.1 against release 3.0
===============================

Sign-off's figures of runs r23 and r25 (as the record of r23 and the
integration notes give them) and of r35, the EM gates, the router's logs
and the tree stage:

=============================== ================================ ================================
Figure                          Release 2.1 at 12.0 ns (r23,     Release 3.0 at 10.0 ns (r35)
                                r25)
=============================== ================================ ================================
setup, func, ss_100C_1v60       +0.410 ns (s_axis_tvalid to      +0.294 ns (m_axis_tready to
                                u_ingest.beat_first)             u_ingest.idle)
setup, func, ff_n40C_1v95       +4.000 ns                        +3.122 ns (m_axis_tready to
                                                                 u_ingest.idle)
hold, func, ff_n40C_1v95        +0.099 ns (u_deramp.beat[1] to   +0.109 ns (s_axil_araddr[9] to
                                beat[2])                         u_regs.address[9])
hold, func, ss_100C_1v60        +0.406 ns (line buffer to SRAM)  +0.391 ns (u_lb2.p0_din[16] to
                                                                 its SRAM's din0[16])
setup, shift, ss / hold, ff     +2.639 / +0.099 ns               +2.605 / +0.109 ns
mean clock arrival, core_clk    3.92 / 2.15 / 1.44 ns            4.08 / 2.24 / 1.49 ns
(ss / tt / ff)
mean clock arrival, cfg_clk     3.90 / 2.14 / 1.42 ns            4.07 / 2.23 / 1.49 ns
(ss / tt / ff)
clock skew (sign-off figure)    0.416 ns                         0.462 ns
port register skew at ss        0.144 ns core_clk, 0.074 ns      0.257 ns core_clk, 0.039 ns
                                cfg_clk                          cfg_clk
clock slew at registers (tt)    116.8 ps                         132.4 ps
clock buffers and inverters     1,021, 11,611 um2                815 (367 clkinv_8, 203 clkinv_4,
                                                                 119 clkbuf_8, 91 clkbuf_4, 35
                                                                 clkbuf_16), 10,944 um2
synthesized cells               36,161                           39,092 (6,561 registers)
cell area                       576,422 um2                      571,178 um2
utilization after layout        51.0%                            50.9%
clock power, workload           7.42 mW at 83.3 MHz              8.85 mW at 100 MHz
total power, workload           103.92 mW                        124.48 mW (87.0 in the SRAMs)
static IR drop                  0.69 mV (0.038%), 8 mW macros    0.83 mV (0.046%), 9.6 mW macros
EM, clock (RMS)                 via 87.3%, met2 89.4%, met1      met2 88.7%, met1 86.2%, via
                                86.1%, via2 78.8%, mcon 47.8%    83.1%, via2 77.3%, via3 73.7%,
                                                                 mcon 52.9%
EM, signal (RMS)                via 89.9% (net17149), mcon       via 74.8% (net4183), mcon 61.7%
                                78.6%                            (net23316)
EM, supply                      via4 74.1% (DC)                  via4 88.9% (DC, VSS at a macro
                                                                 feed), the release's worst
EM open items                   none                             none
hold buffers                    2.81% of cell area (3,366)       2.56% (3,083)
global route overflow           263 by 298, 337 by 390 after     1,092 by 1,129, 558 by 611 after
                                repair, all with free tracks     repair, all with free tracks
wire length                     2.898 m                          2.916 m
DRC / LVS / antenna             0 / pass / pass                  0 / pass / pass
=============================== ================================ ================================

The supply via4 at a macro feed carries the 9.6 mW macros' current and
the rate of 100 MHz, and at 88.9% is the release's thinnest element.

By unit, synthesized cells and area (macros counted in the line buffer,
the coefficient store and the phasor), against the trial's placed timing
and the routed timing of this layout (``make v3-unit-report``, on
sign-off's slow parasitics; its timer reads the worst path 0.09 ns
better than sign-off's):

=============== ============== ============== ============== ============== ============================
Unit            Cells, 1.1 at  Cells, grade   Trial, placed  3.0, routed    Worst routed endpoint
                12 ns          at 10 ns       (r29), ns      (r35), ns
=============== ============== ============== ============== ============== ============================
u_ingest        580            681            +0.216         +0.383         idle, from m_axis_tready
u_line_buffer   737            736            +0.896         +0.401         p1_rdata, scan enable
u_output        1,270          1,248          +0.732         +0.472         store, scan enable
u_phase_gen     13,317         14,905         -0.010         +0.475         a byte part of the product
u_kernel        8,112          8,895          +0.196         +0.494         re_high[3][15]
u_regs          2,229          2,173          +1.268         +0.528         s_axil_rdata[6]
u_deramp        3,623          3,960          +0.189         +0.535         re_sin_high[19]
u_phasor_lookup 548            564            +1.310         +0.554         reramp_quadrant, scan enable
u_reramp        3,885          4,060          +0.174         +0.569         re_cos_high[26]
u_rotator       1,353          1,355          +1.865         +0.609         taps, scan enable
u_coef_store    324            319            +1.714         +0.640         p0_rdata, scan enable
u_table_port    136            142            +2.995         +1.578         busy, scan enable
=============== ============== ============== ============== ============== ============================

The release's own aims
======================

=================================== ================ ==================== ======
Figure                              Aim              Release 3.0 (r35)    Met
=================================== ================ ==================== ======
setup, func, ss                     0 or more        +0.294 ns            yes
mean clock arrival, core_clk, ss    4.0 ns or less   4.080 ns             no
cfg_clk against core_clk, ss        within 50 ps     8 ps                 yes
EM, every wire and via, 100 MHz     90% or less      88.9%, no row        yes
hold buffers, share of cell area    4.0% or less     2.56%                yes
clock power, workload, 100 MHz      9.0 mW or less   8.85 mW              yes
SRAM address and mask pins, tt      none over 40 ps  none, worst 33.6 ps  yes
latency, line buffer to m_axis      12 at most       11 cycles            yes
=================================== ================ ==================== ======

The missed aim stands in ``signoff/pending``. The calibration of the
tree's estimate, taken on this layout's own tree
(``make v3-calibration-check``: trunk 1.391, branch 1.500, leaf 1.324 and
SRAM leaf 1.585 at p95, against release 2.1's 1.639, 1.492, 1.322 and
1.082), would raise the tree builder's load limits by 3.4% at most, since
the largest ratio sets them, so a tree planned on it was not tried.

SRAM address and mask pins against release 2.1: the same check on release
2.1's layout and sign-off's typical parasitics of run r37 read 85 of the
154 pins over 40 ps (worst 45.1 ps at u_lb0's addr1[8]) and exited 1, as
the design review's row T2 had it for release 1.0 (90 of 154, 43.6 ps).
Release 3.0 has none over.

What was not run
================

No SPICE simulation of the inverter pairs. The phase calculator is
compared with release 1.1's in simulation, not proved.
