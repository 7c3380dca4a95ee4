==============================================================
r27: the six-release make signoff, three sign-offs at a time
==============================================================

What was run
============

A clean clone of commit 08669dd beside the lock, with ``build`` linked
to an empty folder, ran ``make signoff SIGNOFF_SLOTS=3 SIGNOFF_JOBS=5``
under ``env -i`` with an empty HOME, from 15:04 on 24 December 2026,
with nothing else running on the machine. Free memory was logged every
30 s.

What it gave
============

The layouts were built one stage at a time at 8 threads, from 15:04 to
about 16:00: release 1.0 to 2.0's hand-off views by 15:18 and release
2.1's by 15:36, then the EM gates. All six routed DEFs repeat run r26's:
sha256 81acff18 (1.0), d44a67da (1.1), 88a79e81 (1.2), 793d8bd6 (1.3),
25fda17b (2.0) and 9671dd31 (2.1). The EM gates read ``PASS: highest use
100.0%`` (2.0) and ``PASS: highest use 89.9%`` (2.1).

Three sign-offs then started side by side (releases 1.0, 1.1 and 1.2).
At 16:26:26 the kernel killed a python3 process of 9.1 GB for want of
memory: release 1.2's sign-off (``coreg_em``), whose log ends after
``PASS corners`` at 1,261 s. Its own checks then failed on the missing
current file (``em | the check could not run``). The lowest available
memory logged was 0.7 GB, at 16:26:23; with three sign-offs running it
stayed between 5 and 15 GB for most of the hour. Each sign-off's main
process held 6.6 to 8.9 GB throughout (read from ``ps`` at 16:53), with
each DRC run at 1.7 to 3.9 GB beside it.

At 16:53 the run was stopped by hand, with releases 1.0 and 1.1 in
their DRC (every other check of both had passed: lvs at 2,136 and 2,194
s) and release 1.3's sign-off under way; releases 2.0 and 2.1 had not
started. It gives no verdict.

What it decided
===============

Three sign-offs side by side do not fit this 47 GB machine, even with
nothing else beside them: runs r24 and r26 lost sign-offs the same way,
with a fourth heavy job beside the three. ``make signoff`` now runs two
side by side (``SIGNOFF_SLOTS`` 2), and starts each release's sign-off
as soon as that release's layout and views are built, while the later
layouts go on in the background, so that the sign-offs of releases 1.0
and 1.1 overlap the 40 minutes of release 2.0 and 2.1's layouts. A
sign-off that starts beside the layouts gets three jobs
(``SIGNOFF_JOBS_BESIDE_LAYOUT``), so that it and the layout's 8 threads
keep within the 15 cores. Run r28 is that target from a clean checkout.
