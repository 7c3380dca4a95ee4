============================
r10: release 1.1 (9115791)
============================

Inputs: a clean checkout of commit 9115791 beside the specification's
locked limits, with an empty build folder. Two commands ran one after the
other on 14 sign-off jobs and 8 layout threads::

    make signoff SIGNOFF_JOBS=14                         43 min 50 s
    signoff run signoff/coreg_eco.toml --release -j 14   22 min 4 s

``make signoff`` built release 1.0 to GDS and its hand-off views, the
patched copy and its netlist, the cone report, the ECO layout to GDS and
its hand-off views, then ran both sign-off configurations, each followed
by the own checks on its layout. Every step passed. The release 1.0 routed
DEF is the one of runs r07 and r08 (sha256 81acff18...), and the ECO's
routed DEF is the one of run r09's tree (sha256 d44a67da...). The testbench
now holds the cases of the review rows E1 to E7 as well.

Verdict lines
=============

From ``make signoff``::

    SIGNOFF PASS coreg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults

From ``signoff run signoff/coreg_eco.toml --release``::

    PASS  lock, design, size, structure, bench (16 of 16), crossings, coverage,
          equiv, parasitics, antenna, electrical (19 of 19), corners,
          slack (45 of 45), mutants, grid, placement, macros (7 of 7),
          exceptions, clocks, constrained, sdc, gatesim (24 of 24),
          frozen (6 of 6), power, ir, routing, rtl, lvs (10 of 10),
          drc (3 of 3), goals (5 of 5), record (16 of 16)
    SIGNOFF PASS coreg_eco: 31 passed; not applicable: rebuilt, levels, faults

rebuilt, levels and faults do not apply, for the same reasons as in r08:
no committed view, one flat level, and no fault of the project's own.

Figures
=======

=================================== ============================ ============================
Figure                              release 1.0 (r08)            release 1.1 (r10)
=================================== ============================ ============================
setup, func, ss_100C_1v60           +0.768 ns (u_kernel pair     +0.768 ns, same path
                                    sum)
hold, func and shift, ff_n40C_1v95  +0.079 ns (s_axil_araddr[13] +0.078 ns, same path
                                    input)
setup, shift, ss_100C_1v60          +3.994 ns                    +3.991 ns
clock slew, tt_025C_1v80            100.5 ps                     100.5 ps
frozen                              --                           19 cells added, 0 removed,
                                                                 0 resized, 0 moved, 42 nets
                                                                 rerouted
synthesis                           36,525 cells                 36,168 (patched copy)
cell area                           562,413 um2                  562,580 um2
coverage                            99.3% lines, 99.2% branches  99.3% lines, 99.2% branches
mutants                             30 of 30, 2 set aside        30 of 30 and 20 of 20
                                                                 control, 2 set aside
rtl check, random cycles only       1,155 of 19,827 points       1,157 of 19,827 points
power, workload                     102.9 mW                     102.9 mW
static IR drop                      0.054% VDD, 0.050% VSS       0.054% VDD, 0.050% VSS
DRC, LVS                            0 violations, pass           0 violations, pass
=================================== ============================ ============================

Own checks on the release 1.1 layout (``make eco-own-checks`` inside
``make signoff``)::

    scan_shift | lengths 806/806/806/806/806/805/805/805, 1088 bits a chain (64 flush, 1024 LFSR), all out in order | pass
    reset_x    | no X on the 11 control outputs in 288 samples after the resets | pass
    hold_share | 2.87% (3330 hold buffers, 16148 of 562567 um2 of standard cells) | pass
    cell_list  | 58102 instances, all on the qualified cell list | pass
    latency    | 11 cycles (11 to 11 over 4096 samples) | pass
    floorplan  | 16 passed, 0 failed | pass

The own checks on the release 1.0 layout gave the figures of r08, with
58,083 instances.

The testbench on both RTLs
==========================

The release 1.1 bench passes on the patched copy (sign-off's bench check
above, 16 of 16). On the release 1.0 RTL (``make eco-bench-on-release``,
run on the development tree at commit 2e978c1 with the same patches)::

    pass test=workload, stalls (seeds 1 and 2), tables, offsets, fullscale, lag, framing
    FAIL test=axil:       ID: read of 0000 returned 43520106 response 0, expected 43520206 response 0
    FAIL test=core_reset: ID write to 0000 strobes 1111 with AW and W together in core reset answered 0, expected SLVERR
    FAIL test=cfg_reset:  read of 0000 returned 43520106 response 0, expected 43520206 response 0
    FAIL test=commit:     ID write to 0000 strobes 1111 with AW and W together while PENDING mid-burst answered 0, expected SLVERR

The review rows' cases pass on both RTLs. On release 1.0 the axil run stops
at the bench's error limit before it reaches them, so they were run there
on a scratch copy with the limit raised and the old ID. No failure came
from them.

Proof of the routed netlist against the RTL
===========================================

Sign-off's rtl check leaves 1,157 compare points of the deramp multiplier
to random cycles. ``make eco-equiv`` proved the release 1.1 routed netlist
against the patched RTL in full, on the development tree's build of the
same layout (DEF sha256 d44a67da...)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants:
    scan_en=0, scan_mode=0; ... boxes, compared at their pins alone: 7

It ran outside the release run and CI. The SRAMs are compared at their
pins, and scan is held off.

Not run
=======

``signoff run signoff/coreg.toml --release`` was not repeated for release
1.0, which r08 signed off from commit c6f61e3. The release 1.1 hand-off
folder of this run was compared with the development tree's build of the
same layout: the manifests agree in every file but the GDS, which differs
only in the date fields of its library and structure headers (361 records,
read record by record). The comparison of the two releases' views is in
the integration notes, under Release 1.1.
