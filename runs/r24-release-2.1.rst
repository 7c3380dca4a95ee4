================================================
r24: release 2.1, the release runs (interrupted)
================================================

A clean clone of commit ab71325 beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff SIGNOFF_SLOTS=3 SIGNOFF_JOBS=5`` from
05:45:51 with an empty HOME. At 06:06 it had rebuilt releases 1.0 to 2.0
and release 2.1's tree stage; it was stopped, moved forward to commit
454085f (which adds the antenna stage of run r23 and changes no earlier
stage), and started again at 06:07:05 on the same build folder, so
every stage that was done stood and release 2.1 was built from its route
stage on. It was moved forward once more, to commit 5c33ef2, before its
release 2.1 sign-off began; that commit adds only release 2.1's rows of
``runs/signoff.csv``.

What it rebuilt
===============

Every routed DEF repeats: releases 1.0 to 2.0 at sha256 81acff18,
d44a67da, 88a79e81, 793d8bd6 and 25fda17b (as run r21), and release 2.1
at c6ffde2f, as the layout that run r23 signed off. Release 2.0's EM gate
read ``PASS: highest use 100.0%`` and release 2.1's::

    PASS: highest use 89.9%, 0 items over their limits, 0 of them listed as open
    driver cuts: 1024 drivers, 0 below plan

and ``make handoff`` wrote release 2.1's 22 views with their manifest
(``build/handoff_2.1``). Against release 2.0's folder, the LEF's pins
and outline, the scan DEF, the chain list and the cell lists are equal
(compared with ``cmp``, the LEF with its antenna lines and obstructions
taken out), as "coreg: integration notes", Release 2.1, states.

The sign-offs
=============

The six sign-offs ran three side by side, each at 5 jobs. Two were
broken by this session, not by the design: the machine ran out of
memory twice, and the kernel killed a process each time.

* 07:01: release 2.1's ``--record`` run of r23 (about 12 GB with its DRC)
  ran beside the first three sign-offs, and the kernel killed release
  1.2's sign-off (``coreg_em``, 9.4 GB). Its log ends without a verdict,
  and release 1.2's own checks then failed on the missing activity file
  of that run.
* 07:28: a rehearsal of CI on a clean clone of commit 24c82fa ran beside
  them, and the kernel killed an openroad process of release 1.3's
  routing check (``coreg_cuts``: ``ERROR routing 5 of 6 items passed ...
  openroad exited with -9``); its verdict is SIGNOFF FAIL on that check
  alone, with the other 30 passed.

The rest, from ``build/signoff_logs``::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coreg_v21: 31 passed; not applicable: rebuilt, levels, faults

Release 2.1's run read its rows of ``runs/signoff.csv`` (the record check
passed among the 31, against run r23's figures), with DRC passing in 2,646
s. ``make signoff`` ended with exit 2 at 08:37, for the two broken
sign-offs alone.

The own checks of releases 1.0, 1.1 and 1.3 passed in the clone, each
with the EM check reading the items that ``signoff/pending`` lists (163.2%
with 99 items for 1.0 and 1.1, 147.7% with 9 for 1.3, as run r21), and so
did those of release 2.0 (EM 100.0%, hold share 7.17%) and release 2.1::

    scan_shift | lengths 806/806/806/806/806/805/805/805, 1088 bits a chain (64 flush, 1024 LFSR), all out in order | pass
    reset_x | no X on the 11 control outputs in 288 samples after the resets | pass
    hold_share | 2.81% (3366 hold buffers, 16213 of 576378 um2 of standard cells) | pass
    cell_list | 60047 instances, all on the qualified cell list | pass
    latency | 11 cycles (11 to 11 over 4096 samples) | pass
    floorplan | 16 passed, 0 failed | pass
    em | highest use 89.9%, 0 items over their limits, 0 of them listed as open | pass

The two broken sign-offs were not run again this session, and
``signoff run signoff/coreg_v21.toml --release`` was started at 08:29 on
commit 24c82fa beside the last two; it had not ended when the session's work stopped. So this run gives neither the six-release ``make signoff``
pass nor release 2.1's ``--release`` verdict, and release 2.1 is not
tagged. Releases 1.2 and 1.3 rebuilt bit for bit, and their layouts'
earlier sign-offs (run r21) stand for those DEFs; run again, with no
other run on the machine, they are the first thing to do, with the
``--release`` run of release 2.1. The whole ``make signoff`` took 2 h 51 min of wall time in its two parts
(21 min, then 150 min), with the interruptions above; run r21 took 148
min for five releases one at a time.

CI rehearsal
============

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` on a clean
clone of commit 24c82fa: ``11 passed, 0 failed`` in 1,251 s, with the
release 2.1 tree stage and early sign-off at 354 s, beside the
sign-offs above.
