================================================
r46: release 3.1's new layout with ``--release``
================================================

What was run
============

``signoff run signoff/coreg_v31.toml --release --out
build/signoff_release_v31 -j 5`` from 04:39 to 05:23 on 26 December 2026,
on run r45's layout (routed DEF sha256 6e034ae7), with
``runs/signoff.csv`` holding r45's rows (commit b1b8cf4), beside run
r47's clean build and, from 04:54, its sign-off.

Verdict
=======

::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_cycles=272 synth_cells=39089 ... power_mw=125.57 period_ns=10 setup_slack_ns=0.32996 hold_slack_ns=0.10722 ...
    SIGNOFF PASS coreg_v31: 31 passed; not applicable: rebuilt, levels, faults

Every check passed at the release bars, the record among them, with the
figures of r45. The mutant check passed at the release bar with the same
survivor in the table port's refusal. The grade's aim of 9.0 mW of clock
power is not a sign-off bar, and its miss (9.148 mW) stays listed in
``signoff/pending`` under a key of the project's own.
