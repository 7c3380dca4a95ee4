=============================================
r12: release 1.2, more via4 cuts at the feeds
=============================================

Run r11 found the via4 cuts where the met5 straps feed the macros' supply
rings at up to 132% of their 100 C limit. Each crossing had one cut, so
the solver sent each macro's current through the few crossings nearest
the point where it draws it. We fixed this on metal alone, on release
1.1's routed database as ``make`` rebuilds it, and signed the result off
with its own configuration, ``signoff/coreg_em.toml``.

The change
==========

``em/sram_feeds.tcl`` finds every via4 of the macro rings (426, both
supplies) and, at each, adds a met5 patch 1.74 um wide and 4.8 um long
along the ring and two more cuts on it, 1.6 um above and below the first.
The ring is 1.74 um wide, so the three cuts stand in one column with
0.47 um of met4 and 0.4 um of met5 around them. At six feeds the ring ends
within reach, and those get one more cut, not two::

    EM: 426 macro feeds, 846 via4 cuts added

Nothing else changes: no cell, no signal wire, and only met5 and via4.
The close-ups below (``scripts/feed_image.tcl``, met4 to met5 only, 20 um
by 25 um at the VSS feed at 890.63, 949.28 um) show release 1.1 and 1.2;
the patch is the wider part of the strap across the right-hand ring.

.. image:: ../doc/images/em_feed_1.1.png
   :width: 200
   :alt: release 1.1, one via4 cut where the strap crosses the ring

.. image:: ../doc/images/em_feed_1.2.png
   :width: 200
   :alt: release 1.2, the met5 patch along the ring with three cuts

Sign-off
========

Three runs of the configuration were needed before its layout checks
all passed, and none of them changed the layout:

* The first (commit e889dca) failed frozen, goals and record. We had
  listed met5 and via4 under ``layers``, which sign-off holds unchanged,
  so it found the new cuts. nets_rerouted counts the supply nets, so the
  fix gives 2 where we had written 0 (r11 now sets 2). And the
  configuration had no rows in ``runs/signoff.csv`` yet. Every other check
  passed, DRC (1,282 s) and LVS among them.
* The second, with ``--record``, listed li1 to met4 under ``layers`` and
  failed frozen alone (29 passed)::

      fail layer/met4: 2 changes: VDD (via5_6_1740_1600_1_1_1600_1600 new at 215.39 118.08), VSS (via5_6_1740_1600_1_1_1600_1600 new at 211.99 131.68)

  Each new via4 cut brings its own met4 enclosure. It lies on the macro's
  ring, but it is a new met4 shape of the supply net, so the fix needs met4
  too. The configuration now holds li1 to via3 (commit 7c12500).
* The third, ``--only frozen,goals``, passed frozen (16 items) and the
  five ECO goals: cells added, removed, resized and moved 0, nets rerouted
  2.

The whole configuration then passed in ``make signoff`` from a clean
checkout of commit 1ec4914 (run r13), with frozen at 16 of 16 items and
the goals at 7 of 7::

    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults

Before and after
================

================================= ================== ==================
Figure                            Release 1.1        Release 1.2
================================= ================== ==================
worst via4 at a macro feed, DC    1.966 mA, 132.0%   1.104 mA per cut,
                                  (one cut)          74.1% (three cuts)
feeds over the limit              16 of 426          0 of 426
static IR drop, VDD (typical)     0.97 mV, 0.054%    0.69 mV, 0.038%
static IR drop, VSS (typical)     0.050%             0.66 mV, 0.037%
setup slack (ss_100C_1v60)        +0.768 ns          +0.768 ns, same
hold slack (ff_n40C_1v95)         +0.078 ns          +0.078 ns, same
power (workload)                  102.9 mW           102.9 mW
cells added, removed, resized,    --                 0, 0, 0, 0
moved
nets rerouted                     --                 2 (VDD, VSS)
================================= ================== ==================

With three cuts a feed conducts better, so the feed nearest a macro's
draw point carries more of its current (2.33 mA in the solve at 1.8 V,
against 1.73), and each cut carries 1.104 mA after the 1.1375 scale and
the 1.25 share for an array. At n = 1 that cut would be at 124% of its
limit, against 221% before.

The own checks on the release 1.2 layout (``make em-own-checks``, on the
second run's sign-off folder) all pass, with EM open::

    hold_share | 2.87% (3330 hold buffers, 16148 of 562567 um2 of standard cells) | 8% of cell area at most | pass
    latency | 11 cycles (11 to 11 over 4096 samples) | 12 cycles at most | pass
    em | highest use 163.2%, 69 items over their limits, 69 of them listed as open | every wire and via within its limit at 100 C | open

Scan shift, reset X, the cell list and the floorplan check pass too.

The 69 items are those of the 49 clock and signal nets of r11, which the
fix does not touch. Every supply item is within its limit.

Left unchecked: the macros' own rings and the current inside them, as the
specification says, and the feeds' RMS, whose waveform the macro's views
do not give.
