=====================================================
r28: the six-release make signoff, two at a time
=====================================================

What was run
============

A clean clone of commit 1db873c beside the lock, with ``build`` linked
to an empty folder, ran ``make signoff`` with its defaults (two
sign-offs side by side, three jobs each while layouts are built, five
after) under ``env -i`` with an empty HOME, from 18:11:59 to 19:45:00 on
24 December 2026: 5,581 s (93 min), exit 0. Nothing else ran on the
machine. Free memory was logged every 30 s. (A first start of this run
at 17:11 on the same commit was ended by a restart of the machine and
gave nothing.)

The layouts, one stage at a time at 8 threads, in a background chain;
the time at which each release's layout and views were complete, read
from the markers in ``build/signoff_logs``:

======= ============= ===================================================
Release Layout built  Sign-off (``signoff:`` lines of the run's log)
======= ============= ===================================================
1.0     18:13:58      ``coreg`` 18:14:01 to 18:45:16, 3 jobs
1.1     18:14:52      ``coreg_eco`` 18:15:01 to 18:47:52, 3 jobs
1.2     18:15:36      ``coreg_em`` 18:45:16 to 19:13:53, 5 jobs
1.3     18:16:28      ``coreg_cuts`` 18:47:52 to 19:16:49, 5 jobs
2.0     18:27:27      ``coreg_v2`` 19:13:53 to 19:44:51, 5 jobs
2.1     18:43:36      ``coreg_v21`` 19:16:49 to 19:45:00, 5 jobs
======= ============= ===================================================

Every sign-off and its release's own checks ended with exit 0 and 0.
The lowest available memory logged was 10.9 GB (19:23:32, two
sign-offs at five jobs each); while the layouts ran beside the first
two sign-offs it was 15.2 GB at the lowest (18:21:30).

What it gave
============

Every routed DEF repeats runs r26 and r27: sha256 81acff18 (1.0),
d44a67da (1.1), 88a79e81 (1.2), 793d8bd6 (1.3), 25fda17b (2.0) and
9671dd31 (2.1). The EM gates read ``PASS: highest use 100.0%`` (2.0) and
``PASS: highest use 89.9%`` with ``drivers by fewest cuts on the mcon
and first vias: 2 cuts 11, 3 cuts 1013`` and ``driver cuts: 1024
drivers, 0 below plan`` (2.1). The verdicts, from
``build/signoff_logs``::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_cuts: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v21: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed on all six layouts (scan shift, reset-X, hold
share, cell list, latency, floorplan), with the EM check of each release
as its record states: releases 2.0 and 2.1 pass (100.0% and 89.9%, no
item over its limit), and releases 1.0 to 1.3 read open with every item
over its limit listed in ``signoff/pending`` (1.0 and 1.1: 163.2%, 99
items; 1.2: 163.2%, 83 items; 1.3: 147.7%, 9 items). Release 2.1's::

    scan_shift | lengths 806/806/806/806/806/805/805/805, 1088 bits a chain (64 flush, 1024 LFSR), all out in order | pass
    reset_x | no X on the 11 control outputs in 288 samples after the resets | pass
    hold_share | 2.81% (3366 hold buffers, 16213 of 576359 um2 of standard cells) | pass
    cell_list | 60047 instances, all on the qualified cell list | pass
    latency | 11 cycles (11 to 11 over 4096 samples) | pass
    floorplan | 16 passed, 0 failed | pass
    em | highest use 89.9%, 0 items over their limits, 0 of them listed as open | pass

Read from the clone's build after the run: ``make layout21-images`` drew
``doc/images/layout_2.1_r28.png`` and ``clock_tree_2.1_r28.png``
(core_clk depth 16 with 925 buffers and 2 clock gates, cfg_clk depth 14
with 96 buffers and 1 gate; the congestion map is the same file as run
r23's), and ``scripts/view_arcs.py`` read the hand-off Liberty views of
releases 1.3, 2.0 and 2.1, which give the figures of run r24 to the
hundredth of a nanosecond ("coreg: integration notes", Release 2.1).

What it decided
===============

``make signoff`` from a clean checkout rebuilds and signs off the six
releases in 93 minutes, within the 3.5-hour aim, with two sign-offs side
by side and at least 10.9 GB of memory to spare. This is the
six-release pass that runs r24, r26 and r27 did not give.
