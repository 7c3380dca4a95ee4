=====================================================
r37: the seven-release make signoff, two at a time
=====================================================

What was run
============

A clean clone of commit 700bfd7 beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff`` with its defaults (two sign-offs
side by side, three jobs each while layouts are built, five after) under
``env -i`` with an empty HOME, from 04:59:21 to 06:50:18 on 25 December
2026: 6,657 s (111 min), exit 0. Free memory was logged every 30 s, and
its lowest was 9.1 GB at 05:24:51, while the release 2.1 layout was being
built beside two sign-offs. From 06:29 a CI rehearsal ran beside the last
sign-off on another clone.

======= ============= ===================================================
Release Layout built  Sign-off (``signoff:`` lines of the run's log)
======= ============= ===================================================
1.0     05:01:08      ``coreg`` 05:01:16 to 05:31:02, 3 jobs
1.1     05:01:54      ``coreg_eco`` 05:01:56 to 05:32:01, 3 jobs
1.2     05:02:29      ``coreg_em`` 05:31:02 to 06:03:49, 3 jobs
1.3     05:03:23      ``coreg_cuts`` 05:32:01 to 06:01:59, 3 jobs
2.0     05:12:42      ``coreg_v2`` 06:01:59 to 06:27:12, 5 jobs
2.1     05:27:44      ``coreg_v21`` 06:03:49 to 06:28:47, 5 jobs
3.0     05:42:29      ``coreg_100`` 06:27:12 to 06:50:18, 5 jobs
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

Every own check of every release passed, release 3.0's SRAM pin check
among them (154 pins, 0 over 40 ps, worst 33.6 ps). The routed DEFs
equal those of the releases' own runs byte for byte:

======= ==================== ==========================================
Release sha256 of coreg.def  Earlier run with the same DEF
======= ==================== ==========================================
1.0     81acff18             r28
1.1     d44a67da             r28
1.2     88a79e81             r28
1.3     793d8bd6             r28
2.0     25fda17b             r28
2.1     9671dd31             r25, r26, r28
3.0     153e46c6             r35, r36
======= ==================== ==========================================

Release 2.1's layout was rebuilt with the EM check and the cut budget
that now take core_clk's period as an option. With its default of 12 ns
they gave the same DEF.

Two comparisons were read off this run's folders. First, release 3.0's
SRAM pin check was run on release 2.1's layout and sign-off's typical
parasitics: 85 of 154 pins over 40 ps, worst 45.1 ps, exit 1. Second,
release 3.0's ``coreg.lef`` has release 1.3's outline and all 210 of its
pins with the same layers, shapes and places, when antenna figures are
left out.
