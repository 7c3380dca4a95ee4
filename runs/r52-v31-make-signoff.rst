==================================================================
r52: make signoff of release 3.1 from a clean checkout of 1f3f7d7
==================================================================

What was run
============

A clean clone of commit 1f3f7d7 beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff
SIGNOFF_RELEASES=coreg_v31:v31-own-checks:v31-final+v31-gate+v31-handoff``
under ``env -i`` with an empty HOME, from 12:12:47 to 12:57:22 on 26
December 2026: 2,675 s, exit 2. The layout chain built releases 1.0 to
1.3, whose routed DEF gives release 3.1 its pins, then release 3.1's
layout, EM gate and hand-off views (22 files); its sign-off ran from
12:30:02 with 5 jobs, beside run r51.

Verdicts
========

::

    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL coreg_v31 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    signoff: coreg_v31 and v31-own-checks end at 12:57:22, exit 1 and 0

Every other check passed, and every own check of the release, among them
"clock arrival at ss_100C_1v60: core_clk 3.921 ns (aim 4.080), cfg_clk
3.876 ns (45 ps apart, at most 50): pass" and "em | highest use 88.9%".
The record check compares the figures with ``runs/signoff.csv``, which at
commit 1f3f7d7 still held run r45's rows: run r50's rows were committed
after it, in dfc83d1. Its log names no item, and the clone's build was
removed before the next run, so which figure was read outside its bar is
not known. Run r53 repeats the run on commit dfc83d1.
