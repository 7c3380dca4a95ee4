==========================
coreg: integration notes
==========================

These notes are for the chip team that places the coreg engine. The ports,
registers and firmware sequence are in "coreg: interface", and the function,
clocking and floorplan in the specification.

Hand-off views
==============

``make signoff`` rebuilds every view from a clean checkout. ``make
pnr-final`` writes them to ``build/pnr/final/``.

=================== ===================================================
File                Contents
=================== ===================================================
coreg.gds           layout, cells and SRAMs merged
coreg.lef           abstract with pins, obstructions and supply pins
coreg.def           routed design
coreg.v             routed netlist (coreg_power.v with supply pins)
coreg_slow.lib      timing view, ss 1.60 V 100 C, written alone
coreg_fast.lib      timing view, ff 1.95 V -40 C, written alone
coreg_slow.spef     parasitics, maximum RC
coreg_fast.spef     parasitics, minimum RC
coreg.sdc           constraints as the layout was timed (func mode)
=================== ===================================================

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip level. The constraints in
``constraints/`` are the block's own, by mode.

Clocks
======

core_clk (12.0 ns) and cfg_clk (24.0 ns) must come from one source, with
cfg_clk divided by two and rising with every second core_clk edge. The
block times every path between them as a single-cycle path and adds 0.2 ns
of uncertainty to each of them, for setup and hold, so the chip must hold
the arrival skew between the two clock ports within plus or minus 0.2 ns,
measured at the ports. The block's own trees balance the two clocks to the
same mean insertion delay, so the chip should drive both ports from points
of equal delay. In shift mode the tester drives both ports at 25 MHz in
phase.

The port budgets count from the mean clock arrival at the port registers,
so an abutting block sees the SLC input as 4.8 ns and the output as 6.0 ns
from the clock at the registers, not at the clock port.

Resets
======

core_rst_n and cfg_rst_n are asynchronous, active low, and each must stay
low for at least four cycles of its own clock with the clock running. Each
goes through a two-stage synchronizer, so the engine leaves reset two
cycles after the port rises. A core reset alone aborts both streams. After
it the engine discards input samples until one with tuser arrives, so the
focusing block need not be reset with it. In scan mode the ports drive the
registers' resets directly; the tester changes a reset only while both
clocks are stopped and holds it inactive through shift and capture, and
the shift constraints time the reset ports as asynchronous on that basis.

Pins and grid
=============

The SLC input is on the west edge, the output on the east edge, and
AXI4-Lite, clocks, resets and scan on the south edge. There are no pins on
the north edge. Signals use met1 to met4. The block's straps are 1.6 um wide
on met4 (vertical, 27.14 um pitch) and met5 (horizontal, 27.2 um pitch),
the chip grid's pitch, so the chip's met5 straps continue the block's on the
west and east edges. The static IR-drop check feeds the grid at those strap
ends. The drop limit of 3% per rail is the block's own share: the chip's
drop from its bumps to these strap ends adds to it and must fit in the
chip's budget.

Scan
====

Every flip-flop is on one of eight chains between scan_in[k] and
scan_out[k], whose lengths differ by at most one. scan_en selects shift
and scan_mode bypasses the reset synchronizers and keeps the SRAMs'
chip selects inactive, so shift never changes the memories. One chain
passes from core_clk to cfg_clk through a lockup latch. The chain order is
written by the flow to ``build/pnr/scan_chains.txt``.

Latency and throughput
======================

From the line-buffer read to the output port the engine takes 11 cycles
when m_axis_tready is high. The interferogram block aligns to the master
stream by a fixed delay on that basis. Each 256-sample line takes 272
core_clk cycles at full rate, and a lag that falls between two tiles of a
burst costs one line period per step.
