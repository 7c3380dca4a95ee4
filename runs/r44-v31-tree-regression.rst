=================================================================
r44: where release 3.1's tree lost 0.19 ns, and the far registers
=================================================================

What was run
============

On 26 December 2026 from 01:45: ``make v31-cts`` and ``make v3-cts`` on
a clean build of commit ae9ebcb (release 3.1's tree stage read
"mean clock arrival at the slow corner: core_clk 4.153 ns, cfg_clk
4.166 ns", release 3.0's "3.945 ns, 3.945 ns", as in runs r40 and r34),
then, on each release's placed database (``7_place.odb``), a copy of the
tree stage cut after the main tree (the north registers and SRAM pins
taken off, the tree builder run with the stage's options, then timed
without the north trees, SRAM leaves, balance or repair). Each such run
printed the tree builder's latency line and the mean core_clk arrival at
the slow corner; a change was tried in one run at a time, at 3 threads
(the same tree as the stage's 8 threads, which these runs reproduced).
The scripts were kept outside the repository; what they showed follows.

Figures are the mean core_clk arrival at the slow corner, in ns, on the
placement estimate, of the main tree alone:

=============================================== ============ ============
Tree builder run                                Release 3.1  Release 3.0
=============================================== ============ ============
as the stage builds it                          4.109        3.903
without its timing                              4.519        3.832
skew bounded at 100 ps                          4.052        4.449
clock gates copied                              3.950        3.996
the table port's gated registers taken off      4.048        3.871
the datapath gate's registers taken off         3.603        3.354
registers beyond 2.3 mm of the clock port off   3.918        3.941
registers beyond 2.2 mm of the clock port off   3.745        not run
=============================================== ============ ============

No useful skew, a repair of the built tree, 48 sinks a cluster and a
higher effort gave
release 3.1's 4.109 ns again; clusters of 250 um gave 4.009 ns with a
skew of 160 ps.

Reading
=======

The tree builder balances every register to its latest branch. Its
result moves by up to 0.55 ns with options that each placement takes the
other way, so no option of the builder is the cause or the mend.
What the two placements differ in is where the registers lie: the
farthest are the same registers in both (lb2's port 1 address registers,
3.14 mm from the clock port, placed by the floorplan), but release 3.1
has 341 registers beyond 2.4 mm against release 3.0's 223, and beyond
2.3 mm 500 against 403, of which u_output, by the m_axis pins on the east
edge, holds 408 against 297 (u_lb2 85 and u_lb0 7 in both, u_reramp 0
against 14). Taken off the tree, those beyond 2.3 mm bring release
3.1's main tree from 4.109 to 3.918 ns, within 0.03 ns of release 3.0's
own (3.941 ns without them): the 0.21 ns that the tree builder's main
tree lost on release 3.1 is the branch to those registers.

The mend is release 3.0's own for its north row, applied by distance:
registers beyond the distance from core_clk's port within which 90% of
the registers lie (2,243 um on release 3.1's placement) are taken off
the main tree and hung, with the north row's, on trees of their own
from their clock gate, balanced to the main tree's mean. A fixed 2.3 mm
would have left release 3.1's main tree at 3.92 ns; the share follows
the placement.

Attempts
========

Two layouts were started in copies of the repository:

* Clock gates copied by the tree builder (one option added to the main
  tree): the tree stage read core_clk 4.022 ns and cfg_clk 4.082 ns, the
  cut plan put one SRAM leaf at 107% of its planned load, and the first
  ECO round stopped with "117 antenna violations after the ECO". Not
  taken further: the copies also change the netlist that sign-off's
  equivalence checks prove.
* Far registers (``FAR_REGISTER_SHARE`` = 0.90), the layout of run r45.

Three faults of the far-register tree stage were found on the way and
mended before run r45, each seen in that stage's log:

* cfg_clk's chain of clkbuf_8 at its port moves the mean by about 0.17
  ns a buffer, and legalizing the stacked chain moved it by another 29
  ps: cfg_clk ended 105 ps after core_clk ("core_clk 3.714 ns, cfg_clk
  3.819 ns"). With each step legalized before it is measured, the chain
  ended at the nearer length, and with its buffers then resized where
  that narrows the gap, at "core_clk 3.705 ns, cfg_clk 3.701 ns".
* With lb2's registers all on their own tree, lb2's clk1 tapped a main
  tree leaf far off, at 125% of the tapped driver's plan. The SRAM
  leaves are now made after the north trees, whose leaves they may tap.
* Two taps then put north tree nets at 108% and 100% of their plans,
  since a tap that stands at the pin did not count its wire from the
  leaf. It now does, at the clock layer's capacitance of the platform's
  RC rules: no driver over its plan (worst 99%).

The tree stage of release 3.1 then read:

::

    far registers: 90% of the 6563 registers lie within 2243 um of core_clk's port
    north registers taken off the tree: 690 in 5 groups, 586 of them for their distance
    balance between the clocks: cfg_clk delayed by 6 buffers, means core_clk 3.706 ns, cfg_clk 3.701 ns
    mean clock arrival at the slow corner: core_clk 3.714 ns, cfg_clk 3.701 ns
    clock drivers against the cut budget: 1050 drivers, worst 99% on clknet_9_33__f__1357_ (sky130_fd_sc_hd__clkinv_8, 174.1 fF), 0 over

Release 3.0 keeps its released layout: with ``FAR_REGISTER_SHARE``
unset the stage does what it did.

The old layout's figure
=======================

The same clean build rebuilt release 3.1's old layout to the DEF of run
r40 (sha256 569f3aba). ``signoff run signoff/coreg_v31.toml --only
timing`` on it read clock_arrival_core_clk_func_ss_100C_1v60_ns 4.274
and clock_arrival_cfg_clk_func_ss_100C_1v60_ns 4.251, and the new own
check failed on that report:

::

    clock arrival at ss_100C_1v60: core_clk 4.274 ns (aim 4.080), cfg_clk 4.251 ns (23 ps apart, at most 50): FAIL, core_clk 4.274 ns is later than 4.080 ns

(exit 1; tt 2.337 and 2.314 ns, ff 1.553 and 1.538 ns).
