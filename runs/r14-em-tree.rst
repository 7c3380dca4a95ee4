======================================================
r14: where release 1.2's EM items lie on their nets
======================================================

Release 1.2 left 49 nets over their EM limits at 100 C on every layout,
47 of them clock nets. The check charged every wire and via of a net with
the whole net's charge, which is exact only at the driver. Before changing
anything we placed each item on its routed tree, then changed the check
to charge each element with what lies beyond it (the specification's
section Electromigration, reviewed first; the review is in the design
review, "Review of the charge along the routed tree").

What was run
============

``scripts/check_em.py`` on release 1.2's routed DEF as ``make`` rebuilds
it (sha256 88a79e81), with the parasitics and workload activity of the
last sign-off run of ``signoff/coreg_em.toml`` in this build folder and a
net table from ``scripts/em_nets.tcl`` at the fast corner. The check now
walks each net from its driver over the routed wires, vias and sink pins
(``scripts/em_tree.py``) and writes every element over its limit under
either charge to a detail file. The same run on releases 1.0 and 1.1 found
the same 49 nets and, with the 16 macro-feed items that release 1.2 fixed,
99 items on each. The tree reached every sink pin on every net::

    nets: clock 998, drivers without a transition table 548, nets routed through a pin 6, nets with loops 340, no transition 46, signal 60719, unrouted 48
    judged elements by position: branch 338482, driver 134591, loop 395, sink 155996, trunk 258716

The 548 nets without a transition table are the 448 driven by the SRAMs
and 100 driven by input ports or nothing. They keep the driver's own edge
for every element.

Where the items lie
===================

Charged with the whole net, 367 elements are over on the 49 nets, most of
them single via cuts onto a sink's pin (201) and wires on a branch. Charged
with what lies beyond each element, 82 remain, all at the driver or on the
trunk before the first branch:

============================== ============ ====================
Elements over                  Whole net    Charge beyond
============================== ============ ====================
mcon on the driver's pin       11           11
via (M1M2_PR) at the driver    33           33
via on the trunk               41           29
via on a branch                20           0
via and mcon onto a sink's pin 229          0
met1 and met2 at the driver    5            5
met2 on the trunk              5            4
met1 and met2 on a branch      23           0
Total                          367          82
============================== ============ ====================

"At the driver" is the via stack on the driver's pin and the first wire
piece off it, which keep the whole charge. The worst items of each class,
RMS, with the charge beyond (from the report)::

    clock   mcon   rms        0.6168    0.4692 mA/cut   131.5%  -31.5%  219.8%   78.6%  clknet_6_6__f__1333_ L1M1_PR x1 at (1573.43, 97.07) driver
    clock   met1   rms        4.1612    3.6491 mA/um    114.0%  -14.0%  190.6%   68.2%  clknet_2_0_0_core_clk met1 w=0.14 at (639.17, 735.25) driver
    clock   met2   rms        4.4055    3.6491 mA/um    120.7%  -20.7%  201.8%   72.2%  clknet_6_6__f__1333_ met2 w=0.14 at (1573.43, 96.90) driver
    clock   via    rms        0.6168    0.3779 mA/cut   163.2%  -63.2%  272.8%   97.6%  clknet_6_6__f__1333_ M1M2_PR x1 at (1573.43, 97.07) driver
    clock   via2   rms        0.6167    0.6256 mA/cut    98.6%    1.4%  164.8%   59.0%  clknet_6_6__f__1333_ M2M3_PR x1 at (1573.43, 96.90) trunk
    signal  mcon   rms        0.5089    0.4692 mA/cut   108.5%   -8.5%  181.3%   64.9%  net23596 L1M1_PR x1 at (1327.33, 1356.09) driver
    signal  via    rms        0.5069    0.3779 mA/cut   134.1%  -34.1%  224.2%   80.2%  net23596 M1M2_PR x1 at (1332.85, 1356.09) trunk

and with the whole net, where the same cut on clknet_6_6__f__1333_ reads
163.2% at a sink 440 um from its driver::

    clock   via    rms        0.6168    0.3779 mA/cut   163.2%  -63.2%  272.8%   97.6%  clknet_6_6__f__1333_ M1M2_PR x1 at (1532.03, 534.31) sink
    clock   met1   rms        4.4055    3.6491 mA/um    120.7%  -20.7%  201.8%   72.2%  clknet_6_6__f__1333_ met1 w=0.14 at (1566.07, 99.11) branch

The other classes (met3, met4, via2, via3, and every average) are under
their limits with either charge. Every class's worst use, whole net and
charge beyond:

