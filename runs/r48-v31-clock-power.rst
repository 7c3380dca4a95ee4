================================================================
r48: release 3.1's clock power, ungated registers on a trunk
================================================================

What was run
============

On 26 December 2026, release 3.1's tree stage (``layout3/cts.tcl``) in
scratch copies beside the project's build, from release 3.1's placement
(``build/v31/pnr/7_place.odb``), with 4 and with 8 threads; then the whole
layout (``make v31-final v31-gate``) of commit 4b8d49e in the project's
build, and ``signoff run signoff/coreg_v31.toml --record -j 5`` on it from
09:40:52, stopped at 10:00 once its clocks check had failed. Commit
2a2e397 takes 4b8d49e back. From 10:28, ``make v31-final v31-gate`` on an
uncommitted change of 4b8d49e's tree stage, a balanced trunk (below),
which was not kept. Release 3.1 is built as at tag v3.1.1.

Clock power at the tree stage was estimated with a scratch script, not in
the repository: the timer at the typical corner on the tree's placement
estimate of parasitics, written right after the balance, before the
stage's repair, with sign-off's workload rates set at the three clock
gates' outputs and the clock ports (run r45's activity). On run r45's own
tree it reads 9.44 mW, where sign-off read 9.148 mW on the routed layout.

The ungated registers
=====================

core_clk reaches 143 registers (141 of the ingest, 2 of the core reset)
through no clock gate. By sign-off's power check of run r45, per
instance, the tree builder's branch to them draws 0.54 mW of the 9.148 mW:
its 20 leaves 0.31 mW and 38 cells above them 0.53 mW at the estimate,
clkbuf_4 to clkbuf_16 on wires of up to 447 um, at the clock's full rate,
which balance those registers to the gated trees 2.7 ns behind the gates.

Commit 4b8d49e took those 38 cells out after the tree builder had built
the whole tree and fed the 20 leaves from a trunk of clkbuf_4 beside the
driver of the gates' net: a rectilinear Steiner arborescence with a cell
every 350 um of wire and load, kept off the SRAMs, and a chain of clkbuf_8
at its top until the leaves' registers met core_clk's mean. At the tree
stage the clocks read core_clk 3.695 ns and cfg_clk 3.684 ns at the slow
corner, and the trees 9.18 mW against 9.44. The layout needed one EM row
(a via read 90.0% against the aim of 90%), and its EM gate read 88.9% at
most with every tree driver at its planned cuts. Sign-off's power check,
in the EM gate's own partial run (``--only parasitics,power,ir``), read
8.997 mW of clock power. By sign-off's power per instance against run r45:

=========================== ============ ============ ========
Trees                       r45          4b8d49e      Change
=========================== ============ ============ ========
core_clk before the gates   0.966 mW     0.430 mW     -0.537
and its ungated branch
trunk and its chain         --           0.292 mW     +0.292
datapath gate's tree        4.678 mW     4.764 mW     +0.086
far registers' trees        1.140 mW     1.148 mW     +0.008
others                      2.364 mW     2.363 mW     -0.001
=========================== ============ ============ ========

The datapath gate's tree is the tree builder's own in both, cell for
cell; its 0.086 mW more is spread over 350 of its 602 cells across the
die, from the routes and repairs that follow the tree stage.

The whole sign-off then failed its clocks check:

::

    fail port_skew/func/ss_100C_1v60/core_clk: 1.1029 ns (at most 0.5), u_ingest.rd_tile_first$_DFFE_PN0P_/CLK at 2.72, mean 3.823; 15 of 660 port registers over
    fail port_skew/func/tt_025C_1v80/core_clk: 0.60555 ns (at most 0.5), u_ingest.rd_tile_first$_DFFE_PN0P_/CLK at 1.488, mean 2.094; 2 of 660 port registers over

The trunk had balanced the leaves' mean, not the leaves: at the tree
stage the leaves beside its source arrived at 2.77 ns and those at the
west edge, 1.1 mm away, at 4.47 ns, against core_clk's 3.695 ns. Balancing
its branches from the top down (each branch's head delayed by clkbuf_8
while its latest leaf lay short of the mean) took 36 cells and brought
the leaves to 3.62 to 3.94 ns, and the trees to 9.46 mW at the tree stage;
with a tolerance of 0.30 ns and of 0.45 ns it took 27 and 32 cells, for
9.43 and 9.48 mW. The arborescence had put the leaves of the ingest's
central cluster at different depths, 2.77 to 3.90 ns apart from each other.

