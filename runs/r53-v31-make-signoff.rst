==================================================================
r53: make signoff of release 3.1 from a clean checkout of dfc83d1
==================================================================

What was run
============

A clean clone of commit dfc83d1 beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff
SIGNOFF_RELEASES=coreg_v31:v31-own-checks:v31-final+v31-gate+v31-handoff``
under ``env -i`` with an empty HOME, from 13:01:12 to 13:50:25 on 26
December 2026: 2,953 s (49 min), exit 0. The layout chain built releases
1.0 to 1.3, then release 3.1's layout, EM gate and hand-off views (22
files); its sign-off ran from 13:17:27 with 5 jobs. It repeats run r52 on
the commit that holds run r50's rows of ``runs/signoff.csv``.

Verdicts
========

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS coreg_v31: 31 passed; not applicable: rebuilt, levels, faults
    em | highest use 88.9%, 0 items over their limits, 0 of them listed as open | every wire and via within its limit at 100 C | pass
    clock arrival at ss_100C_1v60: core_clk 3.921 ns (aim 4.080), cfg_clk 3.876 ns (45 ps apart, at most 50): pass

The rebuilt routed DEF is run r50's (sha256 25dd00a3), and every own check
of the release passed. The other releases were not signed off in this
run; the tree stages of releases 3.0 and 2.2, rebuilt in the project's
build with the new settings unset, gave their DEFs byte for byte
(81bb48fa and e6b03a0b), and their later stages were not rebuilt.