======= ====== ======= ========== =============
Class   Layer  Measure Whole net  Charge beyond
======= ====== ======= ========== =============
clock   mcon   avg     25.7%      25.7%
clock   mcon   rms     131.5%     131.5%
clock   met1   avg     23.6%      23.6%
clock   met1   rms     120.7%     114.0%
clock   met2   avg     23.6%      23.6%
clock   met2   rms     120.7%     120.7%
clock   met3   avg     4.5%       3.9%
clock   met3   rms     23.1%      22.5%
clock   met4   avg     4.5%       3.8%
clock   met4   rms     23.1%      22.4%
clock   via    avg     31.9%      31.9%
clock   via    rms     163.2%     163.2%
clock   via2   avg     19.3%      16.5%
clock   via2   rms     98.6%      98.6%
clock   via3   avg     19.3%      16.4%
clock   via3   rms     98.0%      95.2%
signal  mcon   avg     15.8%      15.8%
signal  mcon   rms     108.5%     108.5%
signal  met1   avg     14.5%      14.5%
signal  met1   rms     99.6%      99.6%
signal  met2   avg     14.5%      14.4%
signal  met2   rms     99.6%      99.2%
signal  met3   avg     2.8%       2.7%
signal  met3   rms     19.0%      18.3%
signal  met4   avg     2.8%       2.7%
signal  met4   rms     19.0%      18.2%
signal  via    avg     19.6%      19.5%
signal  via    rms     134.7%     134.1%
signal  via2   avg     11.8%      11.3%
signal  via2   rms     81.4%      78.1%
signal  via3   avg     11.8%      11.3%
signal  via3   rms     80.9%      77.4%
======= ====== ======= ========== =============

The worst item of a class is at the driver, where both charges agree, so
most figures do not move. Net by net:

