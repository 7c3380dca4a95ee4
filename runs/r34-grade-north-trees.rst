==================================================
r34: north trees balanced to the main tree, cuts
==================================================

What was run
============

r33's layout with the north row's 104 port 1 registers on trees of their
own (``layout3/cts.tcl``): for each of the three north macros a clkbuf_4
beside the registers' clock gate drives a new net from the gate's output,
the tree builder builds a tree on each such net, and a chain of clkbuf_8
at each root delays it until its registers' mean arrival at the slow
corner meets the main tree's:

::

    north tree clknet_north_0: 34 registers, mean arrival 3.844 ns against core_clk's 3.936 ns, 3 delay buffers
    north tree clknet_north_1: 35 registers, mean arrival 3.896 ns against core_clk's 3.936 ns, 4 delay buffers
    north tree clknet_north_2: 35 registers, mean arrival 3.972 ns against core_clk's 3.936 ns, 1 delay buffers
    mean clock arrival at the slow corner: core_clk 3.945 ns, cfg_clk 3.945 ns
    clock drivers against the cut budget: 818 drivers, worst 99% on clknet_5_2_0__1308_ (sky130_fd_sc_hd__clkinv_8, 182.6 fF), 0 over

After the antenna stage three drivers were back at single cuts, so a
fifth cut round follows that stage, and the last cut stage runs twice:
drivers that find no room without moving other nets are routed again
behind a blockage on their old first via, and the planned cuts are laid
again. All 818 drivers ended at their plan (12 at two cuts, 806 at
three). Then the EM gate and ``signoff run signoff/coreg_100.toml``,
whole, from 03:41 to 04:06.

Verdict
=======

::

    SIGNOFF FAIL coreg_100 (not signed off): 30 passed; failed: record
    figures: setup_slack_ns=0.29426 hold_slack_ns=0.10946 power_mw=124.48 clock_power_mw=8.853
             clock_arrival_core_clk_func_ss_100C_1v60_ns=4.080 clock_arrival_cfg_clk_func_ss_100C_1v60_ns=4.072
             port_skew_ns=0.257 clock_slew_ps=132.4 utilisation_pct=50.9 bench_line_cycles=272

Every check passed but the record, which needs the configuration's first
row in ``runs/signoff.csv``. The EM gate passed with no element over its
limit, but three clock wires were over the release's aim of 90%:

::

    clknet_leaf_1_core_clk  met2 wire at the driver  94.7%
    clknet_4_0_0_core_clk   met2 and met1 at the driver  91.6%

They are listed in ``layout3/em_fix.tsv`` by ``em/fix_list.py``, and the
stage after the cut rounds widens them to 85% of their limit (run r35).

Clock arrival
=============

core_clk's mean arrival at the slow corner is 4.080 ns by sign-off,
against the release's aim of 4.0 ns. The tree stage's estimate was
3.945 ns, and routing added 0.135 ns, as it added 0.155 ns in release
2.1. Taking the north registers off the main tree brought the estimate
from 4.290 ns (r32) to 3.945 ns. The rest of the gap to release 2.1's
3.77 ns is the 16% smaller load that a tree driver may carry at
100 MHz, which r32 measured at 0.24 ns.
