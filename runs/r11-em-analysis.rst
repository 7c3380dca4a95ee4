===============================================
r11: electromigration at 100 C on release 1.1
===============================================

Releases 1.0 and 1.1 were signed off without an electromigration margin,
since sign-off does not judge current density. We ran the check that the
specification's section Electromigration describes on release 1.1's routed
layout, as ``make`` rebuilds it from commit 2bb93aa, before any fix.

What was run
============

Sign-off's supply currents, activity and extractions came from
``signoff run signoff/coreg_eco.toml --only parasitics,power,ir`` on that
layout (parasitics and power passed, power 102.92 mW, static drop 0.97 mV).
The check itself, ``make own-check-em`` with that folder, ran at commit
6d39fb3 (``scripts/check_em.py``, with ``scripts/em_nets.tcl`` for each
net's driver, fast-corner transition and pin load). Its first version, at
commit 5d9b8fc, gave the same figures on this layout, where every feed has
a single cut. It read 61,765 nets
(998 clock, 60,719 signal, 48 with one pin and no wire), 592,518 supply
segments and vias, and 418 segments inside the macros, which it leaves out.

The command was::

    make own-check-em OWN_SIGNOFF=build/em_probe/so OWN_LAYOUT=build/eco/pnr \
        OWN_EM_LAYOUT=coreg_eco OWN_DIR=build/em_probe/own

Results before any fix
======================

85 items were over their 100 C limits, in two classes. The report's
columns are the value, the limit at 100 C, its use, the margin, the use at
n = 1 and the use of the 90 C figure.

The supply's via4 cuts where the met5 straps meet the macros' rings carry
the macros' current, one cut at each crossing. 16 of the 426 feeds are
over 1.490 mA, all at the crossings nearest the points where the solver
draws each macro's current::

    supply  via4   avg        1.9656    1.4895 mA/cut   132.0%  -32.0%  220.6%   78.9%  VSS via5_6_1740_1600_1_1_1600_1600 x1 in 1 vias at (211.99, 949.28)
    OPEN supply via4 avg 1.7938 against 1.4895 (120.4%, 72.0% of the kit's 90 C figure) VDD via5_6_1740_1600_1_1_1600_1600 x1 in 1 vias at (887.23, 1588.48)

Every other supply item is far inside its limit. The worst met1 rail is at
3.3% of its DC limit and, with the RMS bound of a cycle's charge in one
12.1 ps triangle, 55.5% of its RMS limit. The via stacks to met4 reach
58.5% (RMS, via), and the core grid's via4 cuts carry at most 0.033 mA.
The met5 straps are the block's pins and carry almost nothing in this
solve.

47 clock nets and 2 signal nets are over the derated RMS limits: 49 single
via cuts, 11 mcon cuts at their drivers' pins, and 9 minimum-width met1
and met2 segments on 5 of the same nets. Each is a net with a large wire
load, a strong driver and a short edge (clknet_6_6__f__1333_: 233 fF
switched, 75 ps, 1.04e8 transitions a second)::

    clock   via    rms        0.6168    0.3779 mA/cut   163.2%  -63.2%  272.8%   97.6%  clknet_6_6__f__1333_ M1M2_PR x1 at (1532.03, 534.31)
    clock   met1   rms        4.4055    3.6491 mA/um    120.7%  -20.7%  201.8%   72.2%  clknet_6_6__f__1333_ met1 w=0.14 at (1566.07, 99.11)
    signal  via    rms        0.5089    0.3779 mA/cut   134.7%  -34.7%  225.1%   80.6%  net23596 M1M2_PR x1 at (1757.89, 1358.81)

Their average currents are far inside the DC limits (clock via at 31.9%,
met1 at 23.6%). The highest of them reaches 97.6% of its 90 C figure (the
kit's RMS figure for a wire, and for a cut its DC figure times the metal's
AC to DC ratio), so each is over only the Black-derated RMS limits, which
the section calls pessimistic.

================= ============== ========== =========== =====================
Class             Worst item     Use        Use at n=1  Use of the kit's 90 C
                                                        figure
================= ============== ========== =========== =====================
supply, DC        via4 feed      132.0%     220.6%      78.9%
supply, RMS       via (stack)    58.5%      97.7%       35.0%
clock, DC         via            31.9%      53.4%       19.1%
clock, RMS        via            163.2%     272.8%      97.6%
signal, DC        via            19.6%      32.7%       11.7%
signal, RMS       via            134.7%     225.1%      80.6%
================= ============== ========== =========== =====================

What follows
============

The feeds are fixed by more via4 cuts on metal alone (release 1.2, run
r12). That fix changes the two supply nets and no signal net, so the
analysis sets the goal nets_rerouted to 2, with cells added, removed,
resized and moved at 0. (We first wrote 0, counting signal nets only, and
sign-off counts the supply nets too; run r12 says so.)

The clock and signal items are not changed. We wrote here that the kit's
vias have a single cut, so that the router cannot give a net a second
one. That was wrong: the technology LEF has a VIARULE ... GENERATE entry
beside every via, and a generated via may have several cuts (run r14). A
slower edge or a split net is a cell change. A second cut at each of
these vias was not attempted in this release. Each net is listed in ``signoff/pending`` with its
figure, and the check reports it as open on all three layouts.

Before the rows were written the check ended::

    FAIL: highest use 163.2%, 85 items over their limits, 0 of them listed as open, 85 not listed, 0 stale rows

and with them::

    OPEN: highest use 163.2%, 85 items over their limits, 85 of them listed as open
