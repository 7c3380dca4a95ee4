============================
r16: release 1.3 (b846157)
============================

Inputs: a clean checkout of commit b846157 beside the specification's
locked limits, with an empty build folder. Two commands ran one after the
other on 14 sign-off jobs and 8 layout threads::

    make signoff SIGNOFF_JOBS=14                            84 min 21 s
    signoff run signoff/coreg_cuts.toml --release -j 14     18 min 37 s

``make signoff`` built releases 1.0 to 1.3 to GDS with their hand-off
views, then ran the four sign-off configurations, each followed by the own
checks on its layout, electromigration among them. Every step passed. The
routed DEFs rebuilt bit for bit: release 1.0 sha256 81acff18..., release
1.1 d44a67da..., release 1.2 88a79e81... (as in r13) and release 1.3
793d8bd6... (as in r15).

Verdict lines
=============

From ``make signoff``::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_em: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_cuts: 31 passed; not applicable: rebuilt, levels, faults

From ``signoff run signoff/coreg_cuts.toml --release``, every check
passed (frozen 14 of 14, goals 7 of 7, lvs 10 of 10, drc 3 of 3, antenna,
ir, slack 45 of 45, record 16 of 16 among them)::

    figures: ... setup_slack_ns=0.76752 hold_slack_ns=0.078591 ...
    SIGNOFF PASS coreg_cuts: 31 passed; not applicable: rebuilt, levels, faults

The signoff/pending rows are all the electromigration check's own
(``em:``), so the release bars found nothing open in sign-off.

Own checks
==========

On each of the four layouts, scan shift, reset X, the hold share, the cell
list, latency and the floorplan check passed. The electromigration check,
now charging each element with what lies beyond it, gave::

    release 1.0  em | highest use 163.2%, 99 items over their limits, 99 of them listed as open | open
    release 1.1  em | highest use 163.2%, 99 items over their limits, 99 of them listed as open | open
    release 1.2  em | highest use 163.2%, 83 items over their limits, 83 of them listed as open | open
    release 1.3  em | highest use 147.7%, 9 items over their limits, 9 of them listed as open | open

The rows of releases 1.0 to 1.2 name those layouts alone, so none covers
release 1.3. Its nine items are the cuts without room for a second one
(run r15), each in ``signoff/pending`` under ``em:coreg_cuts``.
