================================
r01: first synthesis and TAPS
================================

The whole RTL was synthesized at the specification's clock (12.0 ns at
ss_100C_1v60, qualified cell list, 10% late derate) first with TAPS = 6,
then with TAPS = 8 from a copy of the sources with only the package
changed. The planned size is about 38,000 cells, and the kernel length is
set to come nearest it.

=================== ========== ==========
Unit                TAPS = 6   TAPS = 8
=================== ========== ==========
coreg_phase_gen     13,237     13,599
coreg_kernel        8,069      10,664
coreg_reramp        3,845      3,944
coreg_deramp        3,608      3,681
coreg_regs          2,124      2,197
coreg_rotator       1,324      1,809
coreg_output        1,262      1,218
coreg_line_buffer   756        916
coreg_ingest        611        611
coreg_phasor        542        549
coreg_coef_store    321        378
coreg_table_port    139        142
top                 59         53
total               35,897     39,761
flip-flops          6,445      6,940
=================== ========== ==========

TAPS = 8 misses 38,000 by 1,761 cells and TAPS = 6 by 2,103, so TAPS is 8.
The line buffer then has five macros and the floorplan the 3-2-3 rows,
which were reviewed again before use (see the design review). The slowest
stages by the synthesis estimate were the squarer and product stages of
the phase generator, with 0.045 ns to spare under the 10% derate.

The TAPS = 8 trial ran with a 3-bit period counter in the ingest, which
wraps wrongly at ten slots; the bench found it (every output zero) and
the counter now takes its width from the package. The count above is
unchanged by that fix (39,625 cells in the first synthesis after it).
