==============================================
r32: the grade's first layout, tree and cuts
==============================================

What was run
============

The frozen RTL of r31 with the inverter pairs at the SRAM address and
mask pins, laid out by release 2.1's method at 10 ns: ``make v3-final``
with ``layout21/cts.tcl`` and release 2.1's stages, the cut budget taken
at 100 MHz (``layout21/cut_budget.py --period-ns 10.0``), in
``build/v3``.

Placement read +0.038 ns worst setup with no failing endpoint (phase
generator +0.038, kernel +0.170, reramp +0.265, deramp +0.370, ingest
+0.471 ns). The floorplan expected 48.2% utilization.

What failed
===========

The tree stage gave a mean clock arrival of 4.290 ns on core_clk and
4.317 ns on cfg_clk at the slow corner, against 3.769 ns for release
2.1's tree on release 2.0's placement. Path depth was 16 to 19 cells
against 13 to 16. Two causes were found:

* The planned loads at 100 MHz are 16% below release 2.1's, because the
  charge moves 1.2 times as often (clkbuf_16 82.7 fF of estimate against
  95.9). The same tree with release 2.1's loads gave 4.05 ns.
* The north row's port 1 capture and request registers stand at the top
  edge, 3.37 mm of Manhattan distance from the clock port, where 99% of
  the registers lie within 2.61 mm. The tree balances every register to
  them. Built without those 104 registers, the tree gave 3.906 ns.

One driver was planned at 168%: lb3's clk1 took its tap from the nearest
leaf among its own wrapper's registers, a clkbuf_16's net 450 um away.
After the four cut rounds one driver stayed below its plan
(clknet_15_0_0_core_clk, no room for a second mcon beside a neighbour's
met1), and release 2.1's trim of cfg_clk's root chain made cfg_clk later
(43 ps to 122 ps after core_clk), since here cfg_clk came out later than
core_clk already. The flow stopped at the chain's cut stage.

Fixes
=====

In ``layout3/cts.tcl``, a copy of release 2.1's tree stage: SRAM leaves
tap the nearest leaf of their own clock domain that has room on its net,
and the north row's port 1 registers are taken off while the tree is
built (run r33). The trim of cfg_clk's chain is left out.
