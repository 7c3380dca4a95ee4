==================================================
r25: release 2.1, cfg_clk's root chain trimmed
==================================================

Run r23 left release 2.1's aim of cfg_clk's mean arrival within 50 ps of
core_clk's at ss_100C_1v60 missed: sign-off read 3.924 ns for core_clk
and 3.871 ns for cfg_clk at the port registers, 53 ps apart. This record
covers the second attempt at that aim, a stage on the routed block
(``layout21/balance.tcl``, commit 6118880), and the sign-off of its
layout (``signoff run signoff/coreg_v21.toml --record``).

Cause
=====

The tree stage grows cfg_clk's root chain one clkbuf_8 at a time until
its placement-based timer reads the two means within 50 ps. Read from
the routed block with its slow SPEF, the chain's four clkbuf_8 outputs
arrive at 0.232, 0.454, 0.683 and 0.996 ns: a step of about 0.22 ns, so
the stage can only land somewhere in a window four times the aim's, and
it stopped at 38 ps by its own estimate. The first attempt of r23 (the
stage's own bound of 50 ps) gave 53 ps at sign-off. Holding the tree
stage to 30 ps, the next step named there, would rebuild the tree and
every later stage, and with them the by-position list of EM rows.

The first three buffers of the chain each drive one clkbuf_8 input and a
few um of wire (5 to 10 fF by the plan's estimate), so their drive is
the fine step. Trials in the timer on r23's routed database with its
slow SPEF (cells swapped in the session, wires as routed), core_clk
minus cfg_clk, mean over all registers:

======================================================= ==========
Chain buffers swapped                                   Gap (ps)
======================================================= ==========
none (r23's layout; sign-off's gap at port registers    +18.9
53 ps)
the second to clkbuf_4                                  -3.3
the second to clkbuf_1 (not a tree cell of the plan)    -13.8
the second and third to clkbuf_4                        -15.8
the first three to clkbuf_4                             -25.1
the fourth, which drives the tree, to clkbuf_4          -106.0
======================================================= ==========

The own timer's mean runs over all registers and sign-off's over the
port registers, so the two gaps differ (by 34 ps on r23's layout); a
change in the root chain moves every cfg_clk register alike, so the
change carries over. All three inner buffers to clkbuf_4, the plan's
smallest tree buffer, was taken: no clock cell outside the plan, and no
tuned count.

The stage
=========

On the antenna stage's routed database: the three inner buffers become
clkbuf_4 in place, the freed sites are filled, their four nets (cfg_clk
and the three chain nets) are routed again with the route stage's met1
blockages at the changed drivers, and the driver plan is written again
(``12_driver_plan.tsv``: clkbuf_4, two cuts, planned load 357.9 fF
against 8 to 10 fF switched). The cut stage then takes the blockages
off and lays the planned cuts at those three drivers alone::

    balance before: mean clock arrival at the slow corner, core_clk 3.8454 ns, cfg_clk 3.8265 ns, core_clk later by 18.9 ps
    balance: 3 buffers made clkbuf_4: cfg_clk_delay22225 cfg_clk_delay22223 cfg_clk_delay22221
    pin access: 27 met1 blockages at the changed drivers
    antenna round 1: 0 nets
    balance after: mean clock arrival at the slow corner, core_clk 3.8454 ns, cfg_clk 3.8558 ns, core_clk later by -10.4 ps
    EM: 7 elements fixed on 3 nets, 0 not fixed, 0 new vias, wide rule {}
    reroute: 0 nets
    driver cuts: 1024 drivers, 0 below plan

The trim took 28 s in a trial session; ``make layout21-gate`` from the
antenna stage took 17 min. The routed DEF is sha256 9671dd31 (r23:
c6ffde2f). The EM gate::

    PASS: highest use 89.9%, 0 items over their limits, 0 of them listed as open
    drivers by fewest cuts on the mcon and first vias: 2 cuts 11, 3 cuts 1013
    driver cuts: 1024 drivers, 0 below plan

Sign-off
========

``signoff run signoff/coreg_v21.toml --record -j 5`` on that build, 3,477
s (DRC 3,461 s)::

    SIGNOFF PASS coreg_v21: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote release 2.1's rows of ``runs/signoff.csv`` again (commit
491134a). Its clock items at the three corners::

    port_skew/func/ss_100C_1v60/core_clk: 0.14358 ns (at most 0.5), ... mean 3.924; 0 of 661 port registers over
    port_skew/func/ss_100C_1v60/cfg_clk: 0.073752 ns (at most 0.72), ... mean 3.903; 0 of 94 port registers over
    port_skew/func/tt_025C_1v80/cfg_clk: 0.046594 ns ... mean 2.144
    port_skew/func/ff_n40C_1v95/cfg_clk: 0.034316 ns ... mean 1.423

Against r23, from the two runs' figures:

=========================================== ==================== ====================
Figure                                      r23                  r25
=========================================== ==================== ====================
mean arrival core_clk, ss / tt / ff         3.924 / 2.153 /      3.924 / 2.153 /
                                            1.437 ns             1.437 ns
mean arrival cfg_clk, ss / tt / ff          3.871 / 2.132 /      3.903 / 2.144 /
                                            1.418 ns             1.423 ns
cfg_clk from core_clk, ss                   53 ps                21 ps (aim 50)
setup, func, ss                             +0.410216 ns         +0.410211 ns
hold, ff                                    +0.099 ns            +0.099 ns
port register skew, core_clk / cfg_clk, ss  0.144 / 0.074 ns     0.144 / 0.074 ns
clock slew, tt                              116.85 ps            116.85 ps
clock power / total, workload               7.42 / 103.93 mW     7.41 / 103.92 mW
cell area                                   576,440 um2          576,422 um2
tree drivers at three / two cuts            1,014 / 10           1,013 / 11
EM, highest use                             89.9%                89.9%
DRC, LVS, antenna                           pass                 pass
=========================================== ==================== ====================

The aim is met, and its row left ``signoff/pending``. Setup's row
stays: the trim touches no data path.