====================== ====== ========================================= ==============================================================================================================================================================================================================================================================================
Net                    Class  Over, whole-net charge                    Over, charge beyond
====================== ====== ========================================= ==============================================================================================================================================================================================================================================================================
clknet_6_6__f__1333_   clock  10: 4 branch, 3 driver, 3 sink            via driver 163.2%, mcon driver 131.5%, met2 driver 120.7%
clknet_2_0_0_core_clk  clock  13: 3 branch, 2 driver, 4 sink, 4 trunk   via trunk 154.1%, mcon driver 124.2%, met2 trunk 114.0%, met2 trunk 114.0%, met1 driver 114.0%
clknet_7_5__f_core_clk clock  28: 11 branch, 2 driver, 13 sink, 2 trunk via trunk 149.2%, mcon driver 120.2%, met1 driver 110.4%, met2 trunk 110.3%
clknet_2_0_0__1333_    clock  11: 4 branch, 3 driver, 3 sink, 1 trunk   via driver 148.9%, mcon driver 120.0%, met2 driver 110.2%, met2 trunk 110.1%
clknet_2_0_0_cfg_clk   clock  14: 5 branch, 3 driver, 6 sink            via driver 140.0%, mcon driver 112.8%, met2 driver 103.6%
net23596               signal 28: 1 driver, 1 sink, 26 trunk            via trunk 134.1%, via trunk 127.9%, via trunk 125.8%, via trunk 123.7%, via trunk 120.3%, via trunk 117.9%, via trunk 116.6%, via trunk 116.5%, via trunk 112.9%, via trunk 112.5%, via trunk 110.9%, via trunk 108.7%, mcon driver 108.5%, via trunk 107.4%, via trunk 101.0%
clknet_5_0_0__1334_    clock  6: 2 driver, 4 sink                       via driver 132.4%, mcon driver 106.7%
clknet_4_1_0_core_clk  clock  4: 2 driver, 2 sink                       via driver 129.2%, mcon driver 104.1%
clknet_0_core_clk      clock  4: 2 driver, 2 sink                       via driver 128.1%, mcon driver 103.2%
clknet_5_3_0__1333_    clock  6: 1 driver, 4 sink, 1 trunk              via trunk 126.2%, mcon driver 101.6%
clknet_5_7_0__1333_    clock  10: 2 driver, 8 sink                      via driver 125.2%, mcon driver 100.9%
clknet_8_1__f__1334_   clock  5: 1 driver, 4 sink                       via driver 123.5%
clknet_6_3__f__1333_   clock  6: 1 driver, 5 sink                       via driver 121.0%
clknet_5_1_0__1334_    clock  3: 1 driver, 2 sink                       via driver 119.7%
clknet_6_19__f__1333_  clock  4: 1 driver, 3 sink                       via driver 119.0%
clknet_7_7__f_core_clk clock  13: 12 sink, 1 trunk                      via trunk 114.9%
clknet_8_45__f__1334_  clock  5: 1 driver, 4 sink                       via driver 113.9%
clknet_3_2_0__1333_    clock  4: 3 sink, 1 trunk                        via trunk 113.2%
clknet_6_16__f__1333_  clock  13: 1 driver, 12 sink                     via driver 113.2%
clknet_1_0_0_core_clk  clock  2: 1 sink, 1 trunk                        via trunk 112.8%
clknet_7_6__f_core_clk clock  17: 16 sink, 1 trunk                      via trunk 112.8%
clknet_2_2_0__1334_    clock  2: 1 sink, 1 trunk                        via trunk 112.3%
clknet_6_18__f__1333_  clock  8: 7 sink, 1 trunk                        via trunk 112.0%
clknet_4_0_0_core_clk  clock  3: 2 sink, 1 trunk                        via trunk 111.6%
clknet_6_4_0_core_clk  clock  4: 1 driver, 3 sink                       via driver 111.4%
clknet_5_6_0__1333_    clock  4: 1 branch, 1 driver, 2 sink             via driver 111.3%
clknet_8_44__f__1334_  clock  6: 1 driver, 5 sink                       via driver 111.3%
clknet_7_8_0__1334_    clock  7: 1 driver, 6 sink                       via driver 111.2%
clknet_1_0_0_cfg_clk   clock  3: 1 driver, 2 sink                       via driver 110.7%
clknet_7_15_0__1334_   clock  8: 1 driver, 7 sink                       via driver 110.2%
clknet_6_8__f__1333_   clock  5: 1 driver, 4 sink                       via driver 110.0%
clknet_7_9_0__1334_    clock  7: 1 driver, 6 sink                       via driver 109.0%
clknet_5_3_0__1334_    clock  3: 1 driver, 2 sink                       via driver 108.5%
clknet_7_10_0__1334_   clock  4: 1 driver, 3 sink                       via driver 108.0%
clknet_5_2_0__1333_    clock  4: 1 driver, 3 sink                       via driver 107.0%
clknet_5_5_0__1333_    clock  4: 1 branch, 2 sink, 1 trunk              via trunk 106.2%
clknet_7_3_0__1334_    clock  7: 1 driver, 6 sink                       via driver 106.1%
clknet_8_0__f__1334_   clock  8: 1 driver, 7 sink                       via driver 106.1%
clknet_8_22__f__1334_  clock  6: 5 sink, 1 trunk                        via trunk 104.6%
clknet_7_4_0__1334_    clock  6: 1 branch, 1 driver, 4 sink             via driver 103.6%
clknet_6_10__f__1333_  clock  6: 1 driver, 5 sink                       via driver 103.4%
clknet_7_11_0__1334_   clock  6: 1 driver, 5 sink                       via driver 102.9%
clknet_8_39__f__1334_  clock  7: 1 driver, 6 sink                       via driver 102.8%
clknet_8_2__f__1334_   clock  5: 1 driver, 4 sink                       via driver 102.3%
clknet_8_42__f__1334_  clock  7: 6 sink, 1 trunk                        via trunk 102.1%
clknet_8_50__f__1334_  clock  6: 1 driver, 5 sink                       via driver 101.8%
clknet_4_5_0__1333_    clock  3: 2 sink, 1 trunk                        via trunk 101.4%
net2856                signal 15: 12 branch, 2 sink, 1 trunk            via trunk 101.2%
clknet_7_16_0__1334_   clock  7: 1 branch, 1 driver, 5 sink             via driver 101.0%
====================== ====== ========================================= ==============================================================================================================================================================================================================================================================================

The ECO's bound
===============

Before the ECO was written we set its sign-off goal nets_rerouted to 49,
the nets found here: a metal-only fix touches no other net. Cells added,
removed, resized and moved stay at 0. The elements over under the charge
beyond are the ECO's targets, written to ``em/fix_list.tsv`` by
``em/fix_list.py`` from this run's detail file.

A correction
============

Run r11, the pending rows, the integration notes and the README said that
the kit's vias have one cut, so that no net could be given a second. That
was wrong. The technology LEF has a VIARULE ... GENERATE entry beside
every via it defines (L1M1_PR, M1M2_PR, M2M3_PR, M3M4_PR and M4M5_PR, each
with its variants), and a generated via may have several cuts. Release
1.2's own feeds use one (via5_6_1740_1600_1_1_1600_1600). Release 1.3
uses the L1M1_PR and M1M2_PR rules.

Not checked here
================

The charge beyond an element rests on the tree's shape, not on the
extraction's distributed network, which names no coordinates. Coupling is
therefore added whole to every element, which makes sink vias read up to
93% (clknet_6_6__f__1333_) where their own load is a few femtofarads.
