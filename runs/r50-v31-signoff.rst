======================================================================
r50: release 3.1 with smaller tree cells, whole sign-off with --record
======================================================================

What was run
============

On 26 December 2026, ``make v31-final v31-gate`` on commit 1f3f7d7 in the
project's build with 8 threads, from 11:39 (the stages up to the last cut
fix kept run r49's results), which gave the routed DEF sha256 25dd00a3;
then ``signoff run signoff/coreg_v31.toml --record -j 5`` from 11:47:53
to 12:14:12, exit 0, and ``make v31-equiv``, ``make v31-images``, ``make
v31-own-checks``, ``make v31-paths`` and ``make v31-handoff`` on the same
build. A first ``--release`` run beside it was killed by the kernel for
want of memory at 11:58; run r51 repeats it.

Layout
======

The last cut fix retried clknet_leaf_47__1356_ again, and now took the
retry's blockages off before it laid the driver's cuts:

::

    pin access: 11 met1 blockages removed
    driver cuts: 1039 drivers, 0 below plan
    PASS: highest use 88.9%, 0 items over their limits, 0 of them listed as open

The routed DEF holds no met1 blockage, only the four soft placement
blockages of the floorplan.

Verdict
=======

::

    figures: bench_line_cycles=272 synth_cells=39089 die_area_um2=5.2377e+06 core_area_um2=5.139e+06 cell_area_um2=5.7453e+05 wire_length_um=2.9814e+06 power_mw=124.9 period_ns=10 setup_slack_ns=0.13533 hold_slack_ns=0.12529 timed_endpoints=32782 exceptions=10 excepted_endpoints=1600 max_delays_ns=66
    SIGNOFF PASS coreg_v31: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the 14 figures to ``runs/signoff.csv`` and
compared nothing. The routing check that failed in run r49 passed (6 of 6
items). The worst setup path is m_axis_tready to u_ingest.idle, +0.135 ns
(+0.330 ns in run r45); the worst hold path s_axis_tdata[4] to
u_ingest.wr_data[4], +0.125 ns at the fast corner. Port skew reads 0.295
ns at the slow corner (u_ingest.rd_beat at 3.625 ns against core_clk's
mean of 3.921 ns), and the worst register clock slew 125.5 ps at the
typical corner, against 150. Sign-off's mutant check caught 29 of 30
mutants, the survivor being the table port's refusal on ~idle, as in runs
r40 and r45. ``make v31-equiv`` proved the routed netlist equal to the
RTL (exit 0).

Clock arrival
=============

=============================== ============ ============ ============
Mean arrival                    ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=============================== ============ ============ ============
core_clk                        3.921 ns     2.142 ns     1.421 ns
cfg_clk                         3.876 ns     2.113 ns     1.405 ns
core_clk, second layout (r45)   3.808 ns     2.085 ns     1.389 ns
cfg_clk, second layout (r45)    3.813 ns     2.088 ns     1.392 ns
core_clk, first layout (r44)    4.274 ns     2.337 ns     1.553 ns
cfg_clk, first layout (r44)     4.251 ns     2.314 ns     1.538 ns
=============================== ============ ============ ============

The routes and repairs after the tree stage moved core_clk by 0.138 ns
and cfg_clk by 0.090 ns (3.783 and 3.786 ns at the tree stage, run r49),
so cfg_clk ends 45 ps before core_clk. The own check on this run's
report:

::

    clock arrival at ss_100C_1v60: core_clk 3.921 ns (aim 4.080), cfg_clk 3.876 ns (45 ps apart, at most 50): pass

It read "FAIL, core_clk 4.274 ns is later than 4.080 ns" on the first
layout (run r45's record).

Clock power
===========

Sign-off reads 8.873 mW of clock power, within the grade's aim of 9.0 mW.
By sign-off's power per instance against run r45:

=========================== ============ ============ ========
Trees                       r45          r50          Change
=========================== ============ ============ ========
core_clk before the gates   0.966 mW     0.423 mW     -0.544
and its ungated branch
ungated trunk and clusters  --           0.313 mW     +0.313
its delay cells             --           0.078 mW     +0.078
datapath gate's tree        4.678 mW     4.742 mW     +0.064
far registers' trees        1.140 mW     1.055 mW     -0.085
cfg_clk before its gate     0.445 mW     0.355 mW     -0.090
others                      1.919 mW     1.909 mW     -0.010
=========================== ============ ============ ========

The ungated registers' trunk saves 0.15 mW against the tree builder's
branch, and the smaller cells most of the rest: in cfg_clk's tree (0.09
mW), in the far registers' trees (0.09 mW) and in the datapath tree, which
drew 0.064 mW more on balance, as in both layouts of run r48.

Own checks
==========

``make v31-own-checks``, exit 0:

::

    scan_shift | lengths 820/820/820/820/820/820/820/820, 1088 bits a chain (64 flush, 1024 LFSR), all out in order | every bit out after exactly the chain's length | pass
    reset_x | no X on the 11 control outputs in 288 samples after the resets | no X on 11 control outputs | pass
    hold_share | 2.59% (3030 hold buffers, 14906 of 574473 um2 of standard cells) | 8% of cell area at most | pass
    cell_list | 63428 instances, all on the qualified cell list | qualified cells only | pass
    latency | 11 cycles (11 to 11 over 4096 samples) | 12 cycles at most | pass
    floorplan | 16 passed, 0 failed | every floorplan and scan target | pass
    em | highest use 88.9%, 0 items over their limits, 0 of them listed as open | every wire and via within its limit at 100 C | pass
    SRAM pin slew at tt: 154 pins, 0 over 0.040 ns, worst 0.0338 ns at u_line_buffer.lb3.u_lb3.u_sram/addr1[8]
    clock arrival at ss_100C_1v60: core_clk 3.921 ns (aim 4.080), cfg_clk 3.876 ns (45 ps apart, at most 50): pass

``make v31-paths``: the table claim into the ingest keeps +0.943 ns of
setup at the slow corner (+1.888 ns in run r45), and the cfg reset
reaches the seed copy 1.511 ns after the hold bound at the fast corner.
``make v31-handoff`` wrote 22 files into ``build/handoff_3.1``.

The grade's aims on this layout: setup +0.135 ns, mean clock arrival
3.921 ns with cfg_clk 45 ps from it, EM 88.9% at most, hold buffers 2.59%
of cell area, clock power 8.873 mW, every SRAM address and mask pin at
33.8 ps at most at the typical corner, latency 11 cycles; all met, and
sign-off's frozen check finds release 1.3's abstract unchanged.
