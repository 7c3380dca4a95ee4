============================
r08: release 1.0 (c6f61e3)
============================

Inputs: a clean checkout of commit c6f61e3 beside the specification's
locked limits, with an empty build folder. Two commands ran one after the
other on 14 sign-off jobs and 8 layout threads::

    make signoff SIGNOFF_JOBS=14                     23 min 11 s
    signoff run signoff/coreg.toml --release -j 14   22 min 33 s

``make signoff`` built the cell list, synthesis, every layout stage to
GDS and the hand-off folder in a minute and a half, then ran the whole
sign-off and the project's own checks. Both passed. The layout is the same as run r07's:
the routed DEF has the same sha256 (81acff18...), and every sign-off
figure equals r07's.

Verdict lines
=============

From ``make signoff``::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults

From ``signoff run signoff/coreg.toml --release``::

    PASS  lock, design, size, structure, bench (16 of 16), crossings, coverage,
          equiv, parasitics, electrical (19 of 19), corners, mutants,
          slack (45 of 45), grid, macros (7 of 7), antenna, placement,
          constrained, clocks, exceptions, sdc, gatesim (24 of 24), power, ir,
          rtl, routing, lvs (10 of 10), drc (3 of 3), goals (2 of 2), record
    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The items that do not apply: frozen (no ECO on a frozen layout), rebuilt
(no view is committed to compare with a rebuilt one), levels (one flat
level, no hardened block inside) and faults (no fault of the project's own
is listed; the command's general faults need no entry).

Figures
=======

=================================== =========================================
Figure                              r08
=================================== =========================================
setup, func, ss_100C_1v60           +0.768 ns (u_kernel pair sum)
hold, func, ff_n40C_1v95            +0.079 ns (s_axil_araddr[13] input)
setup and hold, shift               +3.994 ns at ss, +0.079 ns at ff
clock slew, tt_025C_1v80            100.5 ps (at most 150)
synthesis                           36,525 cells (36,518 by sign-off's count)
die                                 2802.96 x 1868.64 um, 5,237,723 um2
routed utilization                  50.7%, 58,076 placed cells
coverage                            99.3% of lines, 99.2% of branches
mutants                             30 of 30 caught, 2 set aside by rule
power, workload                     102.9 mW, 72.5 mW in the SRAMs
static IR drop                      0.054% VDD, 0.050% VSS
DRC, LVS                            0 violations, pass
=================================== =========================================

Own checks (``make own-checks`` inside ``make signoff``)::

    scan_shift  806 x 5, 805 x 3, every bit out after its chain's length  pass
    reset_x     no X on the 11 control outputs after the resets           pass
    hold_share  2.87% (3330 hold buffers)                                 pass
    cell_list   58083 instances, all qualified                            pass
    latency     11 cycles (12 at most)                                    pass
    floorplan   16 passed, 0 failed                                       pass

Hand-off
========

``build/handoff`` held 22 files (GDS, LEF with VDD and VSS on met5, Liberty
at ss, tt and ff, both netlists, SPEF at maximum, nominal and minimum RC,
the resolved func and shift constraints, the scan DEF of eight chains,
the cell list with its script, the routed database and DEF, and the
manifest with each file's sha256). The resolved constraints read alone gave
the same slack as the project's own (func: +0.547 / +0.118 ns, shift:
+3.806 / +0.118 ns, by the layout's timer).

Not checked
===========

What the sign-off noted and left out: the SRAMs are black boxes in DRC and
LVS, density was not checked, every path that touches an SRAM is an
estimate on its typical-only view, the SRAMs' power is only what their
Liberty and the configured macro power state, the IR drop is static with
ideal supplies at the met5 pins, and the rtl and equiv checks held scan_en
at 0 with the scan outputs left out. The SRAM address and mask pins meet
the design's 0.5 ns but 90 of 154 miss the macro's own 40 ps at the
typical corner (design review, row T2).
