=================================================
r40: releases 2.2 and 3.1, layouts and sign-off
=================================================

What was run
============

With the committed bench patch, ``make v22-final v22-gate`` and ``make
v31-final v31-gate`` from about 16:04 on 25 December 2026, 8 threads
each, side by side, then ``signoff run signoff/coreg_v22.toml --record -j
5`` from 16:24 to 16:59 and ``signoff run signoff/coreg_v31.toml --record
-j 5`` from 16:31 to 17:11, then the own checks, the tile-start path reports,
the proofs of the routed netlists against their RTL (``make v22-equiv``,
``make v31-equiv``), the hand-off views and the pictures. The routed DEFs
are sha256 37f02227 (release 2.2) and 569f3aba (release 3.1); release
2.2's equals r38's second run bit for bit, since the bench patch does not
reach synthesis.

Verdicts
========

::

    figures: bench_line_cycles=272 synth_cells=36341 die_area_um2=5.2377e+06 core_area_um2=5.139e+06 cell_area_um2=5.584e+05 wire_length_um=2.8365e+06 power_mw=103.1 period_ns=12 setup_slack_ns=0.81174 hold_slack_ns=0.11552 ...
    SIGNOFF PASS coreg_v22: 30 passed; not applicable: rebuilt, levels, faults, record

    figures: bench_line_cycles=272 synth_cells=39089 die_area_um2=5.2377e+06 core_area_um2=5.139e+06 cell_area_um2=5.8207e+05 wire_length_um=2.9407e+06 power_mw=125.4 period_ns=10 setup_slack_ns=0.22439 hold_slack_ns=0.11825 ...
    SIGNOFF PASS coreg_v31: 30 passed; not applicable: rebuilt, levels, faults, record

The record check writes the 14 figures of each to ``runs/signoff.csv``
in such a run and compares nothing. Both proofs of the routed netlist
against the RTL ended EQUIVALENT, and every own check passed:

======================= ============================= =============================
Own check               Release 2.2                   Release 3.1
======================= ============================= =============================
scan_shift              806 x 4, 805 x 4              820 x 8
reset_x, cell_list      pass; 58,045 instances        pass; 61,764 instances
hold_share              2.50% (2,852 buffers)         3.21% (3,936 buffers)
latency, floorplan      11 cycles; 16 of 16           11 cycles; 16 of 16
em                      86.2% at most                 88.9% at most
SRAM pin slew at tt     0 of 154 over 40 ps, worst    0 of 154 over 40 ps, worst
                        33.7 ps                       33.6 ps
======================= ============================= =============================

Tile-start paths
================

``make v22-paths`` and ``make v31-paths`` on each run's slow and fast
parasitics:

::

    release 3.1
    table claim into the ingest (setup): slack 1.595 ns, u_regs.state[2]$_DFFE_PN0P_/Q to u_ingest.write_lines[8]$_DFFE_PN0P_/D
    seed copy enable (setup): slack 1.379 ns, u_ingest.state[1]$_DFFE_PN0P_/Q to u_phase_gen.write_offset[92]$_DFFE_PP_/DE
    cfg reset into the seed copy (hold): slack 1.497 ns, u_cfg_rst.stage2$_DFF_P_/Q to u_phase_gen.write_offset[26]$_DFFE_PP_/D
    cfg reset into the write context (hold): slack 1.278 ns, u_cfg_rst.stage2$_DFF_P_/Q to u_ingest.write_last$_DFFE_PN0P_/D
    tile set into the seed copy (hold): slack 0.218 ns, u_regs.seeds[164]$_DFFE_PN0P_/Q to u_phase_gen.write_time[4]$_DFFE_PP_/D

    release 2.2
    table claim into the ingest (setup): slack 3.216 ns, u_regs.address[12]$_DFFE_PP_/Q to u_ingest.flush_count[1]$_DFFE_PN0P_/D
    seed copy enable (setup): slack 4.916 ns, u_ingest.state[1]$_DFFE_PN0P_/Q to u_phase_gen.write_offset[108]$_DFFE_PP_/DE
    cfg reset into the seed copy (hold): slack 1.563 ns, u_cfg_rst.stage2$_DFF_P_/Q to u_phase_gen.write_rate[73]$_DFFE_PP_/D
    cfg reset into the write context (hold): slack 1.805 ns, u_cfg_rst.stage2$_DFF_P_/Q to u_ingest.write_lines[9]$_DFFE_PN0P_/D
    tile set into the seed copy (hold): slack 0.166 ns, u_regs.seeds[246]$_DFFE_PN0P_/Q to u_phase_gen.write_time[78]$_DFFE_PP_/D

The hold rows are the mend's premise: at the edge at which the cfg
reset's synchronizer asserts, the seed copy and the write context take
the tile set as it was, since its clear reaches them about 1.3 ns or more
after their hold bound. The timer does not time clear arcs by default;
the report enables them, and fails when it finds no such path.

Against releases 2.1 and 3.0
============================

=========================== ============ ============ ============ ============
Figure                      2.1 (r25)    2.2          3.0 (r35)    3.1
=========================== ============ ============ ============ ============
setup, func, ss             +0.410 ns    +0.812 ns    +0.294 ns    +0.224 ns
hold, func, ff              +0.099 ns    +0.116 ns    +0.109 ns    +0.118 ns
mean arrival core_clk, ss   3.92 ns      3.81 ns      4.08 ns      4.27 ns
port skew core_clk, ss      0.144 ns     0.100 ns     0.257 ns     0.122 ns
clock slew, tt              116.8 ps     132.3 ps     132.4 ps     125.0 ps
synthesized cells           36,161       36,341       39,092       39,089
clock power                 7.4 mW       7.0 mW       8.9 mW       9.0 mW
total power                 103.9 mW     103.1 mW     124.5 mW     125.4 mW
EM worst                    89.9%        86.2%        88.9%        88.9%
wire length                 2.898 m      2.836 m      2.916 m      2.941 m
=========================== ============ ============ ============ ============

Release 2.2's setup slack is twice release 2.1's. Release 2.1 kept
release 2.0's placement, on which the s_axis_tvalid cone crossed the die
three times; release 2.2 is placed anew, and its worst path is a path
between the clocks, from the core reset's synchronizer to the STATUS read
data. Which part of release 3.0's flow gained it was not analysed. Release 3.1's
worst path is release 3.0's, m_axis_tready to u_ingest.idle, 70 ps
thinner on the new placement, and its mean clock arrival is 0.19 ns later
than release 3.0's (the tree stage read 4.153 ns), which leaves the
grade's own aim of 4.0 ns further off and is listed in
``signoff/pending``. No attempt was made at it, since the releases mend
the tile start and nothing else.

Weaknesses found
================

Sign-off's mutant check caught 29 of 30 mutants on each release. The
survivor turns ``~idle`` in the table port's refusal to 0
(``coreg_table_port.sv`` line 50), and coverage lists the refusal branch
as never taken. With the mend the register file refuses a table access
while IDLE is 0 and holds the tile start off while it takes one, so IDLE
cannot fall between the hand-over and the table port, and the core's own
refusal can no longer be reached by any input. No test can catch the
mutant; the branch stays in the RTL, since the releases change nothing
else.
