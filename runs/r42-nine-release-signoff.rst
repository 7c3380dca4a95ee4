=================================================
r42: the nine-release make signoff, two at a time
=================================================

What was run
============

A clean clone of commit 98b19bb beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff`` with its defaults (two sign-offs
side by side, three jobs each while layouts are built, five after) under
``env -i`` with an empty HOME, from 17:51:13 to 20:35:06 on 25 December
2026: 9,835 s (164 min), exit 0. For its first 16 minutes a CI
rehearsal ran beside it on another clone, and a ``--release`` sign-off
of release 3.1 for its first minute. Free memory was logged every 30 s,
and its lowest was 10.6 GB at 18:23:14, while the release 2.1 layout was being
built beside two sign-offs. Commit 98b19bb is not in this history: its
sources were committed again as 48a5582, and run r43 repeated this run on
that commit with the same DEFs.

======= ============= ===================================================
Release Layout built  Sign-off (``signoff:`` lines of the run's log)
======= ============= ===================================================
1.0     17:54:02      ``coreg`` 17:54:06 to 18:33:22, 3 jobs
1.1     17:55:12      ``coreg_eco`` 17:55:16 to 18:35:51, 3 jobs
1.2     17:56:10      ``coreg_em`` 18:33:22 to 19:06:59, 3 jobs
1.3     17:57:26      ``coreg_cuts`` 18:35:51 to 19:09:51, 3 jobs
2.0     18:11:03      ``coreg_v2`` 19:06:59 to 19:39:57, 3 jobs
2.1     18:30:07      ``coreg_v21`` 19:09:51 to 19:40:23, 3 jobs
3.0     18:46:00      ``coreg_100`` 19:39:57 to 20:07:53, 5 jobs
2.2     18:59:33      ``coreg_v22`` 19:40:23 to 20:09:13, 5 jobs
3.1     19:20:50      ``coreg_v31`` 20:07:53 to 20:35:06, 5 jobs
======= ============= ===================================================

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

Every own check of every release passed, releases 3.0, 2.2 and 3.1's
SRAM pin checks among them (154 pins, 0 over 40 ps, worst 33.6, 33.7 and
33.6 ps). The routed DEFs equal those of the releases'
own runs byte for byte:

======= ==================== ==========================================
Release sha256 of coreg.def  Earlier run with the same DEF
======= ==================== ==========================================
1.0     81acff18             r28, r37
1.1     d44a67da             r28, r37
1.2     88a79e81             r28, r37
1.3     793d8bd6             r28, r37
2.0     25fda17b             r28, r37
2.1     9671dd31             r25, r26, r28, r37
3.0     153e46c6             r35, r36, r37
2.2     37f02227             r38 (second run), r40, r41
3.1     569f3aba             r40, r41
======= ==================== ==========================================

Releases 2.1 and 3.0 were rebuilt with the driver cut check that now has
an option to list only the elements below the planned count, which their
flows leave off; they gave the same DEFs.

The run took longer than r37 for seven releases (111 min) by more than
the two new releases' share, because the first four sign-offs shared the
cores with the CI rehearsal.
