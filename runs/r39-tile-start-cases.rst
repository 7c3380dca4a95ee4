====================================================
r39: the tile-start sweeps before and after the mend
====================================================

What was run
============

The bench of release 1.1 with ``mend/tb.patch`` was built by Verilator
once for each of four RTL sets and run with +test=cfg_reset and
+test=tables, where the patch runs each sweep after the test's own part,
and, for release 2.2, with +test=tile_start_cfg_reset and
+test=table_tile_start, which run the sweeps alone, by ``bash
tests/tile_start_cases.sh`` (the script of ``make mend-cases``), on 25
December 2026 between 16:00 and 16:26, beside the layouts of r40. The
script was also run once with the table sweep on release 1.1 marked as
expected to pass: it printed ``WRONG table_tile_start ... fail, expected
pass`` and exited 1.

The cfg reset sweep commits the fullscale case's set (non-zero K, T and
D), lets cfg_rst_n fall a quarter core period after a cfg_clk edge and
presents the tile's first sample so that it is first sampled at core_clk
edge S + k, where S is the second cfg_clk edge after the fall, for k = -6
to +6. The table sweep writes COEF0 word 7 (bits that neither coefficient
uses, so the output is the same either way) at cfg_clk edge 0 and
presents the first sample from core_clk edge -2 to 14.

Results
=======

=============== ======== ========= ======================================
RTL             Clock    Verdicts  Sweep
=============== ======== ========= ======================================
release 1.1     12.0 ns  both FAIL cfg reset: k = -6 to -1 start with the
                                   set, k = 0 starts with every seed 0;
                                   table: RRRRRRRPPPPPPPPPP
release 3.0     10.0 ns  both FAIL the same
release 2.2     12.0 ns  all PASS  cfg reset: SSSSSSSWWWWWW (k = -6 to 0
                                   start with the set, +1 to +6 wait for
                                   a new commit); table:
                                   RRRRRPPPPPPPPPPPP
release 3.1     10.0 ns  both PASS the same
=============== ======== ========= ======================================

Release 1.1 (release 3.0's lines are the same at its own times):

::

    ERROR cycle 140370: cfg reset sweep, k = 0: output 0 (tile 0 line 0 bin 0): data 7ffd7ffd last 0 user 1, expected 8b87a2e5 0 1
    ERROR cycle 140371: cfg reset sweep, k = 0: output 1 (tile 0 line 0 bin 1): data 80028002 last 0 user 0, expected 74fe5e86 0 0
    BENCH FAIL: 25 errors in test cfg_reset

    ERROR cycle 119813: table write sweep, first sample at cfg_clk edge 2.0: write answered SLVERR, taken at edge 1 and answered at edge 4, expected 1 and 3
    ERROR cycle 119813: table write sweep, first sample at cfg_clk edge 2.0: write refused, but the tile started at core_clk edge 4, not before edge 4 where the register file executes it
    table write sweep, core_clk edges -2 to 14: RRRRRRRPPPPPPPPPP (P performed, R refused)
    BENCH FAIL: 2 errors in test tables

On the mended RTL a write is refused only when the tile started before
core_clk edge 3, the first edge at which the register file holds the
access, and every performed write answers OKAY at edge 6. The cfg reset
sweep's k = 0, which ran with every seed 0 before, starts with the whole
set.

The cfg reset sweep stops at the bench's limit of 25 errors on releases
1.1 and 3.0, so k = +1 to +6 were not run there. With an earlier draft of
the patch, in which the sweeps ran only alone, the twelve runs of
``design.json`` passed on all four sets. With the committed patch, all
twelve runs passed on release 2.2 (``make mend-bench``) and in the whole
sign-offs of releases 2.2 and 3.1 (r40). Each sweep takes about a second.

First draft
===========

The sweeps were first added as two runs of their own, 14 in all, and
sign-off's design check stopped the first whole run of release 2.2 at
once: ``fail bench/runs: 14 runs (at most 12)``. The sweeps were then
folded into the cfg_reset and tables runs, after a reset of both domains
and of the bench's source and sink. In the first fold the table sweep
still had the tables run's output count and failed on the mended RTL with
``extra output sample 4096``, so the source and sink are now put back to
their start-up state before a sweep.

Not checked: the cfg reset's fall was swept at one phase only (a quarter
core period after a cfg_clk edge), and the sweeps run with m_axis_tready
high and seed 1 only.
