=============================================================
r49: release 3.1 with smaller tree cells and a balanced trunk
=============================================================

What was run
============

On 26 December 2026, release 3.1's tree stage in scratch copies, with the
estimate of run r48 (the timer at the typical corner on the tree's
placement estimate, with run r45's activity at the clock gates); then
``make v31-final v31-gate`` of commit 11ae451 in the project's build, with
8 threads, from 10:51, and ``signoff run signoff/coreg_v31.toml --record
-j 5`` on it from 11:17, stopped at 11:39 after its routing check had
failed. The fix is commit 1f3f7d7, whose layout run r50 signs off.

Smaller tree cells
==================

A pass after the trees are built takes each clkbuf_16, clkbuf_8 and
clkinv_8 to the next smaller cell of its kind where, at the slow corner,
the slews at its loads stay within 200 ps at register clock pins and 300
ps at tree cells' inputs (or no worse than they were), and its output
comes at most a bound later. On run r45's tree (estimate 9.44 mW, core_clk
3.714 ns at the tree stage):

================================ ======= =========== =========== =============
Pass                             Cells   Trees       core_clk    cfg_clk
================================ ======= =========== =========== =============
no bound on the output           213     --          4.306 ns    4.332 ns
output at most 20 ps later       66      9.16 mW     3.797 ns    3.786 ns
at most 25 ps                    86      9.11 mW     3.875 ns    3.899 ns
at most 30 ps                    115     9.04 mW     3.883 ns    3.904 ns
leaf drivers only, 30 ps         55      9.26 mW     3.790 ns    3.832 ns
leaf drivers only, 80 ps, 220 ps 94      9.16 mW     3.789 ns    3.786 ns
at registers
================================ ======= =========== =========== =============

The 20 ps bound keeps core_clk's mean within 0.09 ns of run r45's at the
tree stage and cfg_clk within 11 ps of it, and it was taken. With the
balanced trunk of run r48 for core_clk's ungated leaves as well, the tree
stage read:

::

    ungated registers of core_clk: 20 leaves taken off the tree, with 38 cells above them
    ungated leaves of core_clk: 20 in 6 clusters
    trunk of core_clk: 9 clkbuf_8 to 6 leaves
    tree cells made smaller: 62, means core_clk 3.764 ns, cfg_clk 2.552 ns
    trunk of core_clk: 14 delay cells, leaves' means 3.692 to 3.848 ns against core_clk's 3.780 ns
    balance between the clocks: cfg_clk delayed by 6 buffers, means core_clk 3.781 ns, cfg_clk 3.786 ns
    mean clock arrival at the slow corner: core_clk 3.783 ns, cfg_clk 3.786 ns
    clock drivers against the cut budget: 1039 drivers, worst 99% on clknet_9_33__f__1357_ (sky130_fd_sc_hd__clkinv_8, 174.1 fF), 0 over

and 9.05 mW by the estimate. Release 3.0's tree stage, with the new
settings unset, gave its DEF byte for byte (sha256 81bb48fa).

Layout and EM rows
==================

The first EM gate of the layout read "PASS: highest use 93.7%" against
the grade's aim of 90%, on four vias of clknet_3_0_0__1356_ (the table
gate's tree) at 92.8% to 93.7%, so ``em/fix_list.py`` wrote them, above
90%, as release 3.1's EM rows, and the layout ran again from its EM stage:
"PASS: highest use 88.9%, 0 items over their limits", "driver cuts: 1039
drivers, 0 below plan". Sign-off's power check in the gate's partial run
(``--only parasitics,power,ir``) read 8.873 mW of clock power. On run
r45's DEF, rebuilt in the project's build after run r48, the same partial
run read 9.147610919 mW, as run r45's whole sign-off did.

Sign-off
========

Checks lock to mutants passed, clocks among them (the port skew that
failed in run r48 passed), and the routing check failed:

::

    FAIL  routing      5 of 7 items passed, 819 s
            fail rules/Metal_Spacing/met1: 1 in .../routing/violations.txt: clknet_leaf_47__1356_ and obstruction: at 1401.850 540.243 um
            fail rules/Short/met1: 2 in .../routing/violations.txt: clknet_leaf_47__1356_ and obstruction: at 1401.832 540.630 um, ...

The last cut fix had found no room for clknet_leaf_47__1356_'s second
contact, and the retry routed it again behind pin access blockages and a
blockage on the old contact (RETRY_MCON). Unlike the cut rounds, the last
cut fix did not take those blockages off again: the routed DEF held 11 of
them in met1, and the fix's new cut stood beside one. The run was stopped;
commit 1f3f7d7 takes the blockages off after the retry. No row of
``runs/signoff.csv`` was written.
