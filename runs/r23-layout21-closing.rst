=====================================================
r23: release 2.1, the layouts that closed the plan
=====================================================

Run r22 left release 2.1 with one tree driver below its planned cuts,
four EM classes over the release's aim of 90%, an antenna fault at
sign-off and setup at +0.380 ns against the aim of +0.5 ns. This record
covers the layouts built on the committed flow from commit 2175542 to
commit 454085f, each from the stage that changed, and the sign-off of
the last one (``signoff run signoff/coreg_v21.toml --record``).

The driver below plan
=====================

In r22, clknet_leaf_207__1332_ (a clkinv_4 leaf) got its rows in rounds
1 and 3 and lost them in the reroute after each. Read from the round
logs and a check-only route of round 3's input: the via row's met1 stood
0.045 um from the L1M1 pad of net39166, which ``em/net_fix.py`` had let
give way. A new route of net39166 comes back to the same pin, so the
router cured the spacing by moving the clock net, and routed it again
onto the narrow part of the pin's li1, where only one mcon fits. Two
fixes were tried on round 3's input:

* the other clock nets under ``set_dont_touch`` during the reroute: the
  router moved the net all the same (one cut left), so this was dropped;
* ``net_fix.py`` counting any via onto li1 as fixed (it stands on a
  cell's pin): the row became a 2x2 via clear of the pad, the reroute
  ended with no violation, and every driver was at its plan.

The second is in commit 2175542. It changes nothing for releases 1.3 and
2.0, which run the script without give-way: release 1.3's routed DEF
rebuilt to sha256 793d8bd6 as before. The tree stage repeated r22 (mean
arrival 3.769 ns core_clk, 3.731 ns cfg_clk at the slow corner by its
own timer; 1,024 drivers, the worst at 98% of its planned load).

Setup: three repairs
====================

r22's layout read +0.380 ns at sign-off (``signoff run ... --only
slack``), on the phase generator's products, and +0.426 ns on the
s_axis_tvalid cone from the west edge into the ingest registers. Release
2.0's ECO rounds stop setup repair where, in the repair's own report, a
gain of 1% of the period costs 2.7% of area, while the rows hold four
times the cells' area free. Each try below was built on the routed
database and judged by sign-off's slack check on its DEF:

============================================== ========== ========== ===================================
Repair                                         Flow WNS   Sign-off   Worst sign-off path
                                                          setup
============================================== ========== ========== ===================================
Release 2.0's three ECO rounds (r22)           +0.130     +0.380     phase generator product to phase[10]
The same, repair allowed 20 times the          +0.276     +0.276     s_axis_tvalid to u_ingest.beat_first
period's share in area                                               (internal paths +0.424)
The same at high effort, 0.6 ns margin (first  +0.300     +0.305     s_axis_tvalid to u_ingest.beat_first
round only)
Release 2.0's rounds, then a round of sizing   +0.357     +0.410     s_axis_tvalid to u_ingest.beat_first
alone with that area (``eco_setup.tcl``)       (flow-only            (products +0.530)
                                               scan path)
============================================== ========== ========== ===================================

The full repairs lifted the products but added two inverter pairs on
the s_axis_tvalid cone (cells rebuffer41472 to 41494), which run from
x = 13 um to x = 694 um, and sign-off read that cone 0.15 ns worse than
before. The sizing round keeps the cone's repeaters and gains on both;
it is the fourth ECO round of the flow (commit 3b9b434). The cone
crosses the die three times on release 2.0's placement: from the pin at
x = 10 um to the ingest logic at x = 1,173 um, up to (785, 1221) and back
to (1120, 933), then to the register at x = 1,460 um. Its wire, not its
cells, sets the last 0.09 ns, and this release keeps the placement, so
+0.5 ns stays missed at +0.410 ns.

EM rows
=======

The gate of the layout after the sizing round failed: one clock branch
via of clknet_leaf_9_core_clk at 100.5%, and 28 elements over 90% on 8
nets (26 single M1M2_PR cuts on three clock leaves and four signal nets,
and a 0.14 um met2 taper off clkbuf_7_2_0_core_clk at 96.8%). r22's
elements had mostly moved by the input of the cut rounds, where the
first round used to apply the list, so the list is now applied by a
stage after the rounds (``12_em``), on the layout it was taken from.
``em/fix_list.py`` wrote it (``layout21/em_fix.tsv``). Laid at
``net_fix.py``'s 95% aim, the taper became 0.15 um and read 90.4%;
``layout21/em_rows.py`` sizes the rows to 85%, the taper became 0.16 um,
and the gate passed::

    PASS: highest use 89.9%, 0 items over their limits, 0 of them listed as open
    drivers by fewest cuts on the mcon and first vias: 2 cuts 10, 3 cuts 1014
    driver cuts: 1024 drivers, 0 below plan

Worst items by class (``build/layout21/em_gate/report.txt``):

=========== ============================================= ======= ========= ==========
Class       Worst item                                    Use     r22       Release
                                                                            2.0
