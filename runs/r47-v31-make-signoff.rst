======================================================
r47: make signoff of release 3.1 from a clean checkout
======================================================

What was run
============

A clean clone of commit b1b8cf4 beside the lock, with ``build`` linked to
an empty folder, ran ``make signoff
SIGNOFF_RELEASES=coreg_v31:v31-own-checks:v31-final+v31-gate+v31-handoff``
under ``env -i`` with an empty HOME, from 04:28:56 to 05:36:07 on 26
December 2026: 4,031 s (67 min), exit 0. The layout chain built releases
1.0 to 1.3, whose routed DEF gives release 3.1 its pins, then release
3.1's layout, EM gate and hand-off views; its sign-off ran from 04:54:27
with 5 jobs, beside run r46. The other seven releases were not signed off
in this run: their flows and sources are unchanged from commit 48a5582,
whose nine-release ``make signoff`` is run r43, except the tree stage of
releases 3.0 and 2.2, which with the new settings unset does what it did.

Verdicts
========

::

    signoff: coreg_v31 and v31-own-checks end at 05:36:07, exit 0 and 0
    SIGNOFF PASS coreg_v31: 31 passed; not applicable: rebuilt, levels, faults
    em | highest use 89.2%, 0 items over their limits, 0 of them listed as open | every wire and via within its limit at 100 C | pass
    SRAM pin slew at tt: 154 pins, 0 over 0.040 ns, worst 0.0344 ns at u_line_buffer.u_lb2.u_sram/addr1[5]
    clock arrival at ss_100C_1v60: core_clk 3.808 ns (aim 4.080), cfg_clk 3.813 ns (5 ps apart, at most 50): pass

Every own check of the release passed. The hand-off folder
``build/handoff_3.1`` was built with its 22 files. The routed DEFs, read
by sha256 after the run:

======= ==================== ===================================
Release sha256 of coreg.def  Against
======= ==================== ===================================
1.0     81acff18             r42's, equal
1.1     d44a67da             r42's, equal
1.2     88a79e81             r42's, equal
1.3     793d8bd6             r42's, equal
3.1     6e034ae7             r45's, equal
======= ==================== ===================================

In the project's own build, on commit 4af0229, ``make v3-final`` and
``make v22-final`` rebuilt releases 3.0 and 2.2 with the new tree stage:
release 3.0's routed DEF is 153e46c6 and release 2.2's 37f02227, both
r42's. Release 2.2's build stopped once in a cut round when the disk
filled with the copies of this session's trial builds ("No space left on
device"); those were deleted and the build went on from that stage.
