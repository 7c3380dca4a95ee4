===========================================
r36: release 3.0 with ``--release``
===========================================

What was run
============

``signoff run signoff/coreg_100.toml --release -j 5 --out
build/signoff_release_100`` on r35's layout (routed DEF sha256
153e46c6), from 04:34 to 04:59, with nothing else running on the
machine but the writing of documents. A release run admits no open item
of the configuration and compares the figures with the ones that r35
recorded.

Verdict
=======

::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_cycles=272 synth_cells=39092 cell_area_um2=5.7118e+05 wire_length_um=2.9159e+06
             power_mw=124.48 period_ns=10 setup_slack_ns=0.29416 hold_slack_ns=0.10946
    SIGNOFF PASS coreg_100: 31 passed; not applicable: rebuilt, levels, faults

Every check passed at the release bars, the record among them, and the
figures equal r35's. The grade's own aim of a mean clock arrival of 4.0 ns
is not a sign-off bar and stays listed in ``signoff/pending`` under a key
of the project's own.