=========== ============================================= ======= ========= ==========
clock via   clknet_leaf_7_core_clk M1M2_PR, a branch      87.3%   99.4%     61.5%
clock met2  clknet_8_1_0_core_clk, 0.14 um at its driver  89.4%   97.9%     63.4%
clock met1  clknet_6_0_0_core_clk, 0.14 um at its driver  86.1%   86.7%     57.8%
clock via2  clknet_7_2_0_core_clk trunk M2M3_PR           78.8%   79.7%     50.9%
clock mcon  clknet_7_4_0__1332_, a sink's single cut      47.8%   47.9%     63.0%
signal via  net17149 M1M2_PR, a trunk cut                 89.9%   97.7%     100.0%
signal mcon net2341 L1M1_PR at its driver                 78.6%   78.7%     80.7%
supply via4 the macro feeds (DC)                          74.1%   74.1%     74.1%
=========== ============================================= ======= ========= ==========

Antennas
========

Sign-off's antenna check failed net4521 again (met3 side-area ratio
400.00 at most 400.00), after the cut rounds' reroute had been given the
30% margin: the net comes from release 2.0's ECO rounds, which repair
only what the router's own check fails, and the router's check passes a
ratio equal to the limit. Stage ``12_antenna`` (commit 454085f) repairs
every net with the route stage's 30% margin on the detailed routes, the
clock nets kept: one diode, no violation after its route, and sign-off's
antenna check passed on that layout (``--only antenna``). The EM gate
and the driver check were run again on it, with the results above.

The calibration on the 2.1 tree
===============================

``make layout21-calibration-check`` takes the calibration of the plan
(``layout21/calibrate.py``) on release 2.1's own placed tree and its
routed gate:

=========== ====== ====== ====== ====== ===================
Class       Nets   Mean   p95    Max    p95 the plan used
                                        (release 2.0)
=========== ====== ====== ====== ====== ===================
trunk       48     1.208  1.468  1.583  1.639
branch      348    1.165  1.441  1.899  1.492
leaf        616    1.152  1.343  1.522  1.322
SRAM leaf   14     1.080  1.131  1.131  1.082
=========== ====== ====== ====== ====== ===================

The trunk and branch tails are inside the plan's. The leaves' p95 is 1.6%
above it and the SRAM leaves' 4.5%, so a leaf at its full planned load
would read that much more than planned; the gate charges the routed
nets, and the worst clock leaf element is at 87.3%.

Sign-off of the last layout
===========================

``signoff run signoff/coreg_v21.toml --record -j 5`` on the layout of
commit 454085f (routed DEF sha256 c6ffde2f) gave::

    SIGNOFF PASS coreg_v21: 30 passed; not applicable: rebuilt, levels, faults, record

with DRC (3 of 3, 60 min), LVS (10 of 10) and antenna passing, and wrote
its 14 figures to ``runs/signoff.csv``. The own hold-share check on the
routed DEF read ``PASS: 2.81% (3366 hold buffers, 16213 of 576378 um2 of
standard cells)``. The run's check lines, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  crossings    4 of 4 items passed, 435 s
    PASS  placement    4 of 4 items passed, 442 s
    PASS  grid         7 of 7 items passed, 462 s
    PASS  antenna      1 of 1 items passed, 519 s
    PASS  frozen       4 of 4 items passed, 595 s
    PASS  parasitics   3 of 3 items passed, 717 s
    PASS  electrical   19 of 19 items passed, 717 s
    PASS  slack        45 of 45 items passed, 720 s
    PASS  corners      12 of 12 items passed, 725 s
    PASS  macros       7 of 7 items passed, 910 s
    PASS  coverage     3 of 3 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 941 s
    PASS  constrained  19 of 19 items passed, 942 s
    PASS  clocks       16 of 16 items passed, 942 s
    PASS  sdc          21 of 21 items passed, 945 s
    PASS  power        4 of 4 items passed, 1027 s
    PASS  bench        16 of 16 items passed, 1034 s
    PASS  routing      6 of 6 items passed, 1306 s
    PASS  rtl          7 of 7 items passed, 1372 s
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  gatesim      24 of 24 items passed, 1422 s
    PASS  mutants      2 of 2 items passed, 1635 s
    PASS  lvs          10 of 10 items passed, 1794 s
    PASS  drc          3 of 3 items passed, 3605 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coreg_v21: 30 passed; not applicable: rebuilt, levels, faults, record

The clock check's items at the slow corner read ``port_skew/func/ss_100C_1v60/core_clk:
0.14358 ns (at most 0.5), u_output.store[5][19]$_DFFE_PP_/CLK at 3.78,
mean 3.924; 0 of 661 port registers over`` and ``slew/func/tt_025C_1v80:
116.85 ps (at most 150)``.

``make layout21-own-checks`` on that run's folder passed every own
check: scan shift on all eight chains (806 x 5, 805 x 3), no X on the 11
control outputs after the resets, hold share 2.81%, 60,047 instances all
on the qualified cell list, latency 11 cycles, the 16 floorplan and scan
targets, and EM at 89.9% at most. ``make layout21-equiv`` proved the
routed netlist equal to the patched RTL (``Verdict: EQUIVALENT (exit
0)``).