Balanced trunk
==============

The uncommitted change grouped the 20 leaves into 6 clusters of at most 6
leaves within 250 um, each cluster's leaves on one clkbuf_4 at their
centroid, fed those from a trunk of clkbuf_8 by the same arborescence,
and balanced it from the top down with clkbuf_4 at the heads of the early
branches. The tree stage read 14 delay cells, the leaves' means 3.627 to
3.783 ns against core_clk's 3.696 ns, core_clk 3.698 ns and cfg_clk 3.699
ns, and 9.29 mW by the estimate. Sign-off's power check in the EM gate's
partial run read 9.125 mW of clock power:

=========================== ============ ============ ========
Trees                       r45          balanced     Change
=========================== ============ ============ ========
core_clk before the gates   0.966 mW     0.437 mW     -0.529
and its ungated branch
trunk                       --           0.315 mW     +0.315
its delay cells             --           0.077 mW     +0.077
datapath gate's tree        4.678 mW     4.775 mW     +0.097
far registers' trees        1.140 mW     1.148 mW     +0.008
others                      2.364 mW     2.372 mW     +0.008
=========================== ============ ============ ========

In both layouts of this run the datapath gate's tree, built cell for cell
as in run r45, drew about 0.09 mW more. Its cells' own switching rose on
350 of them across the die. The repairs after the tree stage sized the
registers otherwise (71 more sdfrtp_4 and 63 more sedfxtp_4 than run
r45's), whose clock pins load the tree no more than the smaller sizes';
the wires of the tree's nets were not compared net by net. No whole
sign-off was run on this layout.

Other trials
============

At the tree stage, by the same estimate (run r45's tree: 9.44 mW, core_clk
3.714 ns), with 4 threads but the last two, which had 8:

* the far registers' groups on one shared trunk from their gate, each
  group's tree rooted at its register nearest its centroid: 9.35 mW, but
  the groups of lb2 and the output arrived 0.66 and 0.25 ns after
  core_clk's mean, and the output's registers face the m_axis ports;
* the ungated registers on a tree of the tree builder's own, delayed at
  its root: 9.58 mW, and 9.54 mW built of inverters;
* the tree builder given inverters only: 8.19 mW, but 568 ps of skew in
  the datapath tree and core_clk at 4.341 ns;
* the tree builder's leaves aimed at a slew of 216, 232 and 240 ps at
  the registers: 9.22, 8.88 and 8.86 mW, with the largest slew at a
  register 213 to 230 ps at the slow corner, about 135 to 146 ps at the
  typical one against sign-off's 150 ps; 200 ps gave 9.88 mW, so the
  effect does not follow the aim;
* the tree builder's skew bounded at 0.1 ns: 10.1 mW; the tree built
  without regard to the data paths: 9.92 mW, core_clk 4.147 ns;
* far shares of 0.93 and 0.94: 9.57 and 9.62 mW, core_clk 3.941 and 3.995
  ns;
* the far groups under 16 registers (the reramp's 12) back on the main
  tree: 9.15 mW, but core_clk 3.975 ns.

In the layout flow, chains of clkbuf_2 left six drivers below their
planned two cuts (the contact on the clkbuf_2 output pin takes one), and
chains of clkbuf_4 left a table-tree net the antenna repair could not
mend (clknet_7_4_0__1356_, met3 side-area ratio 543 against 400), so the
layout above kept clkbuf_8 chains.

Result
======

Neither layout of this run meets both sign-off and the clock power aim.
The ungated branch's 0.54 mW is the cost of balancing 143 registers at the
full rate; a balanced trunk of their own saved 0.14 mW of it, and the
datapath tree of both layouts drew about 0.1 mW more than run r45's. The
project's build was brought back to run r45's layout (DEF 6e034ae7, whose
EM gate's power check read 9.148 mW again, as run r45's sign-off did).
Run r49 adds smaller tree cells to the balanced trunk.
