==============================================
r38: first layouts of releases 2.2 and 3.1
==============================================

What was run
============

The mended sources (release 1.1's copy with ``mend/rtl.patch``, and for
release 3.1 the grade's modules with ``mend/rtl100.patch``) were laid out
by release 3.0's flow, ``make v22-final`` at 12.0 ns and ``make
v31-final`` at 10.0 ns, on 25 December 2026 from 14:45, each with 8
threads, with ``mend/em_fix_22.tsv`` and ``mend/em_fix_31.tsv`` empty.
Then the EM gate of each (``make v22-gate``, ``make v31-gate``). This run
used an earlier draft of the bench patch; the bench does not reach
synthesis, and the layouts of r40 are built from the committed patch.

Release 3.1 stopped at its last cut stage
=========================================

Every stage up to the fifth cut round ran as for release 3.0. After the
fifth round one driver, the SRAM clock buffer of the phasor table, was
below its planned two cuts. The last stage lists every driver element
below the plan's rows (three) and aims each at the planned count:

::

    EM: NOT FIXED clknet_north_1_delay24490 via mcon at (1300.190, 875.020) driver 100%: no room for 2 cuts: li1 of the pin too small 24, met1 0.065 um from its own net 4, ...
    reroute: 2 nets, 2 of them clock nets tried again with 20 blockages
    driver cuts: 897 drivers, 2 below plan
    EM: NOT FIXED clknet_north_1_delay24490 via mcon at (1300.190, 875.020) driver 100%: no room for 2 cuts: li1 of the pin too small 24, met1 0.125 um from its own net 4, ...
    EM: NOT FIXED clknet_north_1_delay24490 via via at (1300.650, 875.330) driver 100%: no room for 2 cuts: met1 0.000 um from u_kernel._04797_ 8, ...

clkbuf_north_1 is the clkbuf_4 root of one of the north row's own trees,
driving the first of its delay buffers beside it (5 fF, 2.5% of its
planned load). After the fifth round its mcon and first via already had
two cuts, the planned count, but fewer than the rows, so the last stage
listed it, could not lay the two cuts again next to its own met1, and
routed the net again behind a blockage. It came back with one cut on
each, and the strict pass found no room, so the flow stopped as written.

The cause is the list, not the driver: an element already at its planned
count has nothing to gain from the last stage. For releases 2.2 and 3.1
the last stage lists only the elements below the planned count
(``scripts/check_driver_cuts.py --below-plan-only``). Release 3.0 keeps
its own list, so that it rebuilds as released. With it, release 3.1's last
stage listed the phasor SRAM's buffer alone, fixed it with one new via,
and ended with all 897 drivers at their plan.

Results
=======

======================================== ================= =================
Figure                                   Release 2.2       Release 3.1
======================================== ================= =================
mean clock arrival at ss, tree stage     core 3.655 ns,    core 4.153 ns,
                                         cfg 3.725 ns      cfg 4.166 ns
tree drivers against the cut budget      689, worst 104%   897, worst 100%
                                         (clkbuf_8, 222.2  (clkinv_8, 184.5
                                         fF), 1 over       fF), 0 over
flow's setup / hold after the repairs    +0.634 / +0.107   +0.233 / +0.130
                                         ns                ns
drivers below plan at the EM gate        0 of 689          0 of 897
worst EM element, judged (at 100 C)      86.2%, clock met2 88.9%, supply
                                         (clknet_9_2__f_   via4; clocks
                                         core_clk)         87.8% (met1 and
                                                           met2 of
                                                           clknet_0_core_clk)
======================================== ================= =================

No element of either layout is over 90% of its limit, the release's aim,
so neither needs EM rows, and both lists stay empty with a line that says
so. Release 2.2's one driver over its cut budget is the tree stage's
estimate; the gate, on the routed wires, judged every element of it
within its limit.

Not checked here: sign-off. The mean clock arrival of release 3.1 at the
tree stage is over the grade's aim of 4.0 ns, as release 3.0's was.
