=======================================
r26: release 2.1, the release runs
=======================================

Release 2.1's layout of run r25 (routed DEF sha256 9671dd31).

--release
=========

``signoff run signoff/coreg_v21.toml --release -j 5`` in the working
checkout at commit 491134a, on the build that run r25 signed off (its
files differ from that commit's only by a comment in
``layout21/balance.tcl``; the clean checkout below rebuilt the same DEF
from the committed files), from 11:02 to 11:55, 3,168 s, DRC 3,152 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS coreg_v21: 31 passed; not applicable: rebuilt, levels, faults

Release 2.1 is tagged v2.1 on commit 2e628a4, the commit that the clean
checkout below built.

make signoff in a clean checkout
================================

A clean clone of commit 2e628a4 beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff SIGNOFF_SLOTS=3 SIGNOFF_JOBS=5`` under
``env -i`` with an empty HOME, from 11:04:14 to 13:37:05: 9,171 s (2 h 33
min), exit 2. Layouts at 8 threads a stage, one stage at a time; the
sign-offs three side by side at 5 jobs each, from about 12:05.

Every routed DEF repeats: releases 1.0 to 2.0 at sha256 81acff18,
d44a67da, 88a79e81, 793d8bd6 and 25fda17b, and release 2.1 at 9671dd31,
as run r25. The EM gates read ``PASS: highest use 100.0%`` (2.0) and
``PASS: highest use 89.9%`` with ``driver cuts: 1024 drivers, 0 below
plan`` (2.1). The verdicts, from ``build/signoff_logs``::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_cuts: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v21: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's sign-off (``coreg_eco``) has no verdict: its log ends after
``PASS coverage`` at 1,007 s, and the kernel log shows a python3 process
of 9.4 GB killed for want of memory at that time. It ran beside the two
other sign-offs and the ``--release`` run above, whose DRC was then
under way, on this 47 GB machine; the lowest free memory logged was 6.2
GB at 10 s intervals. Release 1.1's own checks then failed on the
missing current file of that run (``em | the check could not run``);
its other own checks passed. Release 1.0's own checks read EM open with
the 99 listed items, as before.

Release 2.1's own checks in the clone::

    scan_shift | lengths 806/806/806/806/806/805/805/805, 1088 bits a chain (64 flush, 1024 LFSR), all out in order | pass
    reset_x | no X on the 11 control outputs in 288 samples after the resets | pass
    hold_share | 2.81% (3366 hold buffers, 16213 of 576359 um2 of standard cells) | pass
    cell_list | 60047 instances, all on the qualified cell list | pass
    latency | 11 cycles (11 to 11 over 4096 samples) | pass
    floorplan | 16 passed, 0 failed | pass
    em | highest use 89.9%, 0 items over their limits, 0 of them listed as open | pass

So this run does not give the six-release pass: release 1.1's sign-off
must be run again with nothing beside it, and the whole ``make
signoff`` with it. The hand-off views were built by ``make signoff`` in
the clone (``build/handoff_2.1``) and were not compared or read again
here; the layout picture and the timing-view arcs in the documents are
still those of run r23's layout and run r24's views, which differ from
this layout by the three chain buffers and their four nets.