Release 2.0 against release 2.1
===============================

Sign-off's figures of this run (``build/signoff/coreg_v21``) beside run
r21's of release 2.0, the EM gate, the router's logs and the tree
stage's plan:

=============================== ================================ ================================
Figure                          Release 2.0 (r21)                Release 2.1 (r23)
=============================== ================================ ================================
setup, func, ss_100C_1v60       +0.116 ns (s_axis_tvalid to      +0.410 ns (s_axis_tvalid to
                                u_ingest.write_lines[1])         u_ingest.beat_first)
setup, func, ff_n40C_1v95       +3.903 ns                        +4.000 ns
hold, func, ff_n40C_1v95        +0.119 ns (line buffer delay     +0.099 ns (u_deramp.beat[1] to
                                line)                            beat[2])
hold, func, ss_100C_1v60        +0.405 ns                        +0.406 ns (line buffer to SRAM)
setup / hold, shift             +1.759 / +0.119 ns               +2.639 / +0.099 ns
mean clock arrival, core_clk    8.09 / 2.85 ns                   3.92 / 1.44 ns (tt 2.15)
(ss / ff)
mean clock arrival, cfg_clk     8.08 / 2.88 ns                   3.87 / 1.42 ns (tt 2.13)
(ss / ff)
clock skew (sign-off figure)    0.577 ns                         0.416 ns
port register skew, core_clk    0.348 ns (limit 0.5)             0.144 ns (limit 0.5)
at ss
port register skew, cfg_clk     0.148 ns (limit 0.72)            0.074 ns (limit 0.72)
at ss
clock slew at registers (tt)    102.8 ps                         116.8 ps
clock buffers and inverters     2,419 (1,992 clkbuf_4, 427       1,021 (642 clkinv_4, 141
                                clkbuf_8), 20,831 um2            clkinv_8, 123 clkbuf_8, 65
                                                                 clkbuf_16, 50 clkbuf_4),
                                                                 11,611 um2; depth 16 / 14
clock power, workload           10.56 mW                         7.42 mW
total power, workload           106.99 mW                        103.92 mW
static IR drop                  0.69 mV (0.038%)                 0.69 mV (0.038%)
EM, clock (RMS)                 via 61.5%, mcon 63.0%,           via 87.3%, met2 89.4%, met1
                                met2 63.4%                       86.1%, via2 78.8%, mcon 47.8%
EM, signal (RMS)                via 100.0% (net2506, 99.97%),    via 89.9% (net17149), mcon
                                mcon 80.7%                       78.6% (net2341)
EM, supply                      via4 74.1% (DC)                  via4 74.1% (DC)
EM open items                   none                             none
hold buffers                    7.17% of cell area (8,836)       2.81% (3,366)
cell area                       598,196 um2                      576,440 um2
global route overflow           386 by 446, 446 by 511 after     263 by 298, 337 by 390 after
                                repair, all with free tracks     repair, all with free tracks
wire length                     2.948 m                          2.898 m
DRC / LVS / antenna             0 / pass / pass                  0 / pass / pass
=============================== ================================ ================================

The release's own figures against its aims:

=================================== ============ =================== ======
Figure                              Aim          Release 2.1 (r23)   Met
=================================== ============ =================== ======
EM, every wire and via, 100 C       90% or less  89.9%, no row       yes
mean clock arrival, core_clk, ss    4.0 ns       3.92 ns             yes
cfg_clk against core_clk at ss      within 50 ps 53 ps (3.87 ns)     no
clock buffers                       1,200        1,021               yes
clock power, workload               7.5 mW       7.42 mW             yes
hold buffers, share of cell area    4.0%         2.81%               yes
setup, func, ss                     +0.5 ns      +0.410 ns           no
port register skew, core_clk, ss    0.25 ns      0.144 ns            yes
=================================== ============ =================== ======

Two aims are missed and stay in ``signoff/pending`` with their figures.
Setup is the s_axis_tvalid cone above, after the three repairs. The
cfg_clk root chain is grown at the tree stage until the two means agree
within 50 ps by that stage's own timer on placement estimates, which read
38 ps (3.769 against 3.731 ns); sign-off on the routed wires reads 53 ps.
The chain was not grown again: a new tree sends every later stage, the
EM list by position among them, back to the router, which this session
had no time left to repeat. Holding the stage to 30 ps by its own timer
is the next step.

Pictures
========

``make layout21-images`` on the last layout: the routed layout, the
clock trees alone (925 buffers and inverters on core_clk and 96 on
cfg_clk, 16 and 14 levels with the clock gates) and the met3 and met4
demand at global route (263 gcell edges over by 298 tracks before repair,
337 by 390 after, all with free tracks):

.. image:: ../doc/images/layout_2.1.png
   :width: 600
   :alt: routed layout of release 2.1

.. image:: ../doc/images/clock_tree_2.1.png
   :width: 600
   :alt: clock trees of release 2.1, buffers coloured by level

.. image:: ../doc/images/congestion_2.1.png
   :width: 600
   :alt: met3 and met4 demand of release 2.1 at global route
