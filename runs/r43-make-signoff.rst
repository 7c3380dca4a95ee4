========================================================
r43: the nine-release make signoff on the landed commit
========================================================

What was run
============

A clean clone of commit 48a5582 beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff`` with its defaults (two sign-offs
side by side, three jobs each while layouts are built, five after) under
``env -i`` with an empty HOME, from 21:15:54 to 23:46:02 on 25 December
2026: 9,008 s (150 min), exit 0. Commit 48a5582 holds the sources that
run r42 built; r42's commit is not in this history. From 21:24 to 21:46 a
CI rehearsal of commit 8272abd (which changes only
``tests/tile_start_cases.sh`` from 48a5582) ran beside it on another
clone. Free memory was logged every 30 s, and its lowest was 7.6 GB at
21:44:25, with the CI rehearsal's tile-start builds beside two sign-offs.

======= ============ ===================================================
Release Views built  Sign-off (``signoff:`` lines of the run's log)
======= ============ ===================================================
1.0     21:18:04     ``coreg`` 21:18:13 to 21:50:06, 3 jobs
1.1     21:19:05     ``coreg_eco`` 21:19:13 to 21:51:21, 3 jobs
1.2     21:19:53     ``coreg_em`` 21:50:06 to 22:23:24, 3 jobs
1.3     21:21:00     ``coreg_cuts`` 21:51:21 to 22:25:20, 3 jobs
2.0     21:32:38     ``coreg_v2`` 22:23:24 to 22:56:12, 3 jobs
2.1     21:48:58     ``coreg_v21`` 22:25:20 to 22:56:08, 3 jobs
3.0     22:02:39     ``coreg_100`` 22:56:08 to 23:22:15, 5 jobs
2.2     22:16:36     ``coreg_v22`` 22:56:12 to 23:20:27, 5 jobs
3.1     22:37:13     ``coreg_v31`` 23:20:27 to 23:46:02, 5 jobs
======= ============ ===================================================

"Views built" is the time of each hand-off folder's stamp, the last
target before its sign-off could start.

Verdicts
========

::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_cuts: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v21: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_100: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v22: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v31: 31 passed; not applicable: rebuilt, levels, faults

Every release's own checks ended with exit 0 (the ``signoff:`` lines
above). The SRAM pin checks of releases 3.0, 2.2 and 3.1 read 154 pins,
0 over 40 ps, worst 33.6, 33.7 and 33.6 ps. The hand-off folders of all
nine releases were built. The routed DEFs, read by sha256 after the run,
equal r42's byte for byte:

======= ====================
Release sha256 of coreg.def
======= ====================
1.0     81acff18
1.1     d44a67da
1.2     88a79e81
1.3     793d8bd6
2.0     25fda17b
2.1     9671dd31
3.0     153e46c6
2.2     37f02227
3.1     569f3aba
======= ====================

The run took 14 minutes less than r42 (164 min), which shared its first
16 minutes with a CI rehearsal whose tile-start builds ran one after the
other; here they ran side by side for 6 minutes.

What was not run
================

No ``--release`` or ``--record`` sign-off was run here; r40 and r41 hold
those of releases 2.2 and 3.1, on layouts with the same DEFs.
