============================================================
r51: release 3.1 with smaller tree cells, with ``--release``
============================================================

What was run
============

``signoff run signoff/coreg_v31.toml --release -j 4 --out
build/signoff_release_v31`` from 12:19:59 to 12:45:05 on 26 December 2026,
on run r50's layout (routed DEF sha256 25dd00a3), with
``runs/signoff.csv`` holding r50's rows, beside run r52's clean build and,
from 12:30, its sign-off. It repeats the ``--release`` run that the kernel
killed for want of memory at 11:58, beside run r50.

Verdict
=======

::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_cycles=272 synth_cells=39089 ... power_mw=124.9 period_ns=10 setup_slack_ns=0.13533 hold_slack_ns=0.12529 ...
    SIGNOFF PASS coreg_v31: 31 passed; not applicable: rebuilt, levels, faults

Every check passed at the release bars, the record among them, with the
figures of r50. The mutant check passed at the release bar with the same
survivor in the table port's refusal. Clock power is not a sign-off bar;
the grade's aim of 9.0 mW is met at 8.873 mW (run r50).
