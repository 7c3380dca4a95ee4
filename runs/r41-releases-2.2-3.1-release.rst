============================================
r41: releases 2.2 and 3.1 with ``--release``
============================================

What was run
============

``signoff run signoff/coreg_v22.toml --release -j 5 --out
build/signoff_release_v22`` from 17:00 to 17:44 and ``signoff run
signoff/coreg_v31.toml --release -j 5 --out build/signoff_release_v31``
from 17:11 to 17:52 on 25 December 2026, on r40's layouts (routed DEF
sha256 37f02227 and 569f3aba), side by side and beside a CI rehearsal on
another clone, with ``runs/signoff.csv`` holding r40's rows. A release
run admits no open item of the configuration and compares the figures
with the recorded ones.

Verdicts
========

::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_cycles=272 synth_cells=36341 ... power_mw=103.1 period_ns=12 setup_slack_ns=0.81174 hold_slack_ns=0.11552 ...
    SIGNOFF PASS coreg_v22: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_cycles=272 synth_cells=39089 ... power_mw=125.4 period_ns=10 setup_slack_ns=0.22439 hold_slack_ns=0.11825 ...
    SIGNOFF PASS coreg_v31: 31 passed; not applicable: rebuilt, levels, faults

Every check passed at the release bars, the record among them, and the
figures equal r40's. The mutant check passed at the release bar with the
same survivor in the table port's refusal that r40 reports. Release 3.1's
own aim of a mean clock arrival of 4.0 ns is not a sign-off bar and stays
listed in ``signoff/pending`` under a key of the project's own.
