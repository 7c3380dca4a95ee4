========================================================================
r45: release 3.1 laid out again with its far registers off the main tree
========================================================================

What was run
============

On 26 December 2026: ``make v31-final v31-gate`` with the far registers
(``FAR_REGISTER_SHARE`` = 0.90) and the nearest-mean balance, first in a
copy of the repository from 02:23, then on commit ddf6eb9 in the
project's own build from 02:50, 8 threads each. The first EM gate listed
two elements over the aim of 90%, so ``em/fix_list.py`` wrote them, from
that gate's detail, as release 3.1's EM rows (``mend/em_fix_31.tsv``),
and both builds ran again from the EM stage. Both gave the routed DEF
sha256 6e034ae7, and so did a third build on commit 4af0229, whose only
change is the take-back of a north tree's delay buffer, which this layout
does not use. Then ``signoff run signoff/coreg_v31.toml --record -j 5``
from 03:04 to 03:47, ``make v31-equiv``, ``make v31-images``, the own
checks (``make v31-own-checks``), the tile-start path reports (``make
v31-paths``) and the hand-off views (``make v31-handoff``).

Tree stage
==========

::

    far registers: 90% of the 6563 registers lie within 2243 um of core_clk's port
    north registers taken off the tree: 690 in 5 groups, 586 of them for their distance
    balance between the clocks: cfg_clk delayed by 6 buffers, means core_clk 3.706 ns, cfg_clk 3.701 ns
    north tree clknet_north_0: 41 registers, mean arrival 3.657 ns against core_clk's 3.707 ns, 0 delay buffers
    north tree clknet_north_1: 37 registers, mean arrival 3.709 ns against core_clk's 3.707 ns, 2 delay buffers
    north tree clknet_north_2: 120 registers, mean arrival 3.993 ns against core_clk's 3.707 ns, 0 delay buffers
    north tree clknet_north_3: 480 registers, mean arrival 3.729 ns against core_clk's 3.707 ns, 0 delay buffers
    north tree clknet_north_4: 12 registers, mean arrival 3.643 ns against core_clk's 3.707 ns, 4 delay buffers
    mean clock arrival at the slow corner: core_clk 3.714 ns, cfg_clk 3.701 ns
    clock drivers against the cut budget: 1050 drivers, worst 99% on clknet_9_33__f__1357_ (sky130_fd_sc_hd__clkinv_8, 174.1 fF), 0 over

The tree builder's own report gives the main tree a latency of 3.618 to
3.714 ns and a skew of 96 ps for 5,271 sinks, against 4.062 to 4.160 ns
and 99 ps for 5,857 on the first layout. lb2's group, the farthest, arrives 0.29 ns
after the main tree with no delay buffer.

EM rows
=======

The first EM gate of the new layout read:

::

    OVER clock via rms 0.4305 against 0.3779 (113.9%, 68.1% of the kit's 90 C figure) clknet_4_1_0_core_clk M1M2_PR x1 at (1085.37, 867.17) trunk
    OVER clock via rms 0.4056 against 0.3779 (107.3%, 64.2% of the kit's 90 C figure) clknet_4_1_0_core_clk M1M2_PR x1 at (1089.05, 867.17) branch
    FAIL: highest use 113.9%, 2 items over their limits, 0 of them listed as open, 2 not listed, 0 stale rows

With those two rows the EM stage lays the via with more cuts, and the
gate read "PASS: highest use 89.2%, 0 items over their limits", with
"driver cuts: 1050 drivers, 0 below plan".

Verdict
=======

::

    figures: bench_line_cycles=272 synth_cells=39089 die_area_um2=5.2377e+06 core_area_um2=5.139e+06 cell_area_um2=5.8542e+05 wire_length_um=2.8958e+06 power_mw=125.57 period_ns=10 setup_slack_ns=0.32996 hold_slack_ns=0.10722 ...
    SIGNOFF PASS coreg_v31: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the 14 figures to ``runs/signoff.csv`` and
compared nothing. The worst setup path is still m_axis_tready to
u_ingest.idle, now at +0.330 ns. Sign-off's mutant check caught 29 of 30
mutants, the survivor being the table port's refusal on ~idle, as in run
r40. ``make v31-equiv`` proved the routed netlist equal to the RTL (exit
0).

Clock arrival
=============

From the report of this run:

=============================== ============ ============ ============
Mean arrival                    ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=============================== ============ ============ ============
core_clk                        3.808 ns     2.085 ns     1.389 ns
cfg_clk                         3.813 ns     2.088 ns     1.392 ns
core_clk, first layout (r44)    4.274 ns     2.337 ns     1.553 ns
cfg_clk, first layout (r44)     4.251 ns     2.314 ns     1.538 ns
=============================== ============ ============ ============

The own check of the release (``scripts/check_clock_arrival.py``, in
``make v31-own-checks``) on this run's report:

::

    clock arrival at ss_100C_1v60: core_clk 3.808 ns (aim 4.080), cfg_clk 3.813 ns (5 ps apart, at most 50): pass

and on the first layout's (run r44) it read "FAIL, core_clk 4.274 ns is
later than 4.080 ns" and exited 1.

Clock power
===========

Sign-off reads 9.148 mW of clock power, over the grade's aim of 9.0 mW;
sign-off's power check on the first layout, rebuilt to run r40's DEF
(569f3aba) in a copy of the repository, read 8.990 mW. An own count of
the clock cells' power by tree, with the timer at the typical corner on
each layout's typical parasitics from sign-off and the clocks at
sign-off's workload rates (it gave 9.148 and 8.990 mW in all, as sign-off
did):

=========================== ============ ============ ========
Trees                       First layout This layout  Change
=========================== ============ ============ ========
datapath gate's main tree   5.315 mW     4.678 mW     -0.637
north and far trees         0.415 mW     1.140 mW     +0.725
table port gate's tree      1.711 mW     1.730 mW     +0.020
core_clk before the gates   0.966 mW     0.967 mW     0.000
cfg_clk before its gate     0.388 mW     0.445 mW     +0.057
delay chains, leaves, gates 0.195 mW     0.189 mW     -0.006
=========================== ============ ============ ========

The far registers' trees each run from their clock gate at the die's
centre to their group, beside the main tree's branches to the registers
near them. Three variants of those trees were built at the tree stage
and their clock power estimated the same way on the placement estimate
(the stage's estimate reads 9.31 mW for this layout and 9.20 mW for the
first):

* north and far registers of a module on trees of their own: 9.59 mW,
  core_clk 3.754 ns, cfg_clk 76 ps later;
* the far trees' sink clusters 450 um across in place of 300: 9.43 mW,
  core_clk 3.715 ns;
* all far registers on one tree: lb2's and u_output's registers on it
  arrived at 4.555 ns, 0.8 ns after the main tree; not estimated further.

The first two drew more and the third was not estimated, so the aim is
listed in ``signoff/pending`` with this layout's figure.
