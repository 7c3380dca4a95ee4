===========================================================
r22: release 2.1, the first routed layouts (not signed off)
===========================================================

Release 2.1 rebuilds release 2.0's clock tree on drivers planned with
several cuts (the specification's "Clock tree", Release 2.1, and "Layout
of release 2.1"). This record covers the tree trials, the routed layouts
of the ``layout21/`` flow and the last layout of the session, which met
the plan at all but one tree driver and was not released.

Cut budget and calibration
==========================

``layout21/cut_budget.py`` gives the table of the specification from the
kit's LEF and fast Liberty (``build/layout21/cut_budget.tsv``). At three
cuts the via2, via3 and 0.17 um met1 and met2 above the driver bind every
cell at 0.496 mA: clkbuf_16 157 fF, clkbuf_8 213 fF, clkinv_8 220 fF.
The calibration on release 2.0's routed clock nets (``make
layout21-calibration`` writes ``layout21/calibration.tsv``; the committed
table was made by the same scripts from the r21 build and was not made
again this session) gave p95 ratios of 1.639 (trunk), 1.492 (branch),
1.322 (leaf) and 1.082 (SRAM leaf). Binned by estimate, nets of 40 to
60 fF read 1.28 (branch) and 1.27 (trunk) on average, so the flat 1.5 of
release 2.0 lay near the branches' p95, not far above it.

Tree trials
===========

Tree stage only, on release 2.0's placement, mean arrival at the slow
corner from the stage's own timer (``8_cts.log``). The first trials ran
before the plan's review report arrived.

=============================================== ========== ========== =============
Settings                                        core_clk   depth      clock buffers
                                                arrival               (core + cfg)
=============================================== ========== ========== =============
buffers, share 0.115, clusters 24 in 80 um      5.32 ns    17 to 19   1,136 + 116
buffers, share 0.25                             4.31 ns    12 to 15   953 + 95
buffers, share 0.40                             4.31 ns    11 to 12   1,100 + 102
inverters added, share 0.12                     5.04 ns    17 to 22   1,031 + 159
the same, distance 800 or 1500 um               5.04 ns    unchanged  unchanged
inverters, share 0.12, clusters 64 in 300 um    4.12 ns    15 to 16   797 + 77
Liberty copy with planned limits, buffers only  4.88 ns    14 to 17   737 + 72
Liberty copy, inverters, 64 in 300 um, sink     3.77 ns    13 to 16   911 + 92
slew 0.25 ns (the release 2.1 settings)
=============================================== ========== ========== =============

The one load share for every cell bound the trunk's clkbuf_16 far below
what its cuts allow, so the planned limits went into a Liberty copy
(``layout21/tree_lib.py``). The stage's own check of every driver's
estimate times its class's p95 against its planned load read 98% at
worst (clknet_2_0_0__1332_, a clkbuf_16 at 154 fF), none over. 1,022
drivers were planned with two cuts and 2 with three.

Routed trials
=============

Each change below was made after reading the router's and the cut
stage's logs:

- Blockages over the whole output but the bar left 66 pins that the
  router could enter only through a blockage (DRT-9934): a 0.015 um li1
  sliver of clkbuf_16 along its bar carried a blockage. Slivers and the
  parts within 0.17 um of the bar stay open since.
- The first cut stage laid 1,792 rows and found no room for 202, mostly
  at clkinv_4 and clkinv_8, whose input runs along the output bar 0.17 um
  away, and where the router's cut sat 5 nm off the bar's middle. Rows
  may now stand up to 30 nm across the old cut, and the router's via is
  kept in a 0.8 um window at the bar's end farthest from the input, with
  the input blocked where it would crowd the row. The next stage left
  261 drivers on one cut, all with a gap under the spacing to the net's
  own metal, which a patch over both now fills.
- With the cut stage before the ECO rounds, the ECO rounds and the
  reroutes of displaced nets sent some clock nets back to the router and
  their rows with them (12 below plan at the gate). The ECO rounds now
  leave the clock nets and their cells alone, run before the cut stage,
  and the cut stage repeats up to four rounds. Clock nets never give way
  to another net's row.
- A leaf net routed on met1 for tens of um reached single vias far from
  its driver; the check now counts as first vias those within 5 um of
  the driver's mcons, or the nearest where the met1 runs further.

