======================================
r09: release 1.1 ECO on the 1.0 layout
======================================

Release 1.1 answers SLVERR to a write to ID or STATUS and reads ID as
0x43520206. We made it as a functional ECO on the routed release 1.0
database, as ``make`` rebuilds it (final DEF sha256 81acff18..., the same
as run r08), and signed it off with its own configuration,
``signoff/coreg_eco.toml``. This run used the tree of commit f4443a5,
whose release 1.1 testbench had the cases of the change itself. The cases
from the review of the change (rows E1 to E7 of "Design review") came
after it and were run in r10.

The changed cone
================

The patches in ``eco/`` were applied to a copy of the sources and
synthesized with the release's script (``make eco-synth``). The patched
netlist is not a local change of the release's: every unit came out
different, although only ``coreg_regs`` changed.

================================ ================== ==================
Netlist                          release 1.0        patched copy
================================ ================== ==================
cells                            36,525             36,168
register inputs with another     --                 6,104
cone structure
cells in no cone of the other    --                 21,798 added,
netlist                                             22,155 removed
================================ ================== ==================

A comment-only change to the same file gave the release netlist byte for
byte, so the spread follows the logic. The functional change is small. The
proof of the release netlist against the patched RTL (``make
eco-cone-proof``) answered::

    Found difference for PO: s_axil_bresp[1] (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (3):
      _1861_[1]:data, _1864_[8]:data, _1864_[9]:data
    Verdict: NOT-EQUIVALENT (exit 1)

The three points are BRESP[1] and RDATA[9:8] of ``u_regs``. The checker
stopped deciding the other points after the first difference (70 were left
open, the deramp multiplier among them), so the list was taken as complete
only once sign-off had proved the ECO netlist against the patched netlist.
The fan-in cones of those three D pins (``make eco-cone``,
``build/eco/cone.txt``) set the ECO's bounds before it ran:

=================== ============= ============= ============================
Cone                release 1.0   patched copy  Goal in the ECO configuration
=================== ============= ============= ============================
cells               161           163           --
cells of its own    75            80            cells_added at most 80
nets                220           222           nets_rerouted at most 222
=================== ============= ============= ============================

The ECO
=======

``eco/readonly_write.tcl`` reads the release's final database and adds the
decode of word 0 or 1 (address bits 15:3 zero), the execute state and the
refused write or ID read, in front of the three response flip-flops. Each
flip-flop keeps its release next-state logic, which now feeds one new gate
at its D pin: an OR that forces BRESP[1] to 1 on a refused write, an OR
and an AND-NOT that force RDATA[9:8] to the new version bits on an ID read.

The first tries placed each gate at the mean of all its pins. BRESP[1]
lies beside the address registers and RDATA[9:8] about 0.9 mm away, so
the decode landed halfway and the flip-flop outputs drove long branches:
0.84 ns transitions on the address nets and 1.23 ns on ``state[2]``
against the 0.5 ns limit, which the script's own check stopped. The
script now keeps the three output gates at their flip-flops and the decode
beside the registers it reads, gives a buffer to a release net that would
reach a gate over more than 100 um (the three state bits) and to a new net
over 300 um (the ID read towards RDATA), and sizes gates by wire span.
Drive 1 had given 0.8 ns over 60 um at the slow corner.

Fill was taken out only in 8 um windows around the new cells (423 fill
cells) and the gaps were filled again as ``ECO_FILL_*``. Every other cell
was locked while the legalizer ran, and the script checks that no release
cell moved. Only nets whose pins changed lost their wires; global and
detailed routing then ran incrementally. The router left no violation and
``check_antennas`` none. The stage takes 13 s on 8 threads.

From its log::

    ECO: u_regs.eco_buffer_0 beside u_regs.state\[2\]$_DFFE_PN0P_ drives u_regs.eco_execute
    ECO: u_regs.eco_buffer_3 halfway from u_regs.eco_id_read
    ECO: u_regs.eco_id_read           sky130_fd_sc_hd__and3_4    output span  503.1 um
    ECO: 423 fill cells taken out around the new cells
    ECO: 40 nets to route: ...

Frozen figures from sign-off:

================= ======= =====
Figure            r09     Goal
================= ======= =====
cells_added       19      80
cells_removed     0       --
cells_resized     0       --
cells_moved       0       0
nets_rerouted     42      222
================= ======= =====

The 19 cells are 14 gates (four nor3_2, nand3_2, nand2b_2, nor2_4, nor2_2,
and3b_4, and3_2, and3_4, two or2_2, and2b_2) and five buf_4. The router
moved two nets beyond the 40 whose pins changed. [frozen] kept ports, pins,
pin order, outline, placement and clock tree with 0 changes, and no
``except`` was needed.

Base layers
-----------

Release 1.0 has no spare cells, so the ECO adds cells and changes the base
layers, and release 1.1 needs a full mask set. A metal-only version of the
same change would have needed spare cells placed in release 1.0 near both
ends: beside the address and state registers at least four nor3, a nand3,
a nand2b, two nor2, an and3b and two and3, and beside the RDATA flip-flops
an or2 and an and2b (one more or2 beside BRESP), plus about five buf_4 for
the long nets, all with tied inputs, so about 20 spare cells in two groups.
The RDATA group is the one that a generic spare-cell grid would most likely
lack within reach.

Sign-off
========

``signoff run signoff/coreg_eco.toml --record -j 14`` (24 min 47 s)::

    SIGNOFF PASS coreg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

equiv proved the ECO netlist against the patched copy's netlist. rtl
compared it with the patched RTL, with the same note as for release 1.0:
1,157 of 19,827 compare points (the deramp multiplier) rest on 20,000
random cycles. Timing before (the release layout's sign-off) and after:

===================================== ============================ ============================
Figure                                release 1.0 layout           r09
===================================== ============================ ============================
setup, func, ss_100C_1v60             +0.768 ns, u_kernel          +0.768 ns, same path
                                      im_low[5][12] to pair_im
hold, func, ff_n40C_1v95              +0.0789 ns, s_axil_araddr    +0.0781 ns, same path
                                      [13] to u_regs.address[13]
setup, shift, ss_100C_1v60            +3.994 ns                    +3.991 ns
setup at BRESP[1] D, ss               +5.318 ns                    +4.626 ns
setup at RDATA[9] D, ss               +3.909 ns                    +3.300 ns
setup at RDATA[8] D, ss               +3.531 ns                    +3.268 ns
cell area                             562,413 um2                  562,580 um2
wire length                           2.739 m                      2.742 m
power, workload                       102.9 mW                     102.9 mW
===================================== ============================ ============================

The worst hold path did not change, but the address[13] register's output
net was rerouted and its neighbours' coupling moved the figure by 0.8 ps.

Own checks on the ECO layout (``make eco-own-checks``), with the patched
tests::

    scan_shift | lengths 806/806/806/806/806/805/805/805, 1088 bits a chain, all out in order | pass
    reset_x    | no X on the 11 control outputs in 288 samples after the resets                | pass
    hold_share | 2.87% (3330 hold buffers, 16148 of 562567 um2 of standard cells)             | pass
    cell_list  | 58102 instances, all on the qualified cell list                                | pass
    latency    | 11 cycles (11 to 11 over 4096 samples)                                         | pass
    floorplan  | 16 passed, 0 failed                                                            | pass

What was not checked here: the review's cases were not in this run's
testbench (r10 runs them), and the RDATA[9:8] and BRESP[1] hold slack at
the fast corner was read only from the ECO stage's own timer (+0.25 ns and
more), since sign-off's report lists only each check's worst paths.
