===========================================================
r33: north registers on chains of their own, first sign-off
===========================================================

What was run
============

r32's layout with the north row's 104 port 1 registers taken off the
tree and hung, after it, on leaves of up to 14 fed by chains of drive-8
cells at most 250 um apart that start beside the nearest leaf driver of
their domain with room and run up the channels beside the north macros.
The tree stage read 3.933 ns on core_clk and 3.945 ns on cfg_clk, with
every driver within its plan. After the four cut rounds one driver
(clknet_7_8_0__1308_) came back to single cuts each time, taken up by
the router as a neighbour of a net that gave way, so a last cut stage
was added that lays the planned cut count where no net must give way:
817 drivers at their plan. Then ``signoff run signoff/coreg_100.toml``,
whole, from 02:59 to 03:41.

Verdict
=======

::

    SIGNOFF FAIL coreg_100 (not signed off): 28 passed; failed: clocks, electrical, record
    fail port_skew/func/ss_100C_1v60/core_clk: 1.5338 ns (at most 0.5), u_line_buffer.u_lb0.p1_rdata[1]$_DFF_P_/CLK at 5.589, mean 4.055
    fail slew/func/tt_025C_1v80: 197.13 ps (at most 150), u_line_buffer.u_lb2.p1_csb$_DFF_P_/CLK; 14 of 6562 pins over
    fail slew/func/ss_100C_1v60: 16 pins over; worst clkbuf_north_1_0/A 0.5694 ns (at most 0.5)
    figures: setup_slack_ns=0.39308 hold_slack_ns=0.10978 power_mw=124.2 bench_line_cycles=272

Slack, hold, bench, coverage, mutants, equivalence, LVS, DRC and IR
passed. The chains made the north registers 1.5 ns late, one of them a
scan chain's last register and so a port register, their leaves too slow
at tt, and the first cell of each chain, an inverter of drive 8 on a
tree net, slowed that net's edge past 0.5 ns. The record failed because
runs/signoff.csv had no row for the configuration yet.

Fix
===

The north registers get trees of their own, built by the tree builder
from a clkbuf_4 beside their clock gate and then delayed by a chain of
clkbuf_8 at the root until their mean arrival meets the main tree's
(run r34).