The layout of these changes (drivers: 1024 below plan, 11, 5, 5 after the
rounds, then 0 with the 5 um rule) failed the EM gate: 137 elements over,
all but 5 on signal nets driven by inv_8 repair inverters that
placement's repair had put in (net4092 174.4% on an M1M2_PR cut,
net16421 next). Release 2.0's deeper tree had given the repair after the
tree reason to take most of them out (494 at placement, 145 after 2.0's
tree, 382 after 2.1's). The clock items were clknet_7_2_0_core_clk's
trunk M1M2_PR at 136.1% and its 0.14 um met2 at 101.2%, where the
router came back down from met2 to met1 4.3 um from the driver. Its
clock figures were otherwise within the plan: clock mcon 50.3%, via2
71.4%, via3 70.4%, met3 and met4 16.7%.

The last layout
===============

The tree stage now makes every signal buffer and inverter above drive 4
its drive-4 twin before its repair (1,953 cells, the SRAM pins' drivers
kept). Global route left 263 gcell edges over by 298 tracks before its
repair and 337 by 390 after, all with free tracks (release 2.0: 386 by
446); detailed routing closed with none. The flow's timing after the ECO
rounds read +0.130 ns setup and +0.119 ns hold. The cut rounds laid 2,132
elements on 1,024 nets in the first round and 12 to 18 in each of the
next three, and one driver, clknet_leaf_207__1332_ (a clkinv_4 leaf),
was left with its single mcon in every round: its rows found no room on
the bar (``11_cuts4_edit.log``). So the stage that holds the rounds to
the plan reads::

    drivers by fewest cuts on the mcon and first vias: 1 cut 1, 2 cuts 11, 3 cuts 1012
    driver cuts: 1024 drivers, 1 below plan

and the EM gate fails on it, as it must. The probe of the check on the
previous layout (``tests/driver_cuts_layout.sh``, one row undone) read::

    below plan: clknet_leaf_4_core_clk clkbuf_leaf_4_core_clk.X planned 2, mcon cuts 1 at (16.330 610.895); via cuts 3 at (16.330 610.895)
    driver cuts probe: PASS, the check fails on clkbuf_leaf_4_core_clk.X with its mcon row undone

The EM check of the gate ran in full before the driver check stopped it
(``build/layout21/em_gate/report.txt``). No element is over its limit,
but the release's aim of 90% is missed on four classes:

=========== ============================================= ======= ==========
Class       Worst item                                    Use     Release 2.0
=========== ============================================= ======= ==========
clock via   clknet_leaf_9_core_clk M1M2_PR, one cut, on a 99.4%   61.5%
            branch
clock met2  clknet_7_2_0_core_clk, 0.14 um off its driver 97.9%   63.4%
clock met1  clknet_6_0_0_core_clk, 0.14 um at its driver  86.7%   57.8%
clock via2  a trunk's single M2M3_PR                      79.7%   50.9%
clock mcon  clknet_7_4_0__1332_, a sink's single cut      47.9%   63.0%
signal via  net2341 M1M2_PR, one cut                      97.7%   100.0%
signal mcon net2341 L1M1_PR                               78.7%   80.7%
supply via4 the macro feeds                               74.1%   74.1%
=========== ============================================= ======= ==========

The driver rows do what the plan meant: no mcon or first via at a tree
driver is among the worst items. What binds now is what the plan's stack
cap assumed away: the router leaves some drivers on met1 or met2 at the
0.14 um taper width rather than the clock rule's 0.17 um, and comes back
down through a single via1 a few um on (review item V4). Those elements
need rows or a wider rule of their own, as the review proposed, which
this session did not reach. The signal list (``layout21/em_fix.tsv``)
stays empty, so net2341 is not mended either.

Sign-off of this layout (``signoff run signoff/coreg_v21.toml --record``,
started on the uncommitted tree, not a release run) passed slack (45 of
45 items), corners, electrical, clocks, power, grid, frozen (ports, pins,
pin order and outline equal to release 1.3's), macros, routing,
gatesim, bench, equiv and mutants, and failed antenna on one net::

    fail nets: 1 nets break an antenna rule: net4521 on met3 at remap28926/A (ratio 400.00, at most 400.00)

The cut rounds' reroutes repair antennas without the route stage's margin
of 30, which leaves such a net at the limit. The run's DRC and LVS had not
ended when this record was committed, so it states neither.

Pictures of the last layout
===========================

The routed layout, the clock trees alone with their buffers by level
(``make layout21-images``: 925 buffers and inverters on core_clk and 96
on cfg_clk, 16 and 14 levels with the clock gates, 3 gates), and the
met3 and met4 demand at global route:

.. image:: ../doc/images/layout_2.1.png
   :width: 600
   :alt: routed layout of the last release 2.1 trial

.. image:: ../doc/images/clock_tree_2.1.png
   :width: 600
   :alt: clock trees of the last release 2.1 trial, buffers coloured by level

.. image:: ../doc/images/congestion_2.1.png
   :width: 600
   :alt: met3 and met4 demand at global route of the last release 2.1 trial

What was not done
=================

Release 2.1 was not released: the driver above is below its plan, and
neither ``signoff run signoff/coreg_v21.toml --release`` nor a whole
``make signoff`` of the six releases from a clean checkout was run, so
the time of the parallel ``make signoff`` is not measured. The release's
own figures that need sign-off's whole run are those of the run above.
