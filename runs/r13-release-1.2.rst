============================
r13: release 1.2 (1ec4914)
============================

Inputs: a clean checkout of commit 1ec4914 beside the specification's
locked limits, with an empty build folder. Two commands ran one after the
other on 14 sign-off jobs and 8 layout threads::

    make signoff SIGNOFF_JOBS=14                         70 min 24 s
    signoff run signoff/coreg_em.toml --release -j 14    23 min 38 s

``make signoff`` built releases 1.0, 1.1 and 1.2 to GDS with their hand-off
views, then ran the three sign-off configurations, each followed by the own
checks on its layout, electromigration among them. Every step passed. The
routed DEFs are those of the earlier runs: release 1.0 sha256 81acff18...
(r07, r08), release 1.1 d44a67da... (r09, r10), and release 1.2
88a79e81..., the layout of run r12's tree.

Verdict lines
=============

From ``make signoff``::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults

From ``signoff run signoff/coreg_em.toml --release``::

    PASS  lock, design, size, structure, bench (16 of 16), crossings, coverage,
          parasitics, equiv, electrical (19 of 19), grid, slack (45 of 45),
          corners, mutants, macros (7 of 7), antenna, placement,
          gatesim (24 of 24), constrained, clocks, exceptions, sdc,
          frozen (16 of 16), power, ir, routing, rtl, lvs (10 of 10),
          drc (3 of 3), goals (7 of 7), record (16 of 16)
    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults

The signoff/pending rows are all the electromigration check's own
(``em:``), so the release bars found nothing open in sign-off.

Own checks
==========

On each of the three layouts, scan shift, reset X, the hold share, the
cell list, latency and the floorplan check passed, with the figures of
r08 (release 1.0) and r10 (releases 1.1 and 1.2, whose cells are the
same). The electromigration check gave::

    release 1.0  em | highest use 163.2%, 85 items over their limits, 85 of them listed as open | open
    release 1.1  em | highest use 163.2%, 85 items over their limits, 85 of them listed as open | open
    release 1.2  em | highest use 163.2%, 69 items over their limits, 69 of them listed as open | open

On release 1.2 the worst supply item is the macro feed at 74.1% of its
limit::

    supply  via4   avg        1.1038    1.4895 mA/cut    74.1%   25.9%  123.9%   44.3%  VSS via5_6_1740_1600_1_1_1600_1600 x3 in 3 vias at (211.99, 947.68)

The open items are the 49 clock and signal nets of r11 on every layout,
and on releases 1.0 and 1.1 also the macro feeds, which release 1.2 fixes.

Figures
=======

Release 1.2's timing, power, cells, coverage, mutants and rtl figures are
those of release 1.1 (r10): setup +0.768 ns, hold +0.078 ns, shift setup
+3.991 ns, clock slew 100.5 ps, 102.9 mW. The static IR drop is 0.038% on VDD
and 0.037% on VSS (0.69 and 0.66 mV, against 0.054% and 0.050%), and frozen gives 0 cells added, removed,
resized or moved, and 2 nets rerouted (VDD, VSS).
